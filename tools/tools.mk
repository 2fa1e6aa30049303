# Tool commands for the Makefile: synthesis (gatesyn), layout (laypnr), equivalence (eqcheck), simulation (poppy)

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis of one level, as tools/synth.tcl reads it
# $(1) level, $(2) files, $(3) libraries (macros last), $(4) LEFs, $(5) black boxes
define synthesize
	mkdir -p $(BUILD)/$(1)
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(2)" SYNTH_LIBS="$(3)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(4)" \
	SYNTH_BLACKBOX="$(5)" SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_DONT_USE_FILES="$(LIB_DIR)/clock_only_cells.txt $(LIB_DIR)/removed_cells.txt" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(GATESYN) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
	grep -E '^(Note|Warning).*(FLOW-040|PROOF-001)' $(BUILD)/$(1)/synth.log || true
endef

# One layout stage: $(1) level, $(2) stage script; the stage reads and writes build/LEVEL/STAGE.odb
define layout_stage
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/logs/$(notdir $(basename $(2))).log $(2) \
	  > /dev/null 2>&1 || { tail -40 $(BUILD)/$(1)/logs/$(notdir $(basename $(2))).log; exit 1; }
endef

# Equivalence of a netlist with the RTL: $(1) level, $(2) netlist, $(3) RTL, $(4) libraries, $(5) scan outputs.
# eqcheck refuses paths through the build link and inputs in its own folder, so it runs in the real folder with
# each input one level below.
define equivalence
	rm -rf $(BUILD)/$(1)/eqcheck
	mkdir -p $(BUILD)/$(1)/eqcheck/ref $(BUILD)/$(1)/eqcheck/net $(BUILD)/$(1)/eqcheck/lib
	cp $(4) $(BUILD)/$(1)/eqcheck/lib/
	cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/eqcheck/hints
	$(GATESYN) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) \
	  -o $(BUILD)/$(1)/eqcheck/ref/ref.v --findings $(BUILD)/$(1)/eqcheck/ref/findings.txt $(3) \
	  > $(BUILD)/$(1)/eqcheck/ref.log 2>&1
	$(PYTHON) scripts/remove_ports.py $(2) $(BUILD)/$(1)/eqcheck/net/net.v --top $(1) $(foreach port,$(5),--port $(port))
	sed -e 's/@TOP@/$(1)/g' -e "s|@LIBS@|$(foreach lib,$(4),'lib/$(notdir $(lib))',)|" -e 's/,\]/]/' \
	  -e 's/@THREADS@/$(THREADS)/' tools/eqcheck_job.yaml > $(BUILD)/$(1)/eqcheck/job.yaml
	cd $$(realpath $(BUILD)/$(1)/eqcheck) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -3 run.log; test $$status -eq 0
endef
