# Isernia-ECC target report and hand-off views

.PHONY: flow-targets flow-views flow-views-commit

# Two threads per openroad session
VIEWS_CORES ?= 2
VIEWS_RUN = $(FLOW_MAKE) NUM_CORES=$(VIEWS_CORES)

# Target report, one session per corner
# A database's parasitics are read from the SPEF of the same name when there is one.
TARGETS_ODB ?= $(FLOW_RESULTS)/6_final.odb
TARGETS_SPEF ?= $(basename $(TARGETS_ODB)).spef
# Port registers are held to 30 ps of the mean, a margin inside sign-off's bound of 5% of the
# period (44 ps).
TARGETS_SKEW_LIMIT ?= 30
TARGETS_SLVT_LIMIT ?= 28

flow-targets:
	@failed=0; \
	for corner in slow fast; do \
	  echo "Target report at the $$corner corner"; \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/targets.tcl RUN_LOG_NAME_STEM=targets_$$corner \
	    TARGETS_CORNER=$$corner TARGETS_ODB=$(TARGETS_ODB) TARGETS_SPEF=$(TARGETS_SPEF) \
	    TARGETS_SKEW_LIMIT=$(TARGETS_SKEW_LIMIT) TARGETS_SLVT_LIMIT=$(TARGETS_SLVT_LIMIT) run || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "flow-targets: FAIL"; exit 1; fi; \
	echo "flow-targets: PASS"

# Hand-off views
# The views are taken from a finished build and never start one, so a missing file stops here.
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_NETLIST ?= $(basename $(VIEWS_ODB)).v
VIEWS_GDS ?= $(basename $(VIEWS_ODB)).gds
VIEWS_SPEF ?= $(basename $(VIEWS_ODB)).spef
VIEWS_DIR = $(FLOW_WORK)/views
VIEWS_WORK = $(FLOW_WORK)/views_work
VIEWS_PATH_COUNT ?= 20

# The fast corner is extracted again in its own session, with the kit's only rule set by default
VIEWS_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# IR drop reports of the routed block, copied into ir/ when given
# The power and IR run writes them, and the hand-off is incomplete without them.
VIEWS_IR_REPORTS ?=

# Text views that are committed in views/ and compared by sign-off's rebuilt check
VIEWS_TEXT = isernia_ecc.lef isernia_ecc_slow.lib isernia_ecc_fast.lib isernia_ecc_func.sdc isernia_ecc_shift.sdc \
  isernia_ecc_pins.csv isernia_ecc_bumps.csv isernia_ecc_scan_chains.csv

VIEWS_COMMON = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)

# Start from an empty folder so that no view of an earlier build is left behind
flow-views:
	@rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@failed=0; \
	for file in $(VIEWS_ODB) $(VIEWS_NETLIST) $(VIEWS_GDS) $(VIEWS_SPEF); do \
	  if [ ! -f $$file ]; then echo "FAIL $$file is missing: run make flow-final first"; failed=1; fi; \
	done; \
	if [ $$failed = 1 ]; then echo "flow-views: FAIL"; exit 1; fi; \
	echo "Copying the layout, the netlist and the slow corner's parasitics"; \
	cp $(VIEWS_GDS) $(VIEWS_DIR)/isernia_ecc.gds && \
	cp $(VIEWS_NETLIST) $(VIEWS_DIR)/isernia_ecc.v && \
	cp $(VIEWS_SPEF) $(VIEWS_DIR)/isernia_ecc_slow.spef || failed=1; \
	for corner in slow fast; do \
	  echo "Timing model at the $$corner corner"; \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner $(VIEWS_COMMON) \
	    VIEWS_CORNER=$$corner VIEWS_PARASITICS=$(VIEWS_DIR)/isernia_ecc_$$corner.spef \
	    VIEWS_EXTRACT=$$([ $$corner = fast ] && echo 1 || echo 0) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) run || failed=1; \
	done; \
	for check in slow:func slow:shift fast:func fast:shift; do \
	  corner=$${check%:*}; mode=$${check#*:}; \
	  echo "Timing reports at the $$corner corner in $$mode mode"; \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/timing_reports.tcl RUN_LOG_NAME_STEM=timing_$${corner}_$$mode $(VIEWS_COMMON) \
	    VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_PARASITICS=$(VIEWS_DIR)/isernia_ecc_$$corner.spef \
	    VIEWS_SDC=$(CURDIR)/constraints/isernia_ecc_$$mode.sdc VIEWS_PATH_COUNT=$(VIEWS_PATH_COUNT) run || failed=1; \
	done; \
	echo "Scan chain list"; \
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/scan_chains.tcl RUN_LOG_NAME_STEM=scan_chains $(VIEWS_COMMON) run || failed=1; \
	if [ -n "$(strip $(VIEWS_IR_REPORTS))" ]; then \
	  mkdir -p $(VIEWS_DIR)/ir; \
	  for file in $(VIEWS_IR_REPORTS); do \
	    if [ -f $$file ]; then cp $$file $(VIEWS_DIR)/ir/ && echo "Copied IR report $$file"; \
	    else echo "FAIL IR report $$file is missing"; failed=1; fi; \
	  done; \
	else \
	  echo "Note: VIEWS_IR_REPORTS is empty, so the views hold no IR report"; \
	fi; \
	for file in $(VIEWS_TEXT) isernia_ecc.gds isernia_ecc.v isernia_ecc_slow.spef isernia_ecc_fast.spef; do \
	  if [ ! -s $(VIEWS_DIR)/$$file ]; then echo "FAIL $$file was not written"; failed=1; fi; \
	done; \
	if [ $$failed = 1 ]; then echo "flow-views: FAIL"; exit 1; fi; \
	if [ -n "$(strip $(VIEWS_IR_REPORTS))" ]; then echo "flow-views: PASS"; \
	else echo "flow-views: PASS without IR reports"; fi

# Copy the built text views into views/ for a commit
VIEWS_COMMIT_DIR ?= views
flow-views-commit:
	@for file in $(VIEWS_TEXT); do \
	  if [ ! -s $(VIEWS_DIR)/$$file ]; then echo "FAIL $(VIEWS_DIR)/$$file is missing: run make views first"; exit 1; fi; \
	done
	@mkdir -p $(VIEWS_COMMIT_DIR)
	cd $(VIEWS_DIR) && cp $(VIEWS_TEXT) $(CURDIR)/$(VIEWS_COMMIT_DIR)/
