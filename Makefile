# Isernia-ECC build

SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG = signoff/isernia_ecc.toml
PYTHON ?= python3

.PHONY: ci ci-tests ci-flow test test-model test-solver test-bench test-scan-placed test-four-state-netlist signoff views \
  signoff-release signoff-eco1 eco1-views-commit test-eco1-bench

# CI entry
# The model, solver, bench and RTL four-state checks need no flow, so they run beside synthesis to
# placement. Two job slots keep the machine at the flow's 8 threads and the bench's 4.
ci:
	$(MAKE) --no-print-directory -j 2 ci-tests ci-flow

ci-tests: test

ci-flow: flow-check flow-early test-scan-placed test-four-state-netlist

test: test-model test-solver test-bench test-four-state test-eco1-bench

test-model:
	$(PYTHON) -m unittest discover -s model/tests -v

test-solver:
	$(PYTHON) tests/solver/run_solver_test.py

# Lock, design, bench, coverage and mutant checks of the sign-off command
test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench

# The same checks of ECO 1, on the patched copies of the RTL and the testbench
test-eco1-bench: eco1-sources
	signoff run signoff/isernia_ecc_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco1_bench

include flow/flow.mk
include flow/eco1.mk
include tests/scan/scan.mk
include tests/four_state/four_state.mk
include tests/power/power.mk
include tests/views/views.mk

# Scan shift through the chains of the stitched database
test-scan-placed: $(FLOW_PLACED)
	$(PYTHON) tests/scan/run_scan_test.py $(FLOW_PLACED)

# Four-state reset test on the synthesized netlist
test-four-state-netlist: $(FLOW_RESULTS)/1_synth.odb
	$(PYTHON) tests/four_state/run_four_state_test.py --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  --build $(CURDIR)/build/dft/four_state_synth


# Whole sign-off of release 1.2 and of ECO 1, each with the project's own checks
# Both halves start once release 1.2's final database is built, and make exits with failure when
# either fails. Every step of a half runs even when an earlier one fails, so that one build shows
# every miss.
signoff: flow-final
	$(MAKE) --no-print-directory -j 2 signoff-release signoff-eco1

signoff-release: flow-final test-four-state-netlist
	status=0; \
	$(PYTHON) tests/scan/run_scan_test.py $(FLOW_RESULTS)/6_final.odb || status=1; \
	$(PYTHON) tests/four_state/run_four_state_test.py --netlist $(FLOW_RESULTS)/6_final.v \
	  --build $(CURDIR)/build/dft/four_state_final || status=1; \
	$(PYTHON) tests/gatesim/run_gate_bench.py $(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) flow-targets || status=1; \
	$(MAKE) test-power-ir || status=1; \
	$(MAKE) flow-views VIEWS_IR_REPORTS="$(VIEWS_IR)" || status=1; \
	$(MAKE) test-views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	exit $$status

# The ECO's own checks run on its final database with the patched testbench
ECO1_GATE_TESTS = workload,clean,failed_device,random16,marked_errors,credits,patrol,learning,registers,resets,contexts,patrol_log_first
ECO1_BENCH = --bench $(ECO1_WORK)/tb --rtl $(ECO1_WORK)/rtl
ECO1_VIEWS_IR = $(addprefix $(ECO1_WORK)/power/,summary.json power.log ir.log ir_VDD.png ir_VSS.png)

signoff-eco1: eco1-gds
	status=0; \
	$(PYTHON) tests/scan/run_scan_test.py $(ECO1_RESULTS)/6_final.odb --build $(ECO1_WORK)/dft/scan || status=1; \
	$(PYTHON) tests/four_state/run_four_state_test.py --netlist $(ECO1_RESULTS)/6_final.v \
	  --build $(ECO1_WORK)/dft/four_state_final || status=1; \
	$(PYTHON) tests/gatesim/run_gate_bench.py $(ECO1_RESULTS)/6_final.v $(ECO1_BENCH) --tests $(ECO1_GATE_TESTS) \
	  --build $(ECO1_WORK)/gatesim || status=1; \
	$(MAKE) flow-targets FLOW_WORK=$(ECO1_FLOW) || status=1; \
	$(MAKE) test-power-ir POWER_RESULTS=$(ECO1_RESULTS) POWER_BUILD=$(ECO1_WORK)/power POWER_ARGS="$(ECO1_BENCH)" || status=1; \
	$(MAKE) flow-views FLOW_WORK=$(ECO1_FLOW) VIEWS_IR_REPORTS="$(ECO1_VIEWS_IR)" || status=1; \
	$(PYTHON) tests/views/run_views_test.py --views $(ECO1_FLOW)/views --odb $(ECO1_RESULTS)/6_final.odb \
	  --work $(ECO1_WORK)/views_test || status=1; \
	signoff run signoff/isernia_ecc_eco1.toml --release -j 8 || status=1; \
	exit $$status

# Copy the ECO's built text views into eco/views for a commit
eco1-views-commit:
	$(MAKE) flow-views-commit FLOW_WORK=$(ECO1_FLOW) VIEWS_COMMIT_DIR=eco/views

# Hand-off views of the final database, with the IR reports of the own power check
VIEWS_IR = $(addprefix $(POWER_BUILD)/,summary.json power.log ir.log ir_VDD.png ir_VSS.png)

views: flow-final test-power-ir
	$(MAKE) flow-views VIEWS_IR_REPORTS="$(VIEWS_IR)"
