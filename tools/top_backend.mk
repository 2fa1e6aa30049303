# Top stages after detailed placement: clock tree (laypnr, flow/top/cts.tcl), routing, changes and fill (laypnr,
# the lane's flow/route.tcl, flow/eco.tcl and flow/finish.tcl through flow/top/backend_settings.tcl, with the
# routed lane clock balance of flow/top/balance.tcl), GDS (KLayout), sign-off

TOP_HANDOFF := $(BUILD)/rcmc
TOP_BACKEND := $(TOP_FLOW) flow/corners.tcl flow/control_trees.tcl flow/extraction.tcl scripts/spef_scale.py flow/top/backend_settings.tcl flow/top/balance.tcl \
  $(foreach corner,slow fast,$(BUILD)/rcmc_lane/views/rcmc_lane_$(corner).lib $(BUILD)/rcmc_lane/views/rcmc_lane_$(corner).clock.rpt)

.PHONY: cts-top route-top eco-top finish-top handoff-top gds-top layout-picture-top signoff-top signoff-timing-top

cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
finish-top: $(TOP)/final.odb

$(eval $(call stamped,$(TOP)/cts.odb,$(TOP)/detail.odb flow/top/cts.tcl $(TOP_BACKEND)))
$(TOP)/cts.odb:
	$(call top_stage,flow/top/cts.tcl,cts)

# The lane clock balance times the routed branch flat in laypnr sessions of its own, with the lane's netlist and
# extraction as the flat timing check reads them
ROUTE_FLAT := $(FLAT_LANE_NETLIST) $(FLAT_DIR)/lane_max.spef $(FLAT_DIR)/lane_min.spef scripts/flat_timing.tcl \
  scripts/flat_parasitics.tcl

$(eval $(call stamped,$(TOP)/route.odb,$(TOP)/cts.odb flow/route.tcl $(TOP_BACKEND) $(ROUTE_FLAT)))
$(TOP)/route.odb:
	$(call top_stage,flow/route.tcl,route,FLAT_SESSION="$(LAYPNR) -exit -no_splash" FLAT_DIR=$(FLAT_DIR) \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST))

# Changes and the last repairs on the routed database: flow/eco.tcl sources $(ECO_DIR)/rcmc.tcl where there is one
$(eval $(call stamped,$(TOP)/eco.odb,$(TOP)/route.odb flow/eco.tcl $(wildcard $(ECO_DIR)/rcmc.tcl) $(TOP_BACKEND)))
$(TOP)/eco.odb:
	$(call top_stage,flow/eco.tcl,eco)

$(eval $(call stamped,$(TOP)/final.odb,$(TOP)/eco.odb flow/finish.tcl $(TOP_BACKEND)))
$(TOP)/final.odb:
	$(call top_stage,flow/finish.tcl,finish)

# Written by the finish stage. The empty recipe makes make read their dates again after the stage; without
# it a rebuild in the same call copied the previous layout's DEF to the hand-off.
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.sdc $(TOP)/final.spef: $(TOP)/final.odb ;

# Hand-off views beside the synthesized netlist, where sign-off reads them
TOP_VIEWS := $(foreach view,def v sdc spef,$(TOP_HANDOFF)/final.$(view))

handoff-top: $(TOP_VIEWS) $(TOP_HANDOFF)/final.gds

$(foreach view,def v sdc spef,$(eval $(call stamped,$(TOP_HANDOFF)/final.$(view),$(TOP)/final.$(view))))

$(TOP_VIEWS): $(TOP_HANDOFF)/final.%:
	cp $(TOP)/final.$* $@

# GDS with the kit's cells and banks and the lanes' own filled GDS (merged.gds), then with the top's fill (final.gds)
gds-top: $(TOP_HANDOFF)/final.gds
layout-picture-top: $(TOP_HANDOFF)/final.png

$(eval $(call stamped,$(TOP_HANDOFF)/merged.gds,$(TOP_HANDOFF)/final.def $(LANE)/final.gds $(LANE)/views/rcmc_lane.lef scripts/gds_merge_top.py \
  $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(BANK_SRAM).gds))
$(TOP_HANDOFF)/merged.gds:
	$(KLAYOUT_PYTHON) scripts/gds_merge_top.py $(TOP_HANDOFF)/final.def --out $@ --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(call sram_lef,$(BANK_SRAM)) --lef $(LANE)/views/rcmc_lane.lef \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $(KIT)/sg13g2_sram/gds/$(BANK_SRAM).gds \
	  --block $(LANE)/final.gds

# The top fills every layer, TopMetal2 included, but never inside a lane, which carries its own fill, and over a
# bank only above Metal4, the kit's layout's top metal, where the top's own straps run too
TOP_FILL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(call sram_lef,$(BANK_SRAM)) $(LANE)/views/rcmc_lane.lef

# Nets of the top's paths with little slack, kept clear as the lane's (FILL_SETUP_SLACK, tools/backend.mk)
top_fill_environment = FILL_MODE=$(1) FILL_SETUP_SLACK=$(FILL_SETUP_SLACK) FILL_HOLD_SLACK=$(FILL_HOLD_SLACK) FILL_BOXES=$(TOP)/fill_boxes.txt

$(foreach mode,$(FILL_MODES),$(eval $(call stamped,$(TOP)/fill_nets.$(mode).txt,$(TOP)/final.odb scripts/fill_nets.tcl \
  tools/backend.mk $(TOP_BACKEND))))
$(TOP)/fill_nets.%.txt:
	$(call top_stage,scripts/fill_nets.tcl,fill_nets_$*,$(call top_fill_environment,$*))
	grep '^fill nets: ' $(TOP)/logs/fill_nets_$*.log

$(TOP)/fill_nets.txt: $(foreach mode,$(FILL_MODES),$(TOP)/fill_nets.$(mode).txt)
	sort -u $^ > $@

$(eval $(call stamped,$(TOP_HANDOFF)/final.gds,$(TOP_HANDOFF)/merged.gds $(TOP_HANDOFF)/final.def $(TOP)/fill_nets.txt scripts/fill.py \
  tools/backend.mk tools/top_backend.mk $(KIT_RULES) $(TOP_FILL_LEFS)))
$(TOP_HANDOFF)/final.gds:
	mkdir -p $(TOP)/logs
	$(KLAYOUT_PYTHON) scripts/fill.py $(TOP_HANDOFF)/merged.gds --def $(TOP_HANDOFF)/final.def $(foreach lef,$(TOP_FILL_LEFS),--lef $(lef)) \
	  $(foreach rules,$(KIT_RULES),--rules $(rules)) --block rcmc_lane --block-drawn 'RM_IHPSG13_.*' \
	  --wire-space Metal2:1 --wire-space Metal3:1 --wire-space Metal4:2 --wire-space Metal5:2 --wire-space TopMetal1:2 \
	  --keep-nets $(TOP)/fill_nets.txt --keep-space $(FILL_KEEP_SPACE) \
	  --out $@ > $(TOP)/logs/fill.log 2>&1 \
	  || { tail -20 $(TOP)/logs/fill.log; exit 1; }
	grep '^fill: ' $(TOP)/logs/fill.log

$(eval $(call stamped,$(TOP_HANDOFF)/final.png,$(TOP_HANDOFF)/final.gds scripts/layout_picture.py))
$(TOP_HANDOFF)/final.png:
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(TOP_HANDOFF)/final.gds --out $@ --layers $(PLATFORM_DIR)/sg13g2.lyp

# Timing of the filled top, as the lane's (fill-timing-lane). The lanes are timed through their views, which
# leave their own fill out.
.PHONY: fill-timing-top

fill-timing-top: $(foreach mode,$(FILL_MODES),$(TOP)/reports/filled.$(mode).corners.rpt) scripts/check_fill_timing.py
	$(RUN_CHECK) "fill timing" $(TOP)/logs/fill_timing_check.log \
	  $(PYTHON) scripts/check_fill_timing.py $(filter %.rpt,$^) $(foreach mode,$(FILL_MODES),--mode $(mode))

$(eval $(call stamped,$(TOP)/fill_boxes.txt,$(TOP_HANDOFF)/final.gds scripts/fill_boxes.py))
$(TOP)/fill_boxes.txt:
	$(KLAYOUT_PYTHON) scripts/fill_boxes.py $(TOP_HANDOFF)/final.gds --out $@

$(foreach mode,$(FILL_MODES),$(eval $(call stamped,$(TOP)/reports/filled.$(mode).corners.rpt,$(TOP)/fill_boxes.txt \
  $(TOP)/final.odb flow/fill_timing.tcl $(TOP_BACKEND))))
$(TOP)/reports/filled.%.corners.rpt:
	$(call top_stage,flow/fill_timing.tcl,fill_timing_$*,$(call top_fill_environment,$*))
	cat $@

# Sign-off of the top: the whole run, and the timing and electrical checks alone between layouts
signoff-top: $(TOP_VIEWS) $(TOP_HANDOFF)/final.gds
	signoff run signoff/rcmc_125.toml --out $(BUILD)/signoff/rcmc_125 -j $(THREADS)

signoff-timing-top: $(TOP_VIEWS)
	signoff run signoff/rcmc_125.toml --only slack,electrical --out $(BUILD)/signoff/rcmc_125_timing -j $(THREADS)
