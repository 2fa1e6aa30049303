# Layout checks beside the sign-off: flat timing and the scan enable switch in laypnr, TopMetal2 spacing, the kit's
# DRC decks on windows of the top, and the IR-drop split

LAYOUT_CHECK_DIR := $(BUILD)/layout_checks
FLAT_DIR := $(BUILD)/flat_timing
FLAT_LANE_DB ?= $(BUILD)/rcmc_lane/final.odb
FLAT_LANE_NETLIST ?= $(BUILD)/rcmc_lane/final.v
FLAT_TOP_DB ?= $(BUILD)/top/final.odb
FLAT_TOP_NETLIST ?= $(BUILD)/rcmc/final.v
FLAT_PLACED_DB ?= $(BUILD)/top/detail.odb
FLAT_PLACED_NETLIST ?= $(BUILD)/top/detail.v
FLAT_PLACED_LIBERTY = $(SLOW_LIB) $(call sram_lib,$(BANK_SRAM),$(SLOW)) $(BUILD)/rcmc_lane/views/rcmc_lane_slow.lib

.PHONY: flat-timing flat-timing-placed flat-timing-selftest scan-enable-top scan-enable-selftest tm2-spacing-top tm2-spacing-lane tm2-spacing-placed \
  tm2-spacing-selftest drc-cut-top drc-cut-selftest ir-drop-sum ir-drop-selftest layout-checks layout-checks-selftest

# Parasitics of one level: $(1) database, $(2) SPEF, $(3) max, min or estimate, $(4) libraries for an estimate
define flat_parasitics
	mkdir -p $(FLAT_DIR)/logs
	FLAT_DATABASE=$(1) FLAT_SPEF=$(2) FLAT_RC=$(3) FLAT_LIBERTY="$(4)" \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(FLAT_DIR)/logs/$(notdir $(basename $(2))).log \
	  scripts/flat_parasitics.tcl > /dev/null 2>&1 || { tail -20 $(FLAT_DIR)/logs/$(notdir $(basename $(2))).log; exit 1; }
	grep '^flat parasitics:' $(FLAT_DIR)/logs/$(notdir $(basename $(2))).log
endef

$(foreach rc,max min,$(eval $(call stamped,$(FLAT_DIR)/lane_$(rc).spef,$(FLAT_LANE_DB) scripts/flat_parasitics.tcl flow/extraction.tcl)))

$(FLAT_DIR)/lane_%.spef:
	$(call flat_parasitics,$(FLAT_LANE_DB),$@,$*)

$(foreach rc,max min,$(eval $(call stamped,$(FLAT_DIR)/top_$(rc).spef,$(FLAT_TOP_DB) scripts/flat_parasitics.tcl flow/extraction.tcl)))

$(FLAT_DIR)/top_%.spef:
	$(call flat_parasitics,$(FLAT_TOP_DB),$@,$*)

# Flat timing in both modes at both corners, slow with max RC and fast with min RC:
# $(1) folder, $(2) top netlist, $(3) top SPEF, with % for the RC corner
define flat_timing
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    rc=$$( [ $$corner = slow ] && echo max || echo min ); \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(1)/$$mode.$$corner.rpt LIB_DIR=$(LIB_DIR) \
	    FLAT_TOP_NETLIST=$(2) FLAT_TOP_SPEF=$(subst %,$$rc,$(3)) \
	    FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_DIR)/lane_$$rc.spef \
	    $(RUN_CHECK) "flat timing $$mode $$corner" $(1)/$$mode.$$corner.log \
	      $(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status
endef

flat-timing: $(FLAT_TOP_DB) $(FLAT_LANE_DB) $(FLAT_DIR)/lane_max.spef $(FLAT_DIR)/lane_min.spef $(FLAT_DIR)/top_max.spef $(FLAT_DIR)/top_min.spef \
  $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) scripts/flat_timing.tcl $(LIB_FILES)
	$(call flat_timing,$(FLAT_DIR),$(FLAT_TOP_NETLIST),$(FLAT_DIR)/top_%.spef)

# The placed top, on estimated wires and without its tree, while the routed top is not there. Its database is
# read as it stands and never rebuilt from here, since its flow is still changing.
flat-timing-placed: $(FLAT_DIR)/lane_max.spef $(FLAT_DIR)/lane_min.spef $(FLAT_LANE_NETLIST) scripts/flat_timing.tcl \
  scripts/flat_parasitics.tcl $(LIB_FILES)
	test -f $(FLAT_PLACED_DB) -a -f $(FLAT_PLACED_NETLIST) || { echo "flat timing: no placed top in $(dir $(FLAT_PLACED_DB))"; exit 1; }
	$(call flat_parasitics,$(FLAT_PLACED_DB),$(FLAT_DIR)/placed/top_estimate.spef,estimate,$(FLAT_PLACED_LIBERTY))
	$(call flat_timing,$(FLAT_DIR)/placed,$(FLAT_PLACED_NETLIST),$(FLAT_DIR)/placed/top_estimate.spef)

# Lanes that clock their register through twelve buffers must fail hold and the lanes' 50 ps clock target at slow
FLAT_CASE := tests/cases/flat_timing

flat-timing-selftest: scripts/flat_timing.tcl $(LIB_FILES)
	FLAT_MODE=func FLAT_CORNER=slow FLAT_REPORT=$(FLAT_DIR)/case/func.slow.rpt LIB_DIR=$(LIB_DIR) \
	FLAT_TOP_NETLIST=$(FLAT_CASE)/rcmc.v FLAT_TOP_SPEF=$(FLAT_CASE)/rcmc.spef \
	FLAT_LANE_NETLIST=$(FLAT_CASE)/rcmc_lane.v FLAT_LANE_SPEF=$(FLAT_CASE)/rcmc_lane.spef \
	$(RUN_CHECK) "flat timing func slow" $(FLAT_DIR)/case/func.slow.log \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/flat_timing.tcl; test $$? -eq 1
	grep -q 'FAIL, .*hold into -' $(FLAT_DIR)/case/func.slow.log
	grep -q 'FAIL, .*u_lane0 registers +[0-9.]* ns from the top.s, over 0.050' $(FLAT_DIR)/case/func.slow.log
	@echo "flat timing self-test: the bad case failed as expected"

# Scan enable switch, flat at the slow corner with max RC, from the port to every scan enable of the top and the
# lanes (scripts/scan_enable.tcl). In scan shift the tester takes a quarter of the 40 ns period after the clock
# edge, the shift port budget, so the switch must reach every enable within the other 30 ns, less the 0.3 ns setup
# uncertainty and the enable's own setup (about 0.4 ns at the slow corner): about 29.3 ns from the port.
# $(1) log name, $(2) top netlist and SPEF, $(3) lane netlist and SPEF
define scan_enable
	SCAN_ENABLE_REPORT=$(LAYOUT_CHECK_DIR)/$(1).rpt LIB_DIR=$(LIB_DIR) \
	SCAN_ENABLE_TOP_NETLIST=$(word 1,$(2)) SCAN_ENABLE_TOP_SPEF=$(word 2,$(2)) \
	SCAN_ENABLE_LANE_NETLIST=$(word 1,$(3)) SCAN_ENABLE_LANE_SPEF=$(word 2,$(3)) \
	$(RUN_CHECK) "scan enable" $(LAYOUT_CHECK_DIR)/$(1).log \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/scan_enable.tcl
endef

scan-enable-top: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) $(FLAT_DIR)/top_max.spef $(FLAT_DIR)/lane_max.spef \
  scripts/scan_enable.tcl $(LIB_FILES)
	$(call scan_enable,scan_enable,$(FLAT_TOP_NETLIST) $(FLAT_DIR)/top_max.spef,$(FLAT_LANE_NETLIST) $(FLAT_DIR)/lane_max.spef)

# An enable behind a 100 kohm line and one tied low must fail, and so must a missing SPEF
SCAN_ENABLE_CASE := tests/cases/scan_enable

scan-enable-selftest: scripts/scan_enable.tcl $(LIB_FILES)
	$(call scan_enable,scan_enable_case,$(SCAN_ENABLE_CASE)/rcmc.v $(SCAN_ENABLE_CASE)/rcmc.spef,\
	  $(SCAN_ENABLE_CASE)/rcmc_lane.v $(SCAN_ENABLE_CASE)/rcmc_lane.spef); test $$? -eq 1
	grep -q 'FAIL, the switch misses u_far/SCE by' $(LAYOUT_CHECK_DIR)/scan_enable_case.log
	grep -q '1 enables not reached from scan_en, such as u_tied/SCE' $(LAYOUT_CHECK_DIR)/scan_enable_case.log
	$(call scan_enable,scan_enable_missing,$(SCAN_ENABLE_CASE)/rcmc.v $(SCAN_ENABLE_CASE)/missing.spef,\
	  $(SCAN_ENABLE_CASE)/rcmc_lane.v $(SCAN_ENABLE_CASE)/rcmc_lane.spef); test $$? -eq 2
	grep -q 'scan enable: no file .*missing.spef' $(LAYOUT_CHECK_DIR)/scan_enable_missing.log
	@echo "scan enable self-test: the slow and the tied enable failed, and the missing SPEF stopped the check"

# TopMetal2 spacing
TM2_DEF_VIEWS := --tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef

tm2-spacing-top: $(BUILD)/rcmc/final.gds scripts/tm2_spacing.py
	$(RUN_CHECK) "tm2 spacing" $(LAYOUT_CHECK_DIR)/tm2_spacing_rcmc.log \
	  $(KLAYOUT_PYTHON) scripts/tm2_spacing.py $< --require-shapes

tm2-spacing-lane: $(LANE)/final.gds scripts/tm2_spacing.py
	$(RUN_CHECK) "tm2 spacing" $(LAYOUT_CHECK_DIR)/tm2_spacing_rcmc_lane.log \
	  $(KLAYOUT_PYTHON) scripts/tm2_spacing.py $<

# The kit's main and extra DRC decks on windows cut flat out of the filled top, across the west and east edges of
# every lane: there the lanes' own fill meets the top's straps, wires and fill, which the sign-off's run of the
# whole top does not judge. Each window runs both decks in one KLayout session after the other.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DRC_CUT_DIR := $(LAYOUT_CHECK_DIR)/drc_cut
DRC_CUT_ARGS = --kit-drc $(KIT_DRC) $(foreach rules,$(KIT_RULES),--rules $(rules)) --jobs $(THREADS) --threads 1

drc-cut-top: $(BUILD)/rcmc/final.gds $(BUILD)/rcmc/final.def $(LANE)/views/rcmc_lane.lef scripts/drc_cut.py
	CHECK_TIMEOUT=14400 $(RUN_CHECK) "drc cut" $(LAYOUT_CHECK_DIR)/drc_cut_rcmc.log \
	  $(KLAYOUT_PYTHON) scripts/drc_cut.py $(BUILD)/rcmc/final.gds --edges-of rcmc_lane --def $(BUILD)/rcmc/final.def \
	  --lef $(LANE)/views/rcmc_lane.lef --width 160 $(DRC_CUT_ARGS) --out $(DRC_CUT_DIR)/rcmc

drc-cut-selftest: scripts/drc_cut.py tests/cases/drc_cut_layout.py
	$(KLAYOUT_PYTHON) tests/cases/drc_cut_layout.py $(DRC_CUT_DIR)/case/case.gds
	$(RUN_CHECK) "drc cut" $(LAYOUT_CHECK_DIR)/drc_cut_case.log \
	  $(KLAYOUT_PYTHON) scripts/drc_cut.py $(DRC_CUT_DIR)/case/case.gds --window close:0,0,200,100 --window clear:0,180,200,260 \
	  $(DRC_CUT_ARGS) --out $(DRC_CUT_DIR)/case; test $$? -eq 1
	grep -q '^drc cut: close: FAIL, 1 markers in .* 1 only in the cut.s margin' $(LAYOUT_CHECK_DIR)/drc_cut_case.log
	grep -q '^drc cut: close: main TM2Fil.c: 1 markers first at (102.500, 30.870) um$$' $(LAYOUT_CHECK_DIR)/drc_cut_case.log
	grep -q '^drc cut: clear: PASS, 0 markers' $(LAYOUT_CHECK_DIR)/drc_cut_case.log
	grep -q '^drc cut: FAIL, 1 of 2 windows: close$$' $(LAYOUT_CHECK_DIR)/drc_cut_case.log
	@echo "drc cut self-test: the fill too close to a strap failed, the same in the cut's margin and the fill at the kit's distance passed"

# The placed top's grid, read as it stands
TM2_PLACED_DEF ?= $(BUILD)/top/detail.def

tm2-spacing-placed: scripts/tm2_spacing.py
	$(RUN_CHECK) "tm2 spacing" $(LAYOUT_CHECK_DIR)/tm2_spacing_placed.log \
	  $(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(TM2_PLACED_DEF) $(TM2_DEF_VIEWS) --require-shapes

# Two 6 um lines 4 um apart over 100 um must fail; lines just outside the rule must pass
tm2-spacing-selftest: scripts/tm2_spacing.py tests/cases/tm2_lines.py
	$(KLAYOUT_PYTHON) tests/cases/tm2_lines.py $(LAYOUT_CHECK_DIR)/tm2
	$(RUN_CHECK) "tm2 spacing" $(LAYOUT_CHECK_DIR)/tm2_close_lines.log \
	  $(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(LAYOUT_CHECK_DIR)/tm2/close_lines.gds; test $$? -eq 1
	grep -q '6.00 um wide are 4.00 um apart over 100.00 um' $(LAYOUT_CHECK_DIR)/tm2_close_lines.log
	$(RUN_CHECK) "tm2 spacing" $(LAYOUT_CHECK_DIR)/tm2_near_lines.log \
	  $(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(LAYOUT_CHECK_DIR)/tm2/near_lines.gds
	@echo "tm2 spacing self-test: the close lines failed and the near ones passed"

# IR drop of both levels against the rail
IR_LANE_REPORT ?= $(BUILD)/signoff/rcmc_lane_125/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/rcmc_125/report.json
IR_CASE := tests/cases/ir_drop

ir-drop-sum: scripts/ir_drop_sum.py
	$(RUN_CHECK) "ir drop sum" $(LAYOUT_CHECK_DIR)/ir_drop_sum.log \
	  $(PYTHON) scripts/ir_drop_sum.py $(IR_LANE_REPORT) $(IR_TOP_REPORT)

ir-drop-selftest: scripts/ir_drop_sum.py
	$(RUN_CHECK) "ir drop sum" $(LAYOUT_CHECK_DIR)/ir_drop_over.log \
	  $(PYTHON) scripts/ir_drop_sum.py $(IR_CASE)/lane/report.json $(IR_CASE)/top_over/report.json; test $$? -eq 1
	grep -q 'FAIL, 2.550% over' $(LAYOUT_CHECK_DIR)/ir_drop_over.log
	$(RUN_CHECK) "ir drop sum" $(LAYOUT_CHECK_DIR)/ir_drop_missing.log \
	  $(PYTHON) scripts/ir_drop_sum.py $(IR_CASE)/lane/report.json $(IR_CASE)/top_missing/report.json; test $$? -eq 1
	grep -q 'ir_case_top has no ir_drop_pct' $(LAYOUT_CHECK_DIR)/ir_drop_missing.log
	@echo "ir drop self-test: the high and the missing figure failed as expected"

layout-checks: flat-timing tm2-spacing-top tm2-spacing-lane ir-drop-sum

layout-checks-selftest: flat-timing-selftest scan-enable-selftest tm2-spacing-selftest drc-cut-selftest ir-drop-selftest
