# Lane stages after detailed placement: clock tree, routing, fill and views (laypnr), GDS and picture (KLayout, openroad)

LANE_BACKEND := $(LANE_FLOW) flow/corners.tcl flow/rcmc_lane/backend_settings.tcl

.PHONY: cts-lane route-lane finish-lane

cts-lane: $(LANE)/cts.odb
route-lane: $(LANE)/route.odb
finish-lane: $(LANE)/final.odb

$(LANE)/cts.odb: $(LANE)/detail.odb flow/cts.tcl $(LANE_BACKEND)
	$(call layout_stage,rcmc_lane,flow/cts.tcl)

$(LANE)/route.odb: $(LANE)/cts.odb flow/route.tcl $(LANE_BACKEND)
	$(call layout_stage,rcmc_lane,flow/route.tcl)

$(LANE)/final.odb: $(LANE)/route.odb flow/finish.tcl $(LANE_BACKEND)
	$(call layout_stage,rcmc_lane,flow/finish.tcl)

$(LANE)/final.def $(LANE)/final.v: $(LANE)/final.odb
