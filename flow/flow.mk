# Isernia-ECC implementation flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
PYTHON ?= python3

# Thread counts of the stages
# The router's and the repairs' results depend on the thread count, so each stage's count is pinned
# here at the counts that built the released database: 8 threads from synthesis through global
# route, 12 for detailed routing, the slew ECO, the footprint ECO, the final stage and the GDS.
# 'override' keeps a count on make's command line from changing them.
override FLOW_CORES_PLACE = 8
override FLOW_CORES_ROUTE = 12
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/isernia_ecc/base

# DFFHQx4 has no scan twin, and the platform's own list is replaced on the command line.
# The platform keeps the narrow xp cells out to ease congestion. XOR2xp5 and XNOR2xp5 are let in,
# because they are 18% smaller than the x2 cells and the Galois-field logic is mostly XOR, which
# keeps release 1.4's cells within 48% of the frozen outline. XOR2x1 and XNOR2x1 are larger than
# the x2 cells and stay out.
FLOW_DONT_USE_XP = A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 AOI222xp33 \
  AOI22xp33 AOI22xp5 AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33 AOI331xp33 \
  AOI332xp33 AOI333xp33 AOI33xp33 HAxp5 HB1xp67 HB2xp67 HB3xp67 HB4xp67 INVxp33 INVxp67 MAJIxp5 \
  NAND2xp33 NAND2xp5 NAND2xp67 NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 NOR3xp33 \
  NOR4xp25 NOR4xp75 NOR5xp2 O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI21xp33 OAI21xp5 OAI221xp5 \
  OAI222xp33 OAI22xp33 OAI22xp5 OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33 \
  OAI331xp33 OAI332xp33 OAI333xp33 OAI33xp33
FLOW_DONT_USE = *x1p*_ASAP7* $(addsuffix _ASAP7_75t_*,$(FLOW_DONT_USE_XP)) SDF* ICG* DFFHQx4_ASAP7_75t_* \
  XNOR2x1_ASAP7_75t_* XOR2x1_ASAP7_75t_*
FLOW_MAKE_CORES = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk QT_QPA_PLATFORM=offscreen \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(1) "DONT_USE_CELLS=$(FLOW_DONT_USE)"
FLOW_MAKE = $(call FLOW_MAKE_CORES,$(FLOW_CORES_PLACE))
FLOW_MAKE_ROUTE = $(call FLOW_MAKE_CORES,$(FLOW_CORES_ROUTE))
# A stage of the project's own at the placement count, and one at the routing count
# Each stage's peak memory, that of its largest process, is added to stage_memory.log.
FLOW_TIME = /usr/bin/time -a -o $(FLOW_WORK)/stage_memory.log -f '$(1): %M KB peak, %e s, %P of a core'
FLOW_STAGE = $(FLOW_TIME) $(FLOW_MAKE) RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1) run
FLOW_STAGE_ROUTE = $(FLOW_TIME) $(FLOW_MAKE_ROUTE) RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1) run

.PHONY: flow-synth flow-floorplan flow-pdn flow-global-place flow-place flow-ir-grid flow-check flow-early flow-power-sources flow-image

flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_2_floorplan.odb
flow-pdn: $(FLOW_RESULTS)/2_3_pdn.odb
flow-global-place: $(FLOW_RESULTS)/3_2_scan_stitch.odb
flow-place: $(FLOW_RESULTS)/3_3_detail_place.odb

# Stage inputs by content
# Each stage depends on a checksum of its inputs, which is rewritten only when the checksum
# changes, so a stage reruns when an input's content changes and not when only its date does.
FLOW_STAMPS = $(FLOW_WORK)/stamps

.PHONY: flow-force
flow-force:

$(FLOW_STAMPS)/%.sha1: flow-force
	@mkdir -p $(@D)
	@sha1sum $(filter-out flow-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(FLOW_STAMPS)/synth.sha1: $(wildcard rtl/*.sv) flow/config.mk constraints/isernia_ecc_func.sdc $(FLOW_STAMPS)/dont_use.txt
$(FLOW_STAMPS)/scan_swap.sha1: $(FLOW_RESULTS)/1_synth.odb flow/scan_swap.tcl flow/load.tcl
$(FLOW_STAMPS)/floorplan.sha1: $(FLOW_RESULTS)/2_1_scan_swap.odb flow/floorplan.tcl
$(FLOW_STAMPS)/pdn.sha1: $(FLOW_RESULTS)/2_2_floorplan.odb flow/pdn.tcl
$(FLOW_STAMPS)/global_place.sha1: $(FLOW_RESULTS)/2_3_pdn.odb flow/global_place.tcl constraints/isernia_ecc_func.sdc
$(FLOW_STAMPS)/scan_stitch.sha1: $(FLOW_RESULTS)/3_1_global_place.odb flow/scan_stitch.tcl
$(FLOW_STAMPS)/detail_place.sha1: $(FLOW_RESULTS)/3_2_scan_stitch.odb flow/detail_place.tcl

# Keep the cell list as a stage input
$(FLOW_STAMPS)/dont_use.txt: flow-force
	@mkdir -p $(@D)
	@echo '$(FLOW_DONT_USE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis by ORFS, then the project's own stages
# ORFS judges its own inputs by date and not by the settings, so its first result is removed.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha1
	@mkdir -p $(FLOW_WORK)
	rm -f $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil
	$(call FLOW_TIME,synth) $(FLOW_MAKE) synth

$(FLOW_RESULTS)/2_1_scan_swap.odb: $(FLOW_STAMPS)/scan_swap.sha1
	$(call FLOW_STAGE,scan_swap)

$(FLOW_RESULTS)/2_2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha1
	$(call FLOW_STAGE,floorplan)

$(FLOW_RESULTS)/2_3_pdn.odb: $(FLOW_STAMPS)/pdn.sha1
	$(call FLOW_STAGE,pdn)

$(FLOW_RESULTS)/3_1_global_place.odb: $(FLOW_STAMPS)/global_place.sha1
	$(call FLOW_STAGE,global_place)

$(FLOW_RESULTS)/3_2_scan_stitch.odb: $(FLOW_STAMPS)/scan_stitch.sha1
	$(call FLOW_STAGE,scan_stitch)

$(FLOW_RESULTS)/3_3_detail_place.odb: $(FLOW_STAMPS)/detail_place.sha1
	$(call FLOW_STAGE,detail_place)

flow-ir-grid: $(FLOW_RESULTS)/2_3_pdn.odb
	$(call FLOW_STAGE,ir_grid)

# Placed database that the check and the early sign-off read
# Cells are legal, and so outside the halos, only after detailed placement.
FLOW_PLACED ?= $(FLOW_RESULTS)/3_3_detail_place.odb

flow-check: $(FLOW_PLACED)
	$(FLOW_MAKE) RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(FLOW_PLACED) run

flow-early: $(FLOW_PLACED)
	signoff run signoff/isernia_ecc.toml --early $(FLOW_PLACED)

# Copy the bump feed points of the built grid into the committed signoff include
flow-power-sources: $(FLOW_RESULTS)/2_3_pdn.odb
	cp $(FLOW_RESULTS)/power_sources.toml flow/isernia_ecc.power.toml

# Layout picture of the placed design
flow-image: $(FLOW_RESULTS)/3_3_detail_place.odb
	IMAGE_ODB=$< IMAGE_PNG=$(FLOW_WORK)/detail_place.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 1 -exit flow/layout_image.tcl

include flow/route.mk
include flow/views.mk

# IR drop of a placed database at a routed build's instance powers, to judge the grid before routing
IR_ODB ?= $(FLOW_RESULTS)/4_1_cts.odb
IR_POWERS ?= $(CURDIR)/build/power/ir_powers.tsv
IR_OUT ?= $(FLOW_WORK)/ir_placed
.PHONY: flow-ir-placed
flow-ir-placed: $(IR_ODB)
	mkdir -p $(IR_OUT)
	$(PYTHON) flow/ir_placed.py sources flow/isernia_ecc.power.toml $(IR_OUT)
	$(FLOW_MAKE) IR_ODB=$(IR_ODB) IR_POWERS=$(IR_POWERS) IR_OUT=$(IR_OUT) RUN_SCRIPT=$(CURDIR)/flow/ir_placed.tcl RUN_LOG_NAME_STEM=ir_placed run
	$(PYTHON) flow/ir_placed.py summary $(IR_OUT)
