# Top layout and the lane's abstract: laypnr runs each script of flow/top in a session of its own

TOP := $(BUILD)/top
ABSTRACT := $(BUILD)/rcmc_abstract
LANE_DB ?= $(BUILD)/rcmc_lane/detail.odb
TOP_NETLIST ?= $(BUILD)/rcmc/synth.v
TOP_FLOW := flow/common.tcl flow/top/settings.tcl flow/top/views.tcl constraints/rcmc.sdc tools/top.mk
ABSTRACT_VIEWS := $(ABSTRACT)/rcmc_lane.lef $(ABSTRACT)/rcmc_lane.chains.rpt \
  $(foreach corner,slow typ fast,$(ABSTRACT)/rcmc_lane_$(corner).lib)

# One stage of the top: $(1) script, $(2) log name, $(3) further environment
define top_stage
	mkdir -p $(TOP)/logs $(TOP)/reports
	LEVEL=top BUILD_DIR=$(TOP) LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) \
	TOP_NETLIST=$(TOP_NETLIST) ABSTRACT_DIR=$(ABSTRACT) $(3) \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(TOP)/logs/$(2).log $(1) \
	  > /dev/null 2>&1 || { tail -40 $(TOP)/logs/$(2).log; exit 1; }
endef

.PHONY: abstract-lane floorplan-top scan-top pdn-top place-top stitch-top detail-top timing-top

# Lane abstract, one corner a session, so that no corner's delays reach another's view
abstract-lane: $(ABSTRACT_VIEWS)

$(ABSTRACT)/rcmc_lane_%.lib: $(LANE_DB) flow/top/abstract.tcl constraints/rcmc_lane.sdc $(LIB_FILES)
	mkdir -p $(ABSTRACT)/logs
	LIB_DIR=$(LIB_DIR) LANE_DB=$(LANE_DB) ABSTRACT_DIR=$(ABSTRACT) CORNER=$* \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(ABSTRACT)/logs/abstract_$*.log flow/top/abstract.tcl \
	  > /dev/null 2>&1 || { tail -40 $(ABSTRACT)/logs/abstract_$*.log; exit 1; }

$(ABSTRACT)/rcmc_lane.lef $(ABSTRACT)/rcmc_lane.chains.rpt: $(ABSTRACT)/rcmc_lane_slow.lib

# Top stages
floorplan-top: $(TOP)/floorplan.odb
scan-top: $(TOP)/scan.odb
pdn-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb
stitch-top: $(TOP)/stitch.odb
detail-top: $(TOP)/detail.odb
timing-top: $(TOP)/reports/timing.func.rpt $(TOP)/reports/timing.shift.rpt

$(TOP)/floorplan.odb: $(TOP_NETLIST) $(ABSTRACT_VIEWS) flow/top/floorplan.tcl $(TOP_FLOW)
	$(call top_stage,flow/top/floorplan.tcl,floorplan)

$(TOP)/scan.odb: $(TOP)/floorplan.odb flow/scan_replace.tcl $(TOP_FLOW)
	$(call top_stage,flow/scan_replace.tcl,scan_replace)

$(TOP)/pdn.odb: $(TOP)/scan.odb flow/top/pdn.tcl $(TOP_FLOW)
	$(call top_stage,flow/top/pdn.tcl,pdn)

$(TOP)/place.odb: $(TOP)/pdn.odb flow/top/place.tcl $(TOP_FLOW)
	$(call top_stage,flow/top/place.tcl,place)

$(TOP)/stitch.odb: $(TOP)/place.odb flow/top/stitch.tcl $(TOP_FLOW)
	$(call top_stage,flow/top/stitch.tcl,stitch)

$(TOP)/detail.odb: $(TOP)/stitch.odb flow/top/detail.tcl $(TOP_FLOW)
	$(call top_stage,flow/top/detail.tcl,detail)

$(TOP)/detail.def $(TOP)/detail.v: $(TOP)/detail.odb

$(TOP)/reports/timing.%.rpt: $(TOP)/detail.odb flow/top/timing.tcl $(TOP_FLOW)
	$(call top_stage,flow/top/timing.tcl,timing_$*,TIMING_MODE=$*)
