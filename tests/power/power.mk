# Workload power and static IR drop of the routed block

PYTHON ?= python3
POWER_RESULTS ?= $(FLOW_RESULTS)
POWER_BUILD ?= $(CURDIR)/build/power
POWER_ARGS ?=

.PHONY: test-power-ir

test-power-ir:
	$(PYTHON) tests/power/run_power_ir.py $(POWER_RESULTS) --build $(POWER_BUILD) $(POWER_ARGS)
