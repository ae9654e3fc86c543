# Isernia-ECC routed ECO stages

.PHONY: flow-eco flow-eco-slew flow-eco-clock

flow-eco-slew: $(FLOW_RESULTS)/5_3_eco_slew.odb
flow-eco: $(FLOW_RESULTS)/5_4_eco.odb
flow-eco-clock: $(FLOW_RESULTS)/5_5_eco_clock.odb

# Buffers for the pins over the slew limit on the routed wires, and the block routed again along
# the kept guides; the stage extracts the routed database in a session of its own and writes the
# parasitics of its own database beside it.
$(FLOW_STAMPS)/eco_slew.sha1: $(FLOW_RESULTS)/5_2_detail_route.odb flow/eco_slew.tcl flow/load.tcl constraints/isernia_ecc_func.sdc

$(FLOW_RESULTS)/5_3_eco_slew.odb: $(FLOW_STAMPS)/eco_slew.sha1
	$(call FLOW_STAGE_ROUTE,eco_slew)

# Threshold-voltage swaps for setup and slew on the slew ECO's wires, which keep every wire
$(FLOW_STAMPS)/eco.sha1: $(FLOW_RESULTS)/5_3_eco_slew.odb flow/eco.tcl flow/load.tcl constraints/isernia_ecc_func.sdc

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_STAMPS)/eco.sha1
	$(call FLOW_STAGE_ROUTE,eco)

# Faster threshold voltage for the tree's balance buffers ahead of port registers clocked late,
# on the footprint ECO's database and parasitics; every wire is kept
$(FLOW_STAMPS)/eco_clock.sha1: $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.spef flow/eco_clock.tcl flow/load.tcl \
  flow/port_registers.tcl constraints/isernia_ecc_func.sdc

$(FLOW_RESULTS)/5_5_eco_clock.odb: $(FLOW_STAMPS)/eco_clock.sha1
	$(call FLOW_STAGE_ROUTE,eco_clock)
