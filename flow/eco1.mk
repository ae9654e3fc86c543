# Isernia-ECC functional ECO 1: PATROL_LOG keeps the first uncorrectable patrol line
#
# The ECO runs on release 1.2's final database, which the frozen stages above rebuild. The RTL
# and test patches in eco/ are applied to copies under build/eco1, so no input of a frozen stage
# changes.

ECO1_WORK = $(CURDIR)/build/eco1
ECO1_FLOW = $(ECO1_WORK)/flow
ECO1_RESULTS = $(ECO1_FLOW)/results/asap7/isernia_ecc/base
ECO1_STAMPS = $(ECO1_FLOW)/stamps
ECO1_SUPPLY = $(addprefix $(ECO1_RESULTS)/,vdd.vsrc vss.vsrc power_sources.toml)
ECO1_RTL = $(patsubst rtl/%,$(ECO1_WORK)/rtl/%,$(sort $(wildcard rtl/*.sv)))

# The routing count pinned for every stage of the ECO
ECO1_TIME = /usr/bin/time -a -o $(ECO1_FLOW)/stage_memory.log -f '$(1): %M KB peak, %e s, %P of a core'
ECO1_MAKE = env ECO1_START_DIR=$(FLOW_RESULTS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk QT_QPA_PLATFORM=offscreen WORK_HOME=$(ECO1_FLOW) \
  NUM_CORES=$(FLOW_CORES_ROUTE) "DONT_USE_CELLS=$(FLOW_DONT_USE)"
ECO1_STAGE = $(call ECO1_TIME,$(1)) $(ECO1_MAKE) RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1) run

.PHONY: eco1-sources eco1-synth eco1-edit eco1-route eco1-repair eco1-final eco1-gds

eco1-sources: $(ECO1_STAMPS)/sources.done
eco1-synth: $(ECO1_RESULTS)/1_2_yosys.v
eco1-edit: $(ECO1_RESULTS)/7_1_eco1_edit.odb
eco1-route: $(ECO1_RESULTS)/7_2_eco1_route.tcl
eco1-repair: $(ECO1_RESULTS)/7_3_eco1_swaps.tcl
eco1-final: $(ECO1_RESULTS)/6_final.odb
eco1-gds: $(ECO1_RESULTS)/6_final.gds

# Stage inputs by content, as for the frozen stages
$(ECO1_STAMPS)/%.sha1: flow-force
	@mkdir -p $(@D)
	@sha1sum $(filter-out flow-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco1 $* changed"; fi

$(ECO1_STAMPS)/sources.sha1: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) eco/rtl.patch eco/tb.patch
$(ECO1_STAMPS)/synth.sha1: $(ECO1_STAMPS)/sources.done flow/config.mk constraints/isernia_ecc_func.sdc
$(ECO1_STAMPS)/edit.sha1: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v \
  flow/eco1_edit.tcl flow/eco1_cones.py
$(ECO1_STAMPS)/route.sha1: $(ECO1_RESULTS)/7_1_eco1_edit.odb flow/eco1_route.tcl
$(ECO1_STAMPS)/repair.sha1: $(ECO1_RESULTS)/7_1_eco1_edit.odb $(ECO1_RESULTS)/7_2_eco1_route.tcl flow/eco1_repair.tcl flow/load.tcl \
  constraints/isernia_ecc_func.sdc
$(ECO1_STAMPS)/final.sha1: $(ECO1_RESULTS)/7_3_eco1_swaps.tcl $(ECO1_RESULTS)/7_3_eco1_routed.odb flow/eco1_final.tcl flow/load.tcl constraints/isernia_ecc_func.sdc

# Copy the RTL and the testbench, and apply the patches
$(ECO1_STAMPS)/sources.done: $(ECO1_STAMPS)/sources.sha1
	rm -rf $(ECO1_WORK)/rtl $(ECO1_WORK)/tb
	mkdir -p $(ECO1_WORK)
	cp -r rtl tb $(ECO1_WORK)/
	patch -d $(ECO1_WORK) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO1_WORK) -p1 --no-backup-if-mismatch < eco/tb.patch
	cp $< $@

# Synthesize the patched RTL with the frozen settings
$(ECO1_RESULTS)/1_2_yosys.v: $(ECO1_STAMPS)/synth.sha1
	@mkdir -p $(ECO1_FLOW)
	$(call ECO1_TIME,synth) $(ECO1_MAKE) NUM_CORES=$(FLOW_CORES_PLACE) "VERILOG_FILES=$(ECO1_RTL)" synth

# Copy the changed cones into release 1.2's database and place them
$(ECO1_RESULTS)/7_1_eco1_edit.odb: $(ECO1_STAMPS)/edit.sha1
	$(call ECO1_STAGE,eco1_edit)

# Route the touched nets beside the held wires of every other net
$(ECO1_RESULTS)/7_2_eco1_route.tcl: $(ECO1_STAMPS)/route.sha1
	$(call ECO1_STAGE,eco1_route)

# Splice the wires in and find the threshold-voltage swaps on the extracted wires
# The swap list is written last, after the spliced database.
$(ECO1_RESULTS)/7_3_eco1_swaps.tcl: $(ECO1_STAMPS)/repair.sha1
	$(call ECO1_STAGE,eco1_repair)

# Apply the swaps and write the final database, DEF, netlist and parasitics
$(ECO1_RESULTS)/6_final.odb: $(ECO1_STAMPS)/final.sha1
	$(call ECO1_STAGE,eco1_final)

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb $(ECO1_SUPPLY)
	$(call ECO1_TIME,gds) $(ECO1_MAKE) do-gds

# Copy the grid's feed points, which the ECO leaves as they are, for the views' bump map
$(ECO1_SUPPLY): $(ECO1_RESULTS)/%: $(FLOW_RESULTS)/%
	@mkdir -p $(@D)
	cp $< $@
