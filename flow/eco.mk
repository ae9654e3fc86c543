# Isernia-ECC routed ECO

.PHONY: flow-eco flow-eco-slew

flow-eco: $(FLOW_RESULTS)/5_3_eco.odb
flow-eco-slew: $(FLOW_RESULTS)/5_4_eco_slew.odb

$(FLOW_STAMPS)/eco.sha1: $(FLOW_RESULTS)/5_2_detail_route.odb flow/eco.tcl flow/load.tcl constraints/isernia_ecc_func.sdc

$(FLOW_RESULTS)/5_3_eco.odb: $(FLOW_STAMPS)/eco.sha1
	$(call FLOW_STAGE,eco)

# Buffers for the pins that the footprint repair left over the slew limit, with only their nets
# marked for routing; the ECO stage writes its parasitics beside its database. The final stage
# does not read this stage's database (flow/eco_slew.tcl says why).
$(FLOW_STAMPS)/eco_slew.sha1: $(FLOW_RESULTS)/5_3_eco.odb flow/eco_slew.tcl flow/load.tcl constraints/isernia_ecc_func.sdc

$(FLOW_RESULTS)/5_4_eco_slew.odb: $(FLOW_STAMPS)/eco_slew.sha1
	$(call FLOW_STAGE,eco_slew)
