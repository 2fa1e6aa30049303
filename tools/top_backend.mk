# Top stages after detailed placement: clock tree (laypnr, flow/top/cts.tcl), routing and fill (laypnr, the
# lane's flow/route.tcl and flow/finish.tcl through flow/top/backend_settings.tcl, with the routed lane clock
# balance of flow/top/balance.tcl), GDS (KLayout), sign-off

TOP_HANDOFF := $(BUILD)/rcmc
TOP_BACKEND := $(TOP_FLOW) flow/corners.tcl flow/top/backend_settings.tcl flow/top/balance.tcl \
  $(foreach corner,slow fast,$(BUILD)/rcmc_lane/views/rcmc_lane_$(corner).lib)

.PHONY: cts-top route-top finish-top handoff-top gds-top layout-picture-top signoff-top signoff-timing-top

cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
finish-top: $(TOP)/final.odb

$(TOP)/cts.odb: $(TOP)/detail.odb flow/top/cts.tcl $(TOP_BACKEND)
	$(call top_stage,flow/top/cts.tcl,cts)

$(TOP)/route.odb: $(TOP)/cts.odb flow/route.tcl $(TOP_BACKEND)
	$(call top_stage,flow/route.tcl,route)

$(TOP)/final.odb: $(TOP)/route.odb flow/finish.tcl $(TOP_BACKEND)
	$(call top_stage,flow/finish.tcl,finish)

# Written by the stage beside its database: the empty recipe has make read their dates again once it has run
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.sdc $(TOP)/final.spef: $(TOP)/final.odb ;

# Hand-off views beside the synthesized netlist, where sign-off reads them
TOP_VIEWS := $(foreach view,def v sdc spef,$(TOP_HANDOFF)/final.$(view))

handoff-top: $(TOP_VIEWS) $(TOP_HANDOFF)/final.gds

$(TOP_VIEWS): $(TOP_HANDOFF)/final.%: $(TOP)/final.%
	cp $< $@

# GDS with the kit's cells and banks and the lanes' own GDS
gds-top: $(TOP_HANDOFF)/final.gds
layout-picture-top: $(TOP_HANDOFF)/final.png

$(TOP_HANDOFF)/final.gds: $(TOP_HANDOFF)/final.def $(LANE)/final.gds $(LANE)/views/rcmc_lane.lef scripts/gds_merge_top.py
	$(KLAYOUT_PYTHON) scripts/gds_merge_top.py $< --out $@ --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(call sram_lef,$(BANK_SRAM)) --lef $(LANE)/views/rcmc_lane.lef \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $(KIT)/sg13g2_sram/gds/$(BANK_SRAM).gds \
	  --block $(LANE)/final.gds

$(TOP_HANDOFF)/final.png: $(TOP_HANDOFF)/final.gds scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< --out $@ --layers $(PLATFORM_DIR)/sg13g2.lyp

# Sign-off of the top: the whole run, and the timing and electrical checks alone between layouts
signoff-top: $(TOP_VIEWS) $(TOP_HANDOFF)/final.gds
	signoff run signoff/rcmc.toml --out $(BUILD)/signoff/rcmc_full -j $(THREADS)

signoff-timing-top: $(TOP_VIEWS)
	signoff run signoff/rcmc.toml --only slack,electrical --out $(BUILD)/signoff/rcmc_timing -j $(THREADS)
