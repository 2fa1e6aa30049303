# Top layout: laypnr runs each script of flow/top in a session of its own, on the lane's views

TOP := $(BUILD)/top
TOP_NETLIST ?= $(BUILD)/rcmc/synth.v
# Every stage reads the lane's abstract and slow view, so a new lane view redoes the whole top
TOP_LANE_VIEWS := $(foreach view,rcmc_lane.lef rcmc_lane.chains.rpt rcmc_lane_slow.lib rcmc_lane_slow.clock.rpt,\
  $(BUILD)/rcmc_lane/views/$(view))
TOP_FLOW := flow/common.tcl flow/top/settings.tcl flow/top/views.tcl constraints/rcmc.sdc tools/top.mk $(LIB_FILES) $(FLOW_KIT_VIEWS) \
  $(call sram_lef,$(BANK_SRAM)) $(call sram_lib,$(BANK_SRAM),$(SLOW)) $(TOP_LANE_VIEWS)

# One stage of the top: $(1) script, $(2) log name, $(3) further environment
define top_stage
	mkdir -p $(TOP)/logs $(TOP)/reports
	LEVEL=top BUILD_DIR=$(TOP) LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) \
	TOP_NETLIST=$(TOP_NETLIST) $(3) \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(TOP)/logs/$(2).log $(1) \
	  > /dev/null 2>&1 || { tail -40 $(TOP)/logs/$(2).log; exit 1; }
endef

.PHONY: floorplan-top scan-top pdn-top place-top stitch-top detail-top timing-top

# Top stages
floorplan-top: $(TOP)/floorplan.odb
scan-top: $(TOP)/scan.odb
pdn-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb
stitch-top: $(TOP)/stitch.odb
detail-top: $(TOP)/detail.odb
timing-top: $(TOP)/reports/timing.func.rpt $(TOP)/reports/timing.shift.rpt

$(eval $(call stamped,$(TOP)/floorplan.odb,$(TOP_NETLIST) $(TOP_LANE_VIEWS) flow/top/floorplan.tcl $(TOP_FLOW)))
$(TOP)/floorplan.odb:
	$(call top_stage,flow/top/floorplan.tcl,floorplan)

$(eval $(call stamped,$(TOP)/scan.odb,$(TOP)/floorplan.odb flow/scan_replace.tcl $(TOP_FLOW)))
$(TOP)/scan.odb:
	$(call top_stage,flow/scan_replace.tcl,scan_replace)

$(eval $(call stamped,$(TOP)/pdn.odb,$(TOP)/scan.odb flow/top/pdn.tcl $(TOP_FLOW)))
$(TOP)/pdn.odb:
	$(call top_stage,flow/top/pdn.tcl,pdn)

$(eval $(call stamped,$(TOP)/place.odb,$(TOP)/pdn.odb flow/top/place.tcl flow/control_trees.tcl $(TOP_FLOW)))
$(TOP)/place.odb:
	$(call top_stage,flow/top/place.tcl,place)

$(eval $(call stamped,$(TOP)/stitch.odb,$(TOP)/place.odb flow/top/stitch.tcl $(TOP_FLOW)))
$(TOP)/stitch.odb:
	$(call top_stage,flow/top/stitch.tcl,stitch)

$(eval $(call stamped,$(TOP)/detail.odb,$(TOP)/stitch.odb flow/top/detail.tcl flow/spares.tcl $(TOP_FLOW)))
$(TOP)/detail.odb:
	$(call top_stage,flow/top/detail.tcl,detail)

# Written by the stage beside its database: the empty recipe has make read their dates again once it has run
$(TOP)/detail.def $(TOP)/detail.v: $(TOP)/detail.odb ;

$(foreach mode,func shift,$(eval $(call stamped,$(TOP)/reports/timing.$(mode).rpt,$(TOP)/detail.odb flow/top/timing.tcl $(TOP_FLOW))))

$(TOP)/reports/timing.%.rpt:
	$(call top_stage,flow/top/timing.tcl,timing_$*,TIMING_MODE=$*)

# Routing, cell area and density in each strip and channel of the routed top, and the lane's outline at each
# height (runs/area_figures_1.rst). The databases can be pointed at a saved layout.
AREA_DIR := $(BUILD)/area_figures
AREA_TOP_DB ?= $(TOP)/final.odb
AREA_LANE_DB ?= $(LANE)/final.odb
AREA_LANE_LEF ?= $(LANE)/views/rcmc_lane.lef

.PHONY: area-figures

area-figures: scripts/strip_usage.tcl scripts/lane_outline.py
	mkdir -p $(AREA_DIR)
	STRIP_DATABASE=$(AREA_TOP_DB) STRIP_LANE_DATABASE=$(AREA_LANE_DB) STRIP_REPORT=$(AREA_DIR)/strip_usage.rpt \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(AREA_DIR)/strip_usage.log scripts/strip_usage.tcl \
	  > /dev/null 2>&1 || { tail -20 $(AREA_DIR)/strip_usage.log; exit 1; }
	$(PYTHON) scripts/lane_outline.py --lef $(AREA_LANE_LEF) --sram-lef $(call sram_lef,$(LANE_SRAM)) \
	  --cell-lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef --tech-lef $(FLOW_PLATFORM)/lef/sg13g2_tech.lef \
	  --settings flow/rcmc_lane/settings.tcl --limits signoff/rcmc_lane.limits.toml \
	  --report $(AREA_DIR)/strip_usage.rpt --out $(AREA_DIR)/lane_outline.rpt

# Packing candidates (flow/top/candidates): each to its clock tree in a folder of its own, then the
# global-route report of flow/top/candidate.tcl. The release 1.0 lane is built from its own commit.
CANDIDATES := release_lane flat_lane turned_banks
RELEASE_1_0 := ef0adb3
RELEASE_1_0_DIR := $(BUILD)/release_1.0
RELEASE_LANE_VIEWS := $(RELEASE_1_0_DIR)/build/rcmc_lane/views
candidate_lane_views = $(if $(filter release_lane,$(1)),$(abspath $(RELEASE_LANE_VIEWS)),$(abspath $(LANE)/views))

.PHONY: candidates release-lane-views

release-lane-views: $(RELEASE_LANE_VIEWS)/rcmc_lane.lef

$(RELEASE_LANE_VIEWS)/rcmc_lane.lef:
	rm -rf $(RELEASE_1_0_DIR)
	mkdir -p $(RELEASE_1_0_DIR)
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)
	$(MAKE) -C $(RELEASE_1_0_DIR) THREADS=$(THREADS) views-lane

candidates: $(foreach candidate,$(CANDIDATES),$(BUILD)/candidate_$(candidate)/reports/candidate.rpt)

$(BUILD)/candidate_release_lane/reports/candidate.rpt: $(RELEASE_LANE_VIEWS)/rcmc_lane.lef
$(BUILD)/candidate_flat_lane/reports/candidate.rpt $(BUILD)/candidate_turned_banks/reports/candidate.rpt: $(LANE)/views/rcmc_lane.lef

$(BUILD)/candidate_%/reports/candidate.rpt: flow/top/candidates/%.tcl flow/top/candidate.tcl flow/corners.tcl flow/top/backend_settings.tcl $(TOP_FLOW)
	LANE_VIEW_DIR=$(call candidate_lane_views,$*) TOP_CANDIDATE=$< \
	  $(MAKE) THREADS=$(THREADS) TOP=$(BUILD)/candidate_$* cts-top
	LEVEL=top BUILD_DIR=$(BUILD)/candidate_$* LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) TOP_NETLIST=$(TOP_NETLIST) \
	LANE_VIEW_DIR=$(call candidate_lane_views,$*) TOP_CANDIDATE=$< \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(BUILD)/candidate_$*/logs/candidate.log flow/top/candidate.tcl \
	  > /dev/null 2>&1 || { tail -20 $(BUILD)/candidate_$*/logs/candidate.log; exit 1; }
	cat $@

# Pictures of the placed candidates for the packing study
.PHONY: candidate-pictures

candidate-pictures: $(foreach candidate,$(CANDIDATES),doc/images/candidate_$(candidate).png)

doc/images/candidate_%.png: $(BUILD)/candidate_%/reports/candidate.rpt scripts/top_picture.py
	$(KLAYOUT_PYTHON) scripts/top_picture.py --def $(BUILD)/candidate_$*/candidate.def --bank $(BANK_SRAM) --out $@ \
	  --lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(call sram_lef,$(BANK_SRAM)) \
	  --lef $(call candidate_lane_views,$*)/rcmc_lane.lef
