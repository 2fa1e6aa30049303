# Release 1.3: synthesis of the patched sources (gatesyn) and the top's metal-only change stage (laypnr,
# flow/change.tcl with eco/rcmc.tcl) on release 1.2's final database

ECO_SYNTH := $(BUILD)/eco/rcmc

.PHONY: synth-eco change-top

synth-eco: $(ECO_SYNTH)/synth.v
change-top: $(TOP_CHANGE)/final.odb

$(eval $(call stamped,$(ECO_SYNTH)/synth.v,$(ECO_TOP_RTL) constraints/rcmc.sdc tools/synth.tcl tools/top_change.mk $(LIB_FILES) \
  $(call sram_lib,$(BANK_SRAM),$(SLOW)) $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(BANK_SRAM))))
$(ECO_SYNTH)/synth.v:
	mkdir -p $(ECO_SYNTH)
	SYNTH_TOP=rcmc SYNTH_OUT=$(ECO_SYNTH) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(ECO_TOP_RTL)" SYNTH_LIBS="$(SLOW_LIB) $(call sram_lib,$(BANK_SRAM),$(SLOW))" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEF) $(call sram_lef,$(BANK_SRAM))" SYNTH_BLACKBOX="rcmc_lane" SYNTH_SDC=constraints/rcmc.sdc \
	SYNTH_DONT_USE_FILES="$(LIB_DIR)/clock_only_cells.txt $(LIB_DIR)/removed_cells.txt" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(GATESYN) tools/synth.tcl > $(ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/synth.log; exit 1; }

# The stage starts from a copy of release 1.2's final database and writes its own final database, DEF, netlist,
# constraints and extraction beside it, so the hand-off reads the change as it read release 1.2
$(eval $(call stamped,$(TOP_CHANGE)/final.odb,$(TOP)/final.odb flow/change.tcl eco/rcmc.tcl tools/route_hooks.tcl tools/top_change.mk \
  $(TOP_BACKEND)))
$(TOP_CHANGE)/final.odb:
	mkdir -p $(TOP_CHANGE)/logs $(TOP_CHANGE)/reports
	cp $(TOP)/final.odb $(TOP_CHANGE)/start.odb
	LEVEL=top BUILD_DIR=$(TOP_CHANGE) LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) TOP_NETLIST=$(TOP_NETLIST) \
	CHANGE_PATCH=eco/rcmc.tcl \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(TOP_CHANGE)/logs/change.log flow/change.tcl \
	  > /dev/null 2>&1 || { tail -40 $(TOP_CHANGE)/logs/change.log; exit 1; }
	grep '^change: ' $(TOP_CHANGE)/logs/change.log

$(TOP_CHANGE)/final.def $(TOP_CHANGE)/final.v $(TOP_CHANGE)/final.sdc $(TOP_CHANGE)/final.spef: $(TOP_CHANGE)/final.odb ;

# A stage on the changed database, as top_stage runs one on release 1.2's
define change_stage
	mkdir -p $(TOP_CHANGE)/logs $(TOP_CHANGE)/reports
	LEVEL=top BUILD_DIR=$(TOP_CHANGE) LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) TOP_NETLIST=$(TOP_NETLIST) $(3) \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(TOP_CHANGE)/logs/$(2).log $(1) \
	  > /dev/null 2>&1 || { tail -40 $(TOP_CHANGE)/logs/$(2).log; exit 1; }
endef
