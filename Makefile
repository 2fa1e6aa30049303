# Salzwedel-RCMC build: library, synthesis, layout and checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
LIB_DIR := $(BUILD)/lib
THREADS ?= 4
PYTHON ?= python3

include tools/tools.mk

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SLOW := slow_1p08V_125C
SLOW_LIB := $(LIB_DIR)/sg13g2_stdcell_$(SLOW).lib
LANE_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
BANK_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
sram_lib = $(KIT)/sg13g2_sram/lib/$(1)_$(2).lib
sram_lef = $(KIT)/sg13g2_sram/lef/$(1).lef

# Sources
COMMON_RTL := rtl/common/rcmc_pkg.sv rtl/common/rcmc_sine_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/lane/rcmc_lane.sv

# Synthesis maps to plain reset flip-flops and no latches, tristates or keepers; scan cells come in at layout
SYNTH_DONT_USE := sg13g2_dfrbp_* sg13g2_sdfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp

.PHONY: all lib synth-lane synth-top audit-lane audit-top audit-selftest clean
.PHONY: floorplan-lane scan-lane pdn-lane place-lane stitch-lane detail-lane eqcheck-lane
.PHONY: check-floorplan-lane check-floorplan-selftest early-lane early-top ci-place-lane ci unit model mutant-proofs handoff signoff picture-lane picture-top

all: detail-lane

# Approved library
LIB_FILES := $(LIB_DIR)/approved_cells.txt $(LIB_DIR)/clock_only_cells.txt $(LIB_DIR)/removed_cells.txt $(SLOW_LIB)

lib: $(LIB_DIR)/approved_cells.txt

$(LIB_DIR)/approved_cells.txt: scripts/derive_library.py
	$(PYTHON) scripts/derive_library.py --out $(LIB_DIR)

$(filter-out $(LIB_DIR)/approved_cells.txt,$(LIB_FILES)): $(LIB_DIR)/approved_cells.txt

# Synthesis
synth-lane: $(BUILD)/rcmc_lane/synth.v

$(BUILD)/rcmc_lane/synth.v: $(LANE_RTL) constraints/rcmc_lane.sdc tools/synth.tcl $(LIB_FILES)
	$(call synthesize,rcmc_lane,$(LANE_RTL),$(SLOW_LIB) $(call sram_lib,$(LANE_SRAM),$(SLOW)),$(CELL_LEF) $(call sram_lef,$(LANE_SRAM)),)

synth-top: $(BUILD)/rcmc/synth.v

$(BUILD)/rcmc/synth.v: $(TOP_RTL) constraints/rcmc.sdc tools/synth.tcl $(LIB_FILES)
	$(call synthesize,rcmc,$(TOP_RTL),$(SLOW_LIB) $(call sram_lib,$(BANK_SRAM),$(SLOW)),$(CELL_LEF) $(call sram_lef,$(BANK_SRAM)),rcmc_lane)

# Lane layout, one database a stage
LANE := $(BUILD)/rcmc_lane
LANE_FLOW := flow/common.tcl flow/rcmc_lane/settings.tcl constraints/rcmc_lane.sdc tools/tools.mk

floorplan-lane: $(LANE)/floorplan.odb
scan-lane: $(LANE)/scan.odb
pdn-lane: $(LANE)/pdn.odb
place-lane: $(LANE)/place.odb
stitch-lane: $(LANE)/stitch.odb
detail-lane: $(LANE)/detail.odb

$(LANE)/floorplan.odb: $(LANE)/synth.v flow/rcmc_lane/floorplan.tcl $(LANE_FLOW)
	$(call layout_stage,rcmc_lane,flow/rcmc_lane/floorplan.tcl)

$(LANE)/scan.odb: $(LANE)/floorplan.odb flow/scan_replace.tcl $(LANE_FLOW)
	$(call layout_stage,rcmc_lane,flow/scan_replace.tcl)

$(LANE)/pdn.odb: $(LANE)/scan.odb flow/rcmc_lane/pdn.tcl $(LANE_FLOW)
	$(call layout_stage,rcmc_lane,flow/rcmc_lane/pdn.tcl)

$(LANE)/place.odb: $(LANE)/pdn.odb flow/global_place.tcl $(LANE_FLOW)
	$(call layout_stage,rcmc_lane,flow/global_place.tcl)

$(LANE)/stitch.odb: $(LANE)/place.odb flow/scan_stitch.tcl $(LANE_FLOW)
	$(call layout_stage,rcmc_lane,flow/scan_stitch.tcl)

$(LANE)/detail.odb: $(LANE)/stitch.odb flow/detail_place.tcl $(LANE_FLOW)
	$(call layout_stage,rcmc_lane,flow/detail_place.tcl)

$(LANE)/detail.def $(LANE)/detail.v: $(LANE)/detail.odb

# Equivalence of the placed, stitched netlist with the RTL, in functional mode
eqcheck-lane: $(LANE)/detail.v $(LIB_FILES)
	$(call equivalence,rcmc_lane,$(LANE)/detail.v,$(LANE_RTL),$(SLOW_LIB) $(call sram_lib,$(LANE_SRAM),$(SLOW)),scan_out)

# Floorplan and scan targets of the placed lane
LANE_LEFS := --lef $(CELL_LEF) --lef $(call sram_lef,$(LANE_SRAM))

check-floorplan-lane: $(LANE)/detail.def
	$(PYTHON) scripts/check_floorplan.py $< --settings flow/rcmc_lane/settings.tcl $(LANE_LEFS)

# The check must fail on a bad layout
check-floorplan-selftest:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad.def --settings flow/rcmc_lane/settings.tcl \
	  $(LANE_LEFS) > $(BUILD)/floorplan_bad.log; test $$? -eq 1
	grep -q 'is placed W, not R0' $(BUILD)/floorplan_bad.log
	grep -q 'cells lie within 20.0 um of a macro' $(BUILD)/floorplan_bad.log
	grep -q 'sample_valid (input) on the east side' $(BUILD)/floorplan_bad.log
	grep -q 'not scan cells' $(BUILD)/floorplan_bad.log
	@echo "floorplan check self-test: the bad layout failed as expected"

# Picture of the placed lane
picture-lane: $(LANE)/detail.png

$(LANE)/detail.png: $(LANE)/detail.def flow/picture.tcl
	DEF=$< PICTURE=$@ MACRO_LEFS="$(call sram_lef,$(LANE_SRAM))" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(LANE)/logs/picture.log 2>&1

# The README's picture of the placed top, small enough for the page
picture-top: doc/images/rcmc_placed.png

doc/images/rcmc_placed.png: $(BUILD)/top/detail.def flow/picture.tcl $(LANE)/views/rcmc_lane.lef
	mkdir -p doc/images
	DEF=$< PICTURE=$@ PICTURE_RESOLUTION=5 QT_QPA_PLATFORM=offscreen \
	  MACRO_LEFS="$(LANE)/views/rcmc_lane.lef $(call sram_lef,$(BANK_SRAM)) $(call sram_lef,$(LANE_SRAM))" \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture_top.log 2>&1

# Constraints and taps of each level before routing
early-lane: $(LANE)/detail.def
	signoff run signoff/rcmc_lane.toml --early $<

early-top: $(BUILD)/rcmc/synth.v
	signoff run signoff/rcmc.toml --early $<

# Continuous integration: the lane through placement and stitching, whose DEF the early check reads
ci-place-lane: $(LANE)/ci_placed.def

$(LANE)/ci_placed.def: $(LANE)/detail.def
	cp $< $@

ci:
	bash scripts/ci.sh

unit:
	bash tests/unit/run_all.sh

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC
handoff: views-lane gds-lane handoff-top

# Every level from a clean checkout to GDS, the sign-off command on each, and the own checks
signoff:
	bash scripts/signoff_all.sh

# Protocol models, outside CI (Debian's rumur)
model:
	bash protocol/run.sh

# Proofs of the surviving mutants and their controls, outside CI (SymbiYosys)
mutant-proofs:
	python3 tests/mutants/prove.py --all

# Cell audit
audit-lane: $(LANE)/synth.v $(LANE)/detail.def
	$(PYTHON) scripts/cell_audit.py --top rcmc_lane --macro $(LANE_SRAM) $(LANE)/synth.v
	$(PYTHON) scripts/cell_audit.py --macro $(LANE_SRAM) $(LANE)/detail.def

audit-top: $(BUILD)/rcmc/synth.v
	$(PYTHON) scripts/cell_audit.py --top rcmc --macro $(BANK_SRAM) --macro rcmc_lane $<

# The audit must pass the clean case and fail the bad one
audit-selftest: $(LIB_FILES)
	$(PYTHON) scripts/cell_audit.py --top audit_case tests/cases/audit_good.v
	$(PYTHON) scripts/cell_audit.py --top audit_case tests/cases/audit_bad.v > $(BUILD)/audit_bad.log; test $$? -eq 1
	grep -q 'choice: sg13g2_mux4_1 is not an approved cell' $(BUILD)/audit_bad.log
	grep -q 'data_buffer: sg13g2_buf_8 drives a data net' $(BUILD)/audit_bad.log
	@echo "audit self-test: the bad case failed as expected"

clean:
	rm -rf $(BUILD)/lib $(BUILD)/rcmc_lane $(BUILD)/rcmc

# Simulation checks and other rules kept beside the tool layer
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
