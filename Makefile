# Salzwedel-RCMC build: library, synthesis, layout and checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
LIB_DIR := $(BUILD)/lib
THREADS ?= 4
PYTHON ?= python3

# Content stamps: a stage depends on a stamp of its inputs' hashes, which is rewritten only when one of
# them changed, so that a fresh checkout beside a kept build/ redoes exactly the stages whose inputs differ.
# $(1) targets of one recipe, $(2) inputs.
STAMP_DIR := $(BUILD)/stamps

define stamped
$(1): $(STAMP_DIR)/$(firstword $(1)).sha
$(STAMP_DIR)/$(firstword $(1)).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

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
.PHONY: floorplan-lane scan-lane pdn-lane place-lane stitch-lane detail-lane equivalence-lane
.PHONY: check-floorplan-lane check-floorplan-selftest check-floorplan-top check-floorplan-top-selftest early-lane early-top ci-place-lane ci unit model mutant-proofs handoff signoff picture-lane picture-top
.PHONY: current-density-lane current-density-top current-density-selftest lane-mutant-kill

all: detail-lane

# Approved library
LIB_FILES := $(LIB_DIR)/approved_cells.txt $(LIB_DIR)/clock_only_cells.txt $(LIB_DIR)/removed_cells.txt $(SLOW_LIB)

lib: $(LIB_DIR)/approved_cells.txt

KIT_CELL_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)

$(eval $(call stamped,$(LIB_DIR)/approved_cells.txt,scripts/derive_library.py $(KIT_CELL_LIBS)))
$(LIB_DIR)/approved_cells.txt:
	$(PYTHON) scripts/derive_library.py --out $(LIB_DIR)

$(filter-out $(LIB_DIR)/approved_cells.txt,$(LIB_FILES)): $(LIB_DIR)/approved_cells.txt

# Synthesis
synth-lane: $(BUILD)/rcmc_lane/synth.v

$(eval $(call stamped,$(BUILD)/rcmc_lane/synth.v,$(LANE_RTL) constraints/rcmc_lane.sdc tools/synth.tcl $(LIB_FILES) \
  $(call sram_lib,$(LANE_SRAM),$(SLOW)) $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(LANE_SRAM))))
$(BUILD)/rcmc_lane/synth.v:
	$(call synthesize,rcmc_lane,$(LANE_RTL),$(SLOW_LIB) $(call sram_lib,$(LANE_SRAM),$(SLOW)),$(CELL_LEF) $(call sram_lef,$(LANE_SRAM)),)

synth-top: $(BUILD)/rcmc/synth.v

$(eval $(call stamped,$(BUILD)/rcmc/synth.v,$(TOP_RTL) constraints/rcmc.sdc tools/synth.tcl $(LIB_FILES) \
  $(call sram_lib,$(BANK_SRAM),$(SLOW)) $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(BANK_SRAM))))
$(BUILD)/rcmc/synth.v:
	$(call synthesize,rcmc,$(TOP_RTL),$(SLOW_LIB) $(call sram_lib,$(BANK_SRAM),$(SLOW)),$(CELL_LEF) $(call sram_lef,$(BANK_SRAM)),rcmc_lane)

# The top's final database, which flat timing and the area figures read
FLAT_TOP_DB := $(BUILD)/top/final.odb
AREA_TOP_DB := $(BUILD)/top/final.odb
IR_TOP_REPORT := $(BUILD)/signoff/rcmc_125/report.json

# Deliberate faults of the reserved-bit check, each of which the errors run must catch. The clean copy runs first,
# and a fault counts only against runs that pass without it.
FAULT_SRC := $(BUILD)/faults/src
BENCH_FAULTS := $(sort $(wildcard tests/faults/*.patch))

.PHONY: bench-faults

bench-faults:
	$(PYTHON) scripts/eco_sources.py --out $(FAULT_SRC)
	$(PYTHON) scripts/eco_bench.py --src $(FAULT_SRC) --simulator "$(ECO_BENCH_SIM)" --jobs $(THREADS) \
	  --out $(BUILD)/faults/runs --run +test=errors --faults $(BENCH_FAULTS)

# Lane layout, one database a stage
LANE := $(BUILD)/rcmc_lane
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_KIT_VIEWS := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(FLOW_PLATFORM)/rcx_patterns.rules
LANE_FLOW := flow/common.tcl flow/rcmc_lane/settings.tcl constraints/rcmc_lane.sdc tools/tools.mk $(LIB_FILES) $(FLOW_KIT_VIEWS) \
  $(call sram_lef,$(LANE_SRAM)) $(call sram_lib,$(LANE_SRAM),$(SLOW))

floorplan-lane: $(LANE)/floorplan.odb
scan-lane: $(LANE)/scan.odb
pdn-lane: $(LANE)/pdn.odb
place-lane: $(LANE)/place.odb
stitch-lane: $(LANE)/stitch.odb
detail-lane: $(LANE)/detail.odb

$(eval $(call stamped,$(LANE)/floorplan.odb,$(LANE)/synth.v flow/rcmc_lane/floorplan.tcl $(LANE_FLOW)))
$(LANE)/floorplan.odb:
	$(call layout_stage,rcmc_lane,flow/rcmc_lane/floorplan.tcl)

$(eval $(call stamped,$(LANE)/scan.odb,$(LANE)/floorplan.odb flow/scan_replace.tcl $(LANE_FLOW)))
$(LANE)/scan.odb:
	$(call layout_stage,rcmc_lane,flow/scan_replace.tcl)

$(eval $(call stamped,$(LANE)/pdn.odb,$(LANE)/scan.odb flow/rcmc_lane/pdn.tcl $(LANE_FLOW)))
$(LANE)/pdn.odb:
	$(call layout_stage,rcmc_lane,flow/rcmc_lane/pdn.tcl)

$(eval $(call stamped,$(LANE)/place.odb,$(LANE)/pdn.odb flow/global_place.tcl flow/control_trees.tcl $(LANE_FLOW)))
$(LANE)/place.odb:
	$(call layout_stage,rcmc_lane,flow/global_place.tcl)

$(eval $(call stamped,$(LANE)/stitch.odb,$(LANE)/place.odb flow/scan_stitch.tcl $(LANE_FLOW)))
$(LANE)/stitch.odb:
	$(call layout_stage,rcmc_lane,flow/scan_stitch.tcl)

$(eval $(call stamped,$(LANE)/detail.odb,$(LANE)/stitch.odb flow/detail_place.tcl flow/spares.tcl $(LANE_FLOW)))
$(LANE)/detail.odb:
	$(call layout_stage,rcmc_lane,flow/detail_place.tcl)

# Written by the stage beside its database: the empty recipe has make read their dates again once it has run
$(LANE)/detail.def $(LANE)/detail.v: $(LANE)/detail.odb ;

# Equivalence of the placed, stitched netlist with the RTL, in functional mode
equivalence-lane: $(LANE)/detail.v $(LIB_FILES)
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
	grep -q 'whose reset pin no reset net drives' $(BUILD)/floorplan_bad.log
	@echo "floorplan check self-test: the bad layout failed as expected"

# Floorplan targets of the routed top: macros, lane channels, keep-out, pin sides, port registers and layers.
# A port register must stand within 80 um of its pin: the 20.16 um core margin, the register and its port
# buffer side by side (about 21 um) and ten rows (37.8 um) along the edge.
TOP_FLOORPLAN_LEFS := --lef $(CELL_LEF) --lef $(call sram_lef,$(BANK_SRAM))

check-floorplan-top: $(BUILD)/rcmc/final.def $(LANE)/views/rcmc_lane.lef
	$(PYTHON) scripts/check_floorplan_top.py $< --settings flow/top/settings.tcl $(TOP_FLOORPLAN_LEFS) \
	  --lef $(LANE)/views/rcmc_lane.lef

# The top's check must fail on a bad layout
check-floorplan-top-selftest:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/check_floorplan_top.py tests/cases/floorplan_top_bad.def --settings flow/top/settings.tcl \
	  $(TOP_FLOORPLAN_LEFS) --lef tests/cases/floorplan_top_lane.lef > $(BUILD)/floorplan_top_bad.log; test $$? -eq 1
	grep -q 'u_lane2 is placed W, not R0' $(BUILD)/floorplan_top_bad.log
	grep -q 'u_lane3 is 40.00 um, over 30.0 um' $(BUILD)/floorplan_top_bad.log
	grep -q '1 instances reach into the keep-out' $(BUILD)/floorplan_top_bad.log
	grep -q 'wires below TopMetal2 in the keep-out' $(BUILD)/floorplan_top_bad.log
	grep -q 'beam_valid not on the west edge' $(BUILD)/floorplan_top_bad.log
	grep -q '1 port registers over 80 um from their pins, such as beam_valid' $(BUILD)/floorplan_top_bad.log
	grep -q 'stack_valid beside the keep-out' $(BUILD)/floorplan_top_bad.log
	grep -q 'signal wires off Metal2-TopMetal1' $(BUILD)/floorplan_top_bad.log
	grep -q '1 bank read bits pass other cells than their flip-flop, such as u_bank/A_DOUT\[0\] drives read_buffer' \
	  $(BUILD)/floorplan_top_bad.log
	grep -q '1 bank read flip-flops over 60 um from their bank, such as u_bank/A_DOUT\[1\]' $(BUILD)/floorplan_top_bad.log
	@echo "top floorplan check self-test: the bad layout failed as expected"

# Picture of the placed lane
picture-lane: $(LANE)/detail.png

$(eval $(call stamped,$(LANE)/detail.png,$(LANE)/detail.def flow/picture.tcl))
$(LANE)/detail.png:
	DEF=$(LANE)/detail.def PICTURE=$@ MACRO_LEFS="$(call sram_lef,$(LANE_SRAM))" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(LANE)/logs/picture.log 2>&1

# Picture of the routed top of the 125 MHz grade: lanes, banks, keep-out, crossbar strip, rows and cells. The
# README's picture of release 1.3, doc/images/rcmc_routed.png, was drawn so at release 1.3's commit.
picture-top: doc/images/rcmc_125_routed.png

$(eval $(call stamped,doc/images/rcmc_125_routed.png,$(BUILD)/rcmc/final.gds $(BUILD)/rcmc/final.def scripts/top_picture.py))
doc/images/rcmc_125_routed.png:
	mkdir -p doc/images
	$(KLAYOUT_PYTHON) scripts/top_picture.py $(BUILD)/rcmc/final.gds --def $(BUILD)/rcmc/final.def --bank $(BANK_SRAM) --out $@

# Constraints and taps of each level before routing
early-lane: $(LANE)/detail.def
	signoff run signoff/rcmc_lane_125.toml --early $<

early-top: $(BUILD)/rcmc/synth.v
	signoff run signoff/rcmc_125.toml --early $<

# Spare cell maps of the routed levels, for the hand-off: every cluster holds the mix of the settings, every
# input is on its cluster's tie cells and every output is open
SPARE_MAP_LANE := $(BUILD)/handoff/rcmc_lane/rcmc_lane_spares.csv
SPARE_MAP_TOP := $(BUILD)/handoff/rcmc/rcmc_spares.csv

.PHONY: spare-maps spare-map-selftest

spare-maps: $(SPARE_MAP_LANE) $(SPARE_MAP_TOP)

$(eval $(call stamped,$(SPARE_MAP_LANE),$(LANE)/final.def flow/rcmc_lane/settings.tcl scripts/spare_map.py))
$(SPARE_MAP_LANE):
	mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py $(LANE)/final.def --settings flow/rcmc_lane/settings.tcl --out $@

$(eval $(call stamped,$(SPARE_MAP_TOP),$(BUILD)/rcmc/final.def flow/top/settings.tcl scripts/spare_map.py))
$(SPARE_MAP_TOP):
	mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py $(BUILD)/rcmc/final.def --settings flow/top/settings.tcl --out $@

# The map must fail a cluster short of a cell, a spare that drives a net and a tie net that reaches logic, and with a
# change's report, a taken spare that drives nothing
spare-map-selftest:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/spare_map.py tests/cases/spare_map_bad.def --settings tests/cases/spare_map_settings.tcl \
	  --out $(BUILD)/spare_map_bad.csv > $(BUILD)/spare_map_bad.log; test $$? -eq 1
	grep -q 'cluster 1 holds' $(BUILD)/spare_map_bad.log
	grep -q 'spare_0_nand2_1_0 drives stray' $(BUILD)/spare_map_bad.log
	grep -q 'also reaches .*logic_flop/D' $(BUILD)/spare_map_bad.log
	$(PYTHON) scripts/spare_map.py tests/cases/spare_map_bad.def --settings tests/cases/spare_map_settings.tcl \
	  --changes tests/cases/spare_map_changes_bad.rpt --out $(BUILD)/spare_map_changes_bad.csv \
	  > $(BUILD)/spare_map_changes_bad.log; test $$? -eq 1
	grep -q 'spare_1_nand2_1_0 is taken by the change but drives nothing' $(BUILD)/spare_map_changes_bad.log
	grep -q 'spare_0_nand2_1_0 drives stray' $(BUILD)/spare_map_changes_bad.log
	@echo "spare map self-test: the bad layout failed as expected"

# XOR of every layer but the metals and vias between two GDS files of one level, such as the final GDS of a
# metal-only release against that of its base release, for example
#   make base-layer-xor OLD_GDS=base/rcmc_lane/final.gds NEW_GDS=build/rcmc_lane/final.gds CELL=rcmc_lane
XOR_REPORT ?= $(BUILD)/base_layer_xor/$(CELL).rpt

.PHONY: base-layer-xor base-layer-xor-selftest

base-layer-xor:
	@test -n "$(OLD_GDS)" && test -n "$(NEW_GDS)" && test -n "$(CELL)" || \
	  { echo "base layer XOR: FAIL, OLD_GDS, NEW_GDS and CELL must be given"; exit 1; }
	timeout 1800 $(KLAYOUT_PYTHON) scripts/base_layer_xor.py $(OLD_GDS) $(NEW_GDS) --cell $(CELL) \
	  --threads $(THREADS) --report $(XOR_REPORT) $(XOR_OPTIONS)

# The XOR must pass a copy and a change of the metals alone, and fail a cell moved by one site, at the top and
# inside a placed block, a fill square taken out, a renamed text, an added layer, a wider outline, a missing
# cell and a missing file
XOR_CASE := $(BUILD)/base_layer_xor/case
xor_case = $(KLAYOUT_PYTHON) scripts/base_layer_xor.py $(XOR_CASE)/base.gds $(XOR_CASE)/$(1).gds --cell xor_case \
  --threads $(THREADS) $(2) > $(XOR_CASE)/$(1)$(3).log

base-layer-xor-selftest:
	mkdir -p $(XOR_CASE)
	$(KLAYOUT_PYTHON) tests/cases/base_layer_xor_case.py $(XOR_CASE)
	$(call xor_case,same)
	$(call xor_case,metal)
	$(call xor_case,moved); test $$? -eq 1
	grep -q '^1/0 .* DIFFERENT$$' $(XOR_CASE)/moved.log
	grep -q '^bounding box .* same$$' $(XOR_CASE)/moved.log
	$(call xor_case,moved,--tiles,_tiles); test $$? -eq 1
	grep -q '^1/0 .* DIFFERENT$$' $(XOR_CASE)/moved_tiles.log
	$(call xor_case,moved_in_block); test $$? -eq 1
	grep -q '^6/0 .* DIFFERENT$$' $(XOR_CASE)/moved_in_block.log
	$(call xor_case,fill); test $$? -eq 1
	grep -q 'FAIL, 1/22 differs$$' $(XOR_CASE)/fill.log
	$(call xor_case,text); test $$? -eq 1
	grep -q 'FAIL, 63/0 differs$$' $(XOR_CASE)/text.log
	$(call xor_case,layer); test $$? -eq 1
	grep -q 'FAIL, 44/0 is only in the new file$$' $(XOR_CASE)/layer.log
	$(call xor_case,outline); test $$? -eq 1
	grep -q 'FAIL, the bounding boxes differ$$' $(XOR_CASE)/outline.log
	$(call xor_case,same,--new-cell other,_cell); test $$? -eq 1
	grep -q 'has no cell other$$' $(XOR_CASE)/same_cell.log
	$(call xor_case,absent); test $$? -eq 1
	grep -q 'FAIL, no file .*absent.gds$$' $(XOR_CASE)/absent.log
	@echo "base layer XOR self-test: the copy and the metal change passed, every changed base layer failed as expected"

# The kit's extra DRC rules on each filled level, which the release configurations leave out. The top's run
# reads the lane's whole sign-off, so that one comes first.
.PHONY: drc-extra-lane drc-extra-top

drc-extra-lane: $(LANE)/final.def $(LANE)/final.gds
	signoff run signoff/rcmc_lane_125.extra.toml --only drc --out $(BUILD)/signoff/rcmc_lane_125_extra -j $(THREADS)

drc-extra-top: $(BUILD)/rcmc/final.def $(BUILD)/rcmc/final.gds
	signoff run signoff/rcmc_125.extra.toml --only drc --out $(BUILD)/signoff/rcmc_125_extra -j $(THREADS)

# Continuous integration: the lane through placement and stitching, whose DEF the early check reads
ci-place-lane: $(LANE)/ci_placed.def

$(eval $(call stamped,$(LANE)/ci_placed.def,$(LANE)/detail.def))
$(LANE)/ci_placed.def:
	cp $(LANE)/detail.def $@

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

# Proofs of the surviving mutants and their controls, outside CI (SymbiYosys, Yosys's simulator
# for the FFT's windows, and the lane's unit tests, which build with 4 threads each, on its second
# draw's mutants)
mutant-proofs:
	python3 tests/mutants/prove.py --all
	python3 tests/mutants/fft_control.py
	python3 tests/mutants/window.py --jobs $(THREADS)
	python3 tests/mutants/window.py --control --gaps 10 --jobs $(THREADS)
	python3 tests/mutants/lane_contract.py -j $(THREADS)
	python3 tests/mutants/top_contract.py --all top_contract_ports top_contract_phase_induction top_contract_queue_lanes
	python3 tests/mutants/top_contract.py --control top_contract_queues
	python3 tests/mutants/lane_mutants.py -j $(THREADS) lane_m10_oldest_half lane_m10_oldest_half_control \
	  lane_m27_valid_pipe lane_m27_valid_pipe_control lane_m5_cover lane_m5_cover_control
	python3 tests/mutants/seed2_fft_control.py
	python3 tests/mutants/seed2_bench.py
	python3 tests/mutants/seed2_bench.py --clean
	python3 tests/mutants/lane_seed2.py -j 1
	python3 tests/mutants/seed2_drain_quiet.py

# Every endpoint within 0.15 ns of its bound, one worst path each and grouped by class, at both levels, flat and
# with the grounded fill, slow setup and fast hold in both modes, on the flow's extraction (scripts/timing_classes.sh)
.PHONY: timing-classes timing-classes-selftest
timing-classes: $(LANE)/final.odb $(BUILD)/top/final.odb $(foreach rc,max min,$(BUILD)/flat_timing/lane_$(rc).spef $(BUILD)/flat_timing/top_$(rc).spef) \
  $(foreach mode,func shift,$(LANE)/reports/filled.$(mode).corners.rpt $(BUILD)/top/reports/filled.$(mode).corners.rpt) \
  scripts/timing_classes.sh scripts/timing_classes.tcl scripts/timing_classes.py $(LIB_FILES)
	BUILD=$(BUILD) LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) CLASS_DIR=$(BUILD)/classes bash scripts/timing_classes.sh

# A report cut off inside a path must be refused
timing-classes-selftest: scripts/timing_classes.py
	mkdir -p $(BUILD)
	python3 scripts/timing_classes.py tests/cases/timing_classes/cut_short.rpt > $(BUILD)/timing_classes_bad.log 2>&1; test $$? -eq 1
	grep -q 'path without a slack line' $(BUILD)/timing_classes_bad.log
	@echo "timing classes self-test: the cut-off report was refused"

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

# Supply current density of each level's whole sign-off, from its IR run's currents
CURRENT_DENSITY_DIR := $(BUILD)/current_density
CURRENT_DENSITY_LANE_IR ?= $(BUILD)/signoff/rcmc_lane_125/ir
CURRENT_DENSITY_TOP_IR ?= $(BUILD)/signoff/rcmc_125/ir
CURRENT_DENSITY_LEFS := --tech-lef $(TECH_LEF) --lef $(CELL_LEF)

current-density-lane: scripts/current_density.py
	$(RUN_CHECK) "current density" $(CURRENT_DENSITY_DIR)/rcmc_lane.log \
	  $(PYTHON) scripts/current_density.py --ir $(CURRENT_DENSITY_LANE_IR) --def $(LANE)/final.def \
	  $(CURRENT_DENSITY_LEFS) --lef $(call sram_lef,$(LANE_SRAM)) --net VDD --net VSS

current-density-top: scripts/current_density.py
	$(RUN_CHECK) "current density" $(CURRENT_DENSITY_DIR)/rcmc.log \
	  $(PYTHON) scripts/current_density.py --ir $(CURRENT_DENSITY_TOP_IR) --def $(BUILD)/rcmc/final.def \
	  $(CURRENT_DENSITY_LEFS) --lef $(call sram_lef,$(BANK_SRAM)) --lef $(LANE)/views/rcmc_lane.lef \
	  --block rcmc_lane --net VDD --net VSS

# A rail and a via over the limit must fail, and so must a broken, an empty and a missing file; the clean case
# must pass
CURRENT_DENSITY_CASE := tests/cases/current_density

current-density-selftest: scripts/current_density.py
	$(RUN_CHECK) "current density" $(CURRENT_DENSITY_DIR)/case_good.log \
	  $(PYTHON) scripts/current_density.py --ir $(CURRENT_DENSITY_CASE)_good --def $(CURRENT_DENSITY_CASE)_grid.def \
	  --tech-lef $(TECH_LEF) --net VDD --net VSS
	$(RUN_CHECK) "current density" $(CURRENT_DENSITY_DIR)/case_over.log \
	  $(PYTHON) scripts/current_density.py --ir $(CURRENT_DENSITY_CASE)_over --def $(CURRENT_DENSITY_CASE)_grid.def \
	  --tech-lef $(TECH_LEF) --net VDD --net VSS; test $$? -eq 1
	grep -q 'VDD wire Metal1 *OVER 0.440 um, 0.3000 mA' $(CURRENT_DENSITY_DIR)/case_over.log
	grep -q 'VDD via  Via1 *OVER 2 cuts' $(CURRENT_DENSITY_DIR)/case_over.log
	grep -q 'FAIL, 2 layers over the limit at 125 C' $(CURRENT_DENSITY_DIR)/case_over.log
	$(RUN_CHECK) "current density" $(CURRENT_DENSITY_DIR)/case_broken.log \
	  $(PYTHON) scripts/current_density.py --ir $(CURRENT_DENSITY_CASE)_broken --def $(CURRENT_DENSITY_CASE)_grid.def \
	  --tech-lef $(TECH_LEF) --net VDD --net VSS; test $$? -eq 1
	grep -q 'VDD.current.csv line 3 is not read' $(CURRENT_DENSITY_DIR)/case_broken.log
	grep -q '1 items on GatPoly, which has no known limit' $(CURRENT_DENSITY_DIR)/case_broken.log
	grep -q '1 segments end off every shape' $(CURRENT_DENSITY_DIR)/case_broken.log
	grep -q 'VSS.current.csv holds no segments' $(CURRENT_DENSITY_DIR)/case_broken.log
	$(RUN_CHECK) "current density" $(CURRENT_DENSITY_DIR)/case_missing.log \
	  $(PYTHON) scripts/current_density.py --ir $(CURRENT_DENSITY_CASE)_missing --def $(CURRENT_DENSITY_CASE)_grid.def \
	  --tech-lef $(TECH_LEF) --net VDD --net VSS; test $$? -eq 1
	grep -q 'no current file .*VDD.current.csv' $(CURRENT_DENSITY_DIR)/case_missing.log
	@echo "current density self-test: the clean case passed, the high, broken and missing ones failed as expected"

clean:
	rm -rf $(BUILD)/lib $(BUILD)/rcmc_lane $(BUILD)/rcmc

# Simulation checks and other rules kept beside the tool layer
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
