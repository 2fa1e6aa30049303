# Hand-off views of both levels in build/handoff/LEVEL: laypnr writes the LVS netlist, the extraction,
# the resolved constraints and the top's timing views and abstract; the GDS, the abstract and timing views
# of the lane and the final netlists are copied from where the flow writes them. Then the manifest, the
# abstract readback and the cell audit of every netlist and GDS.

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_LANE := $(HANDOFF)/rcmc_lane
HANDOFF_TOP := $(HANDOFF)/rcmc
TOP_DATABASE := $(BUILD)/top/final.odb
TOP_FINAL := $(BUILD)/rcmc

# Views of one level: $(1) folder, $(2) design
handoff_views = $(1)/$(2).gds $(1)/$(2).lef $(foreach corner,slow typ fast,$(1)/$(2)_$(corner).lib) \
  $(1)/$(2).v $(1)/$(2).lvs.v $(foreach rc,max typ min,$(1)/$(2)_$(rc).spef) \
  $(foreach mode,func shift,$(1)/$(2)_$(mode).sdc) $(1)/$(2)_spares.csv

HANDOFF_VIEWS := $(call handoff_views,$(HANDOFF_LANE),rcmc_lane) $(call handoff_views,$(HANDOFF_TOP),rcmc)

.PHONY: handoff-views check-abstracts check-abstract-lane check-abstract-top abstract-selftest \
  audit-layouts audit-handoff audit-all audit-gds-selftest handoff-checks

handoff: $(HANDOFF)/manifest.txt

handoff-views: $(HANDOFF_VIEWS)

$(eval $(call stamped,$(HANDOFF)/manifest.txt,$(HANDOFF_VIEWS) scripts/handoff_manifest.py))
$(HANDOFF)/manifest.txt:
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_VIEWS)

# One laypnr session for the hand-off: $(1) script, $(2) log name, $(3) environment
define handoff_session
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_LANE) $(HANDOFF_TOP)
	LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) $(3) \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(HANDOFF_LOGS)/$(2).log $(1) \
	  > /dev/null 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

# Copies of the views that the flow already writes: $(1) copy, $(2) original
define handoff_copy
$(eval $(call stamped,$(1),$(2)))
$(1):
	mkdir -p $$(@D)
	cp $(2) $$@
endef

$(foreach view,gds v,$(eval $(call handoff_copy,$(HANDOFF_LANE)/rcmc_lane.$(view),$(LANE)/final.$(view))))
$(foreach view,rcmc_lane.lef $(foreach corner,slow typ fast,rcmc_lane_$(corner).lib),\
  $(eval $(call handoff_copy,$(HANDOFF_LANE)/$(view),$(LANE)/views/$(view))))
$(foreach view,gds v,$(eval $(call handoff_copy,$(HANDOFF_TOP)/rcmc.$(view),$(TOP_FINAL)/final.$(view))))

# LVS netlist and typical extraction, from the final DEF as sign-off reads it
$(eval $(call stamped,$(HANDOFF_LANE)/rcmc_lane.lvs.v $(HANDOFF_LANE)/rcmc_lane_typ.spef,\
  $(LANE)/final.def flow/handoff/parasitics.tcl $(call sram_lef,$(LANE_SRAM))))
$(HANDOFF_LANE)/rcmc_lane.lvs.v $(HANDOFF_LANE)/rcmc_lane_typ.spef &:
	$(call handoff_session,flow/handoff/parasitics.tcl,parasitics_rcmc_lane,DESIGN=rcmc_lane DEF=$(LANE)/final.def \
	  HANDOFF_DIR=$(HANDOFF_LANE) MACRO_LEFS="$(call sram_lef,$(LANE_SRAM))")

$(eval $(call stamped,$(HANDOFF_TOP)/rcmc.lvs.v $(HANDOFF_TOP)/rcmc_typ.spef,\
  $(TOP_FINAL)/final.def $(LANE)/views/rcmc_lane.lef flow/handoff/parasitics.tcl $(call sram_lef,$(BANK_SRAM))))
$(HANDOFF_TOP)/rcmc.lvs.v $(HANDOFF_TOP)/rcmc_typ.spef &:
	$(call handoff_session,flow/handoff/parasitics.tcl,parasitics_rcmc,DESIGN=rcmc DEF=$(TOP_FINAL)/final.def \
	  HANDOFF_DIR=$(HANDOFF_TOP) MACRO_LEFS="$(call sram_lef,$(BANK_SRAM)) $(LANE)/views/rcmc_lane.lef")

# Max and min RC corners: sign-off's capacitance spread around the typical extraction
define handoff_spef
$(eval $(call stamped,$(1)_$(2).spef,$(1)_typ.spef scripts/spef_scale.py))
$(1)_$(2).spef:
	$(PYTHON) scripts/spef_scale.py $(1)_typ.spef --corner $(2) --out $$@
endef

$(foreach level,$(HANDOFF_LANE)/rcmc_lane $(HANDOFF_TOP)/rcmc,\
  $(eval $(call handoff_spef,$(level),max))$(eval $(call handoff_spef,$(level),min)))

# Constraints of each mode, resolved at both corners
$(foreach mode,func shift,$(eval $(call stamped,$(HANDOFF_LANE)/rcmc_lane_$(mode).sdc,\
  $(LANE)/final.odb $(HANDOFF_LANE)/rcmc_lane_max.spef $(HANDOFF_LANE)/rcmc_lane_min.spef \
  constraints/rcmc_lane.sdc flow/handoff/constraints.tcl flow/corners.tcl flow/extraction.tcl)))

$(HANDOFF_LANE)/rcmc_lane_func.sdc $(HANDOFF_LANE)/rcmc_lane_shift.sdc: $(HANDOFF_LANE)/rcmc_lane_%.sdc:
	$(call handoff_session,flow/handoff/constraints.tcl,constraints_rcmc_lane_$*,LEVEL=rcmc_lane \
	  BUILD_DIR=$(LANE) MODE=$* HANDOFF_DIR=$(HANDOFF_LANE))

$(foreach mode,func shift,$(eval $(call stamped,$(HANDOFF_TOP)/rcmc_$(mode).sdc,\
  $(TOP_DATABASE) $(HANDOFF_TOP)/rcmc_max.spef $(HANDOFF_TOP)/rcmc_min.spef \
  $(foreach corner,slow fast,$(LANE)/views/rcmc_lane_$(corner).lib) \
  constraints/rcmc.sdc flow/handoff/constraints.tcl flow/corners.tcl flow/extraction.tcl)))

$(HANDOFF_TOP)/rcmc_func.sdc $(HANDOFF_TOP)/rcmc_shift.sdc: $(HANDOFF_TOP)/rcmc_%.sdc:
	$(call handoff_session,flow/handoff/constraints.tcl,constraints_rcmc_$*,LEVEL=top \
	  BUILD_DIR=$(BUILD)/top MODE=$* HANDOFF_DIR=$(HANDOFF_TOP))

# The top's timing model, one corner a session, and its abstract with the slow one
$(foreach corner,slow typ fast,$(eval $(call stamped,$(HANDOFF_TOP)/rcmc_$(corner).lib,\
  $(TOP_DATABASE) $(LANE)/views/rcmc_lane_$(corner).lib $(foreach rc,max typ min,$(HANDOFF_TOP)/rcmc_$(rc).spef) \
  constraints/rcmc.sdc flow/top/handoff_views.tcl)))

$(HANDOFF_TOP)/rcmc_slow.lib $(HANDOFF_TOP)/rcmc_typ.lib $(HANDOFF_TOP)/rcmc_fast.lib: $(HANDOFF_TOP)/rcmc_%.lib:
	$(call handoff_session,flow/top/handoff_views.tcl,views_rcmc_$*,LEVEL=top BUILD_DIR=$(BUILD)/top \
	  CORNER=$* HANDOFF_DIR=$(HANDOFF_TOP))

$(HANDOFF_TOP)/rcmc.lef: $(HANDOFF_TOP)/rcmc_slow.lib

# Abstracts read back against the final DEFs
check-abstract-lane: $(HANDOFF_LANE)/rcmc_lane.lef $(LANE)/final.def scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py $(HANDOFF_LANE)/rcmc_lane.lef $(LANE)/final.def

check-abstract-top: $(HANDOFF_TOP)/rcmc.lef $(TOP_FINAL)/final.def scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py $(HANDOFF_TOP)/rcmc.lef $(TOP_FINAL)/final.def

check-abstracts: check-abstract-lane check-abstract-top

# The edited abstract must fail on its size, a renamed pin, a pin on the wrong side and layer, and the open keep-out
abstract-selftest: scripts/check_abstract.py
	mkdir -p $(BUILD)
	$(PYTHON) scripts/check_abstract.py tests/cases/abstract_good.lef tests/cases/abstract_case.def
	$(PYTHON) scripts/check_abstract.py tests/cases/abstract_bad.lef tests/cases/abstract_case.def \
	  > $(BUILD)/abstract_bad.log; test $$? -eq 1
	grep -q 'size 200.0 x 163.78 um, the die 200.0 x 160.0 um' $(BUILD)/abstract_bad.log
	grep -q 'pin in_b is in the DEF and not in the LEF' $(BUILD)/abstract_bad.log
	grep -q 'pin out_a reaches west in the LEF, east in the DEF' $(BUILD)/abstract_bad.log
	grep -q 'pin clk is on Metal3 in the LEF, on Metal2 in the DEF' $(BUILD)/abstract_bad.log
	grep -q "blockage on TopMetal1 .* is not blocked in the LEF" $(BUILD)/abstract_bad.log
	@echo "abstract self-test: the edited abstract failed as expected"

# Cell audit of every netlist and GDS, each run even when an earlier one fails. In a GDS the lanes are
# entered, and every cell and macro must match the kit's layout of its name.
KIT_GDS = $(foreach gds,sg13g2_stdcell/gds/sg13g2_stdcell.gds sg13g2_sram/gds/$(LANE_SRAM).gds \
  sg13g2_sram/gds/$(BANK_SRAM).gds,--kit-gds $(KIT)/$(gds))
AUDIT_LANE = $(PYTHON) scripts/cell_audit.py --macro $(LANE_SRAM)
AUDIT_TOP = $(PYTHON) scripts/cell_audit.py --macro $(BANK_SRAM) --macro rcmc_lane
AUDIT_LANE_GDS = $(KLAYOUT_PYTHON) scripts/cell_audit.py --macro $(LANE_SRAM) $(KIT_GDS)
AUDIT_TOP_GDS = $(KLAYOUT_PYTHON) scripts/cell_audit.py --macro $(BANK_SRAM) --macro $(LANE_SRAM) --block rcmc_lane $(KIT_GDS)

# The placed and final layouts; audit-lane and audit-top cover the synthesized netlists and the placed lane
audit-layouts: $(LIB_FILES) $(LANE)/detail.v $(LANE)/final.v $(LANE)/final.def $(LANE)/final.gds \
  $(BUILD)/top/detail.v $(BUILD)/top/detail.def $(TOP_FINAL)/final.v $(TOP_FINAL)/final.def $(TOP_FINAL)/final.gds
	status=0; \
	$(AUDIT_LANE) --top rcmc_lane $(LANE)/detail.v || status=1; \
	$(AUDIT_LANE) --top rcmc_lane $(LANE)/final.v || status=1; \
	$(AUDIT_LANE) $(LANE)/final.def || status=1; \
	$(AUDIT_LANE_GDS) $(LANE)/final.gds || status=1; \
	$(AUDIT_TOP) --top rcmc $(BUILD)/top/detail.v || status=1; \
	$(AUDIT_TOP) $(BUILD)/top/detail.def || status=1; \
	$(AUDIT_TOP) --top rcmc $(TOP_FINAL)/final.v || status=1; \
	$(AUDIT_TOP) $(TOP_FINAL)/final.def || status=1; \
	$(AUDIT_TOP_GDS) $(TOP_FINAL)/final.gds || status=1; \
	exit $$status

audit-handoff: $(LIB_FILES) $(HANDOFF_VIEWS)
	status=0; \
	$(AUDIT_LANE) --top rcmc_lane $(HANDOFF_LANE)/rcmc_lane.v || status=1; \
	$(AUDIT_LANE) --top rcmc_lane $(HANDOFF_LANE)/rcmc_lane.lvs.v || status=1; \
	$(AUDIT_LANE_GDS) $(HANDOFF_LANE)/rcmc_lane.gds || status=1; \
	$(AUDIT_TOP) --top rcmc $(HANDOFF_TOP)/rcmc.v || status=1; \
	$(AUDIT_TOP) --top rcmc $(HANDOFF_TOP)/rcmc.lvs.v || status=1; \
	$(AUDIT_TOP_GDS) $(HANDOFF_TOP)/rcmc.gds || status=1; \
	exit $$status

audit-all: audit-lane audit-top audit-layouts audit-handoff

# Kit cells placed and entered in a block must pass; a removed cell, a delay cell in the block, a structure of
# our own, a via that holds a cell and a changed layout under an approved name must fail
AUDIT_GDS_CASE = --top audit_case --macro $(LANE_SRAM) --block audit_block \
  --kit-gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --kit-gds $(KIT)/sg13g2_sram/gds/$(LANE_SRAM).gds

audit-gds-selftest: scripts/cell_audit.py tests/cases/audit_gds.py $(LIB_FILES)
	$(KLAYOUT_PYTHON) tests/cases/audit_gds.py $(BUILD)/audit_gds
	$(KLAYOUT_PYTHON) scripts/cell_audit.py $(BUILD)/audit_gds/good.gds $(AUDIT_GDS_CASE)
	$(KLAYOUT_PYTHON) scripts/cell_audit.py $(BUILD)/audit_gds/bad.gds $(AUDIT_GDS_CASE) \
	  > $(BUILD)/audit_gds/bad.log; test $$? -eq 1
	grep -q 'audit_case: sg13g2_mux4_1 is not an approved cell' $(BUILD)/audit_gds/bad.log
	grep -q 'audit_case/audit_block: sg13g2_dlygate4sd3_1 is not an approved cell' $(BUILD)/audit_gds/bad.log
	grep -q 'audit_case: spare_gate is not an approved cell' $(BUILD)/audit_gds/bad.log
	grep -q 'VIA_Via1_case is named as a via and holds other cells' $(BUILD)/audit_gds/bad.log
	grep -q "sg13g2_buf_2 differs from the kit's layout" $(BUILD)/audit_gds/bad.log
	@echo "GDS audit self-test: the bad layout failed as expected"

handoff-checks: check-abstracts audit-all

# The landing checks run these self-tests with the others
audit-selftest: audit-gds-selftest
checks-selftest: abstract-selftest
