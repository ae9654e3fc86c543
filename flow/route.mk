# Isernia-ECC clock tree, routing and final stages

.PHONY: flow-cts flow-global-route flow-route flow-final

flow-cts: $(FLOW_RESULTS)/4_1_cts.odb
flow-global-route: $(FLOW_RESULTS)/5_1_global_route.odb
flow-route: $(FLOW_RESULTS)/5_2_detail_route.odb
flow-final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_STAMPS)/cts.sha1: $(FLOW_RESULTS)/3_3_detail_place.odb flow/cts.tcl flow/port_registers.tcl flow/scan_reorder.tcl flow/load.tcl constraints/isernia_ecc_func.sdc
$(FLOW_STAMPS)/global_route.sha1: $(FLOW_RESULTS)/4_1_cts.odb flow/global_route.tcl
$(FLOW_STAMPS)/detail_route.sha1: $(FLOW_RESULTS)/5_1_global_route.odb flow/detail_route.tcl
$(FLOW_STAMPS)/final.sha1: $(FLOW_RESULTS)/5_5_eco_clock.odb flow/final.tcl

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_STAMPS)/cts.sha1
	$(call FLOW_STAGE,cts)

$(FLOW_RESULTS)/5_1_global_route.odb: $(FLOW_STAMPS)/global_route.sha1
	$(call FLOW_STAGE,global_route)

$(FLOW_RESULTS)/5_2_detail_route.odb: $(FLOW_STAMPS)/detail_route.sha1
	$(call FLOW_STAGE_ROUTE,detail_route)

# final.tcl writes the database, DEF and netlist
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sha1
	$(call FLOW_STAGE_ROUTE,final)

# Stream the final DEF with the flow's KLayout merge
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(call FLOW_TIME,gds) $(FLOW_MAKE_ROUTE) do-gds

include flow/eco.mk
