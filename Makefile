# Isernia-ECC build

SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG = signoff/isernia_ecc.toml
PYTHON ?= python3

.PHONY: ci ci-tests ci-flow test test-model test-solver test-bench test-scan-placed test-four-state-netlist signoff views \
  signoff-release

# CI entry
# The model, solver, bench and RTL four-state checks need no flow, so they run beside synthesis to
# placement. Two job slots keep the machine at the flow's 8 threads and the bench's 4.
ci:
	$(MAKE) --no-print-directory -j 2 ci-tests ci-flow

ci-tests: test

ci-flow: flow-check flow-early test-scan-placed test-four-state-netlist

test: test-model test-solver test-bench test-four-state

test-model:
	$(PYTHON) -m unittest discover -s model/tests -v

test-solver:
	$(PYTHON) tests/solver/run_solver_test.py

# Lock, design, bench, coverage and mutant checks of the sign-off command
test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench

include flow/flow.mk
include tests/scan/scan.mk
include tests/four_state/four_state.mk
include tests/power/power.mk
include tests/views/views.mk

# Scan shift through the chains of the stitched database
test-scan-placed: $(FLOW_PLACED)
	$(PYTHON) tests/scan/run_scan_test.py $(FLOW_PLACED)

# Four-state reset test on the synthesized netlist
test-four-state-netlist: $(FLOW_RESULTS)/1_synth.odb
	$(PYTHON) tests/four_state/run_four_state_test.py --netlist $(FLOW_RESULTS)/1_2_yosys.v --scan-out tied \
	  --build $(CURDIR)/build/dft/four_state_synth


# Whole sign-off with the project's own checks
# Every step runs even when an earlier one fails, so that one build shows every miss.
signoff: signoff-release

signoff-release: flow-final test-four-state-netlist
	status=0; \
	$(PYTHON) tests/scan/run_scan_test.py $(FLOW_RESULTS)/6_final.odb || status=1; \
	$(PYTHON) tests/four_state/run_four_state_test.py --netlist $(FLOW_RESULTS)/6_final.v --scan-out stitched \
	  --build $(CURDIR)/build/dft/four_state_final || status=1; \
	$(PYTHON) tests/gatesim/run_gate_bench.py $(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) flow-targets || status=1; \
	$(MAKE) test-power-ir || status=1; \
	$(MAKE) flow-views VIEWS_IR_REPORTS="$(VIEWS_IR)" || status=1; \
	$(MAKE) test-views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	exit $$status

# Hand-off views of the final database, with the IR reports of the own power check
VIEWS_IR = $(addprefix $(POWER_BUILD)/,summary.json power.log ir.log ir_VDD.png ir_VSS.png)

views: flow-final test-power-ir
	$(MAKE) flow-views VIEWS_IR_REPORTS="$(VIEWS_IR)"
