# Lane stages after detailed placement: clock tree, routing, fill and views (laypnr), GDS and picture (KLayout)

LANE_BACKEND := $(LANE_FLOW) flow/corners.tcl flow/control_trees.tcl flow/extraction.tcl scripts/spef_scale.py flow/rcmc_lane/backend_settings.tcl

.PHONY: cts-lane route-lane eco-lane finish-lane

cts-lane: $(LANE)/cts.odb
route-lane: $(LANE)/route.odb
eco-lane: $(LANE)/eco.odb
finish-lane: $(LANE)/final.odb

$(eval $(call stamped,$(LANE)/cts.odb,$(LANE)/detail.odb flow/cts.tcl $(LANE_BACKEND)))
$(LANE)/cts.odb:
	$(call layout_stage,rcmc_lane,flow/cts.tcl)

$(eval $(call stamped,$(LANE)/route.odb,$(LANE)/cts.odb flow/route.tcl $(LANE_BACKEND)))
$(LANE)/route.odb:
	$(call layout_stage,rcmc_lane,flow/route.tcl)

# Engineering changes: flow/eco.tcl sources $(ECO_DIR)/rcmc_lane.tcl where there is one. The stamp names
# the patch file, so adding or removing one redoes the stage.
ECO_DIR ?= eco

$(eval $(call stamped,$(LANE)/eco.odb,$(LANE)/route.odb flow/eco.tcl $(wildcard $(ECO_DIR)/rcmc_lane.tcl) $(LANE_BACKEND)))
$(LANE)/eco.odb:
	$(call layout_stage,rcmc_lane,flow/eco.tcl)

$(eval $(call stamped,$(LANE)/final.odb,$(LANE)/eco.odb flow/finish.tcl $(LANE_BACKEND)))
$(LANE)/final.odb:
	$(call layout_stage,rcmc_lane,flow/finish.tcl)

# Empty recipes, so that make reads the dates of files that a stage writes again after it
$(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef $(LANE)/final_max.spef $(LANE)/final_min.spef: $(LANE)/final.odb ;

# Views for the top, one corner a session, since a session with several corners gives every view the slow
# corner's clock-to-output. Each is timed on its own extraction corner from the finish stage.
LANE_VIEWS := $(LANE)/views/rcmc_lane.lef $(foreach corner,slow typ fast,$(LANE)/views/rcmc_lane_$(corner).lib \
  $(LANE)/views/rcmc_lane_$(corner).clock.rpt)

.PHONY: views-lane

views-lane: $(LANE_VIEWS)

LANE_VIEW_SPEF_slow := $(LANE)/final_max.spef
LANE_VIEW_SPEF_typ := $(LANE)/final.spef
LANE_VIEW_SPEF_fast := $(LANE)/final_min.spef

$(foreach corner,slow typ fast,$(eval $(call stamped,$(LANE)/views/rcmc_lane_$(corner).lib,$(LANE)/final.odb $(LANE_VIEW_SPEF_$(corner)) \
  flow/rcmc_lane/views.tcl $(LANE_FLOW))))

$(LANE)/views/rcmc_lane_%.lib:
	mkdir -p $(LANE)/views
	CORNER=$* LEVEL=rcmc_lane BUILD_DIR=$(LANE) LIB_DIR=$(LIB_DIR) \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(LANE)/logs/views_$*.log flow/rcmc_lane/views.tcl \
	  > /dev/null 2>&1 || { tail -20 $(LANE)/logs/views_$*.log; exit 1; }

$(LANE)/views/rcmc_lane.lef: $(LANE)/views/rcmc_lane_slow.lib ;
$(LANE)/views/rcmc_lane_%.clock.rpt: $(LANE)/views/rcmc_lane_%.lib ;

# GDS with the kit's cell and SRAM layouts (merged.gds), then with fill (final.gds), and a picture of it
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: gds-lane layout-picture-lane

gds-lane: $(LANE)/final.gds
layout-picture-lane: $(LANE)/final.png

$(eval $(call stamped,$(LANE)/merged.gds,$(LANE)/final.def scripts/gds_merge.py $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(LANE_SRAM).gds))
$(LANE)/merged.gds:
	$(KLAYOUT_PYTHON) scripts/gds_merge.py $(LANE)/final.def --out $@ --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(call sram_lef,$(LANE_SRAM)) \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $(KIT)/sg13g2_sram/gds/$(LANE_SRAM).gds

# Fill reads the kit's rule values where the kit keeps them, the tech file's over the defaults as its decks do.
# TopMetal2 above the lane carries the top's supply straps, top_width wide and alternating between the nets every
# half top_pitch, centred lane_strap_centre above every lane's origin (flow/top/settings.tcl, whose top power grid
# puts them there). The lane fills TopMetal2 outside those straps and the kit's fill spacing (TM2Fil_c) around them.
# The reset's buffer string sets the lane's thinnest recovery slack, so fill keeps 1 um from it as from the clocks.
KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json \
  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
LANE_FILL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(call sram_lef,$(LANE_SRAM))
TOP_SETTINGS := flow/top/settings.tcl
top_setting = $(or $(shell sed -n 's/^set $(1) \([0-9.]*\)$$/\1/p' $(TOP_SETTINGS)),$(error no number for $(1) in $(TOP_SETTINGS)))
LANE_STRAPS := TopMetal2:$(call top_setting,lane_strap_centre):$(shell awk 'BEGIN { print $(call top_setting,top_pitch) / 2 }'):$(call top_setting,top_width)

# Nets of every path whose slack in the final layout, without fill, is under FILL_SETUP_SLACK or FILL_HOLD_SLACK at
# either corner in either sign-off mode (scripts/fill_nets.tcl): a setup path's data nets, and the clock branches
# that a hold path's registers do not share. Fill keeps FILL_KEEP_SPACE from their wires, on their own metal and
# the metals above and below, so those paths keep about the timing that they were closed with (runs/fill_2.rst).
FILL_SETUP_SLACK := 1.0
FILL_HOLD_SLACK := 0.1
FILL_KEEP_SPACE := 2
FILL_MODES := func shift

# One session of a fill script on the lane's final database: $(1) script, $(2) mode
define lane_fill_session
	mkdir -p $(LANE)/logs $(LANE)/reports
	LEVEL=rcmc_lane BUILD_DIR=$(LANE) LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) FILL_MODE=$(2) \
	FILL_SETUP_SLACK=$(FILL_SETUP_SLACK) FILL_HOLD_SLACK=$(FILL_HOLD_SLACK) FILL_BOXES=$(LANE)/fill_boxes.txt \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(LANE)/logs/$(notdir $(basename $(1)))_$(2).log $(1) \
	  > /dev/null 2>&1 || { tail -40 $(LANE)/logs/$(notdir $(basename $(1)))_$(2).log; exit 1; }
endef

$(foreach mode,$(FILL_MODES),$(eval $(call stamped,$(LANE)/fill_nets.$(mode).txt,$(LANE)/final.odb scripts/fill_nets.tcl \
  tools/backend.mk $(LANE_BACKEND))))
$(LANE)/fill_nets.%.txt:
	$(call lane_fill_session,scripts/fill_nets.tcl,$*)
	grep '^fill nets: ' $(LANE)/logs/fill_nets_$*.log

$(LANE)/fill_nets.txt: $(foreach mode,$(FILL_MODES),$(LANE)/fill_nets.$(mode).txt)
	sort -u $^ > $@

$(eval $(call stamped,$(LANE)/final.gds,$(LANE)/merged.gds $(LANE)/final.def $(LANE)/fill_nets.txt scripts/fill.py tools/backend.mk \
  $(TOP_SETTINGS) $(KIT_RULES) $(LANE_FILL_LEFS)))
$(LANE)/final.gds:
	mkdir -p $(LANE)/logs
	$(KLAYOUT_PYTHON) scripts/fill.py $(LANE)/merged.gds --def $(LANE)/final.def $(foreach lef,$(LANE_FILL_LEFS),--lef $(lef)) \
	  $(foreach rules,$(KIT_RULES),--rules $(rules)) --block-drawn 'RM_IHPSG13_.*' --quiet-port rst_n \
	  --layers Activ,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2 --parent-straps $(LANE_STRAPS) \
	  --keep-nets $(LANE)/fill_nets.txt --keep-space $(FILL_KEEP_SPACE) \
	  --out $@ > $(LANE)/logs/fill.log 2>&1 \
	  || { tail -20 $(LANE)/logs/fill.log; exit 1; }
	grep '^fill: ' $(LANE)/logs/fill.log

$(eval $(call stamped,$(LANE)/final.png,$(LANE)/final.gds scripts/layout_picture.py))
$(LANE)/final.png:
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(LANE)/final.gds --out $@ --layers $(PLATFORM_DIR)/sg13g2.lyp

# Timing of the filled lane: its own metal fill joins the final database as a grounded net, and both corners of each
# sign-off mode are timed on a new extraction (flow/fill_timing.tcl), in reports/filled.MODE.corners.rpt and
# filled.MODE.timing.rpt. The check fails on any negative slack and on a missing figure.
.PHONY: fill-timing-lane fill-timing-selftest

fill-timing-lane: $(foreach mode,$(FILL_MODES),$(LANE)/reports/filled.$(mode).corners.rpt) scripts/check_fill_timing.py
	$(RUN_CHECK) "fill timing" $(LANE)/logs/fill_timing_check.log \
	  $(PYTHON) scripts/check_fill_timing.py $(filter %.rpt,$^) $(foreach mode,$(FILL_MODES),--mode $(mode))

$(eval $(call stamped,$(LANE)/fill_boxes.txt,$(LANE)/final.gds scripts/fill_boxes.py))
$(LANE)/fill_boxes.txt:
	$(KLAYOUT_PYTHON) scripts/fill_boxes.py $(LANE)/final.gds --out $@

$(foreach mode,$(FILL_MODES),$(eval $(call stamped,$(LANE)/reports/filled.$(mode).corners.rpt,$(LANE)/fill_boxes.txt $(LANE)/final.odb \
  flow/fill_timing.tcl $(LANE_BACKEND))))
$(LANE)/reports/filled.%.corners.rpt:
	$(call lane_fill_session,flow/fill_timing.tcl,$*)
	cat $@

# The check must pass a clean pair of reports and fail a negative figure, a missing corner and an unread line
FILL_TIMING_CASE := tests/cases/fill_timing
FILL_TIMING_DIR := $(BUILD)/fill_timing_selftest

fill-timing-selftest: scripts/check_fill_timing.py
	$(RUN_CHECK) "fill timing" $(FILL_TIMING_DIR)/good.log $(PYTHON) scripts/check_fill_timing.py \
	  $(FILL_TIMING_CASE)/good.func.rpt $(FILL_TIMING_CASE)/good.shift.rpt --mode func --mode shift
	$(RUN_CHECK) "fill timing" $(FILL_TIMING_DIR)/negative.log $(PYTHON) scripts/check_fill_timing.py \
	  $(FILL_TIMING_CASE)/negative.func.rpt $(FILL_TIMING_CASE)/good.shift.rpt --mode func --mode shift; test $$? -eq 1
	grep -q 'fill timing: func slow setup WNS -0.021 TNS -0.020 ends 1' $(FILL_TIMING_DIR)/negative.log
	$(RUN_CHECK) "fill timing" $(FILL_TIMING_DIR)/hold.log $(PYTHON) scripts/check_fill_timing.py \
	  $(FILL_TIMING_CASE)/good.func.rpt $(FILL_TIMING_CASE)/hold.shift.rpt --mode func --mode shift; test $$? -eq 1
	grep -q 'fill timing: shift fast hold WNS -0.004 TNS -0.007 ends 2' $(FILL_TIMING_DIR)/hold.log
	$(RUN_CHECK) "fill timing" $(FILL_TIMING_DIR)/missing.log $(PYTHON) scripts/check_fill_timing.py \
	  $(FILL_TIMING_CASE)/good.func.rpt --mode func --mode shift; test $$? -eq 1
	grep -q 'fill timing: no shift fast hold figure' $(FILL_TIMING_DIR)/missing.log
	$(RUN_CHECK) "fill timing" $(FILL_TIMING_DIR)/broken.log $(PYTHON) scripts/check_fill_timing.py \
	  $(FILL_TIMING_CASE)/broken.func.rpt $(FILL_TIMING_CASE)/good.shift.rpt --mode func --mode shift; test $$? -eq 1
	grep -q 'broken.func.rpt line 2 is not read' $(FILL_TIMING_DIR)/broken.log
	grep -q 'broken.func.rpt line 4 has no figure' $(FILL_TIMING_DIR)/broken.log
	@echo "fill timing self-test: the clean case passed, the negative, missing and broken ones failed as expected"

# Sign-off of the lane: the whole run, and the timing and electrical checks alone between layouts
.PHONY: signoff-lane signoff-timing-lane

signoff-lane: $(LANE)/final.def $(LANE)/final.gds
	signoff run signoff/rcmc_lane_125.toml --out $(BUILD)/signoff/rcmc_lane_125 -j $(THREADS)

signoff-timing-lane: $(LANE)/final.def
	signoff run signoff/rcmc_lane_125.toml --only slack,electrical --out $(BUILD)/signoff/rcmc_lane_125_timing -j $(THREADS)

# Placed timing of the lane in each sign-off mode on estimated wires (laypnr, flow/rcmc_lane/timing.tcl), one
# session a mode, as timing-top gives the top's
.PHONY: timing-lane

timing-lane: $(LANE)/reports/timing.func.rpt $(LANE)/reports/timing.shift.rpt

$(foreach mode,func shift,$(eval $(call stamped,$(LANE)/reports/timing.$(mode).rpt,$(LANE)/detail.odb flow/rcmc_lane/timing.tcl $(LANE_FLOW))))

$(LANE)/reports/timing.%.rpt:
	mkdir -p $(LANE)/logs
	LEVEL=rcmc_lane BUILD_DIR=$(LANE) LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) TIMING_MODE=$* \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(LANE)/logs/timing_$*.log flow/rcmc_lane/timing.tcl \
	  > /dev/null 2>&1 || { tail -40 $(LANE)/logs/timing_$*.log; exit 1; }
