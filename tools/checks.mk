# Checks beside the sign-off: outputs after reset and scan shift in poppy, hold buffer area

CHECK_DIR := $(BUILD)/checks
CHECK_THREADS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
export CHECK_TIMEOUT ?= 900

CHECK_SIM = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1

# Release 1.3 testbench, one run a process
ECO_BENCH_SIM = $(POPPY) sim --threads 1 --build-threads 1 --seed 1 -f sim/kit_models.f --top rcmc_tb
RUN_CHECK := bash scripts/run_check.sh

# Netlists and layouts; the top's netlist is simulated with the lane's beside it
XPROP_LANE_NETLIST ?= $(BUILD)/rcmc_lane/synth.v
XPROP_TOP_NETLIST ?= $(BUILD)/rcmc/synth.v
LANE_SCAN_NETLIST ?= $(BUILD)/rcmc_lane/detail.v
TOP_SCAN_NETLIST ?= $(BUILD)/top/detail.v
LANE_CHAIN_REPORT ?= $(BUILD)/rcmc_lane/reports/stitch.chains.rpt
LANE_DEF ?= $(BUILD)/rcmc_lane/final.def
TOP_DEF ?= $(BUILD)/rcmc/final.def
LANE_ABSTRACT ?= $(BUILD)/rcmc_lane/views/rcmc_lane.lef

XPROP_TOP_RTL = $(TOP_RTL) $(filter-out $(TOP_RTL),$(LANE_RTL))

.PHONY: xprop-lane xprop-top xprop-lane-netlist xprop-top-netlist xprop-selftest \
  scan-shift-lane scan-shift-top scan-shift-selftest hold-area-lane hold-area-top hold-area-selftest \
  checks-selftest

# Reset check: $(1) run name, $(2) files and options. Both runs must pass, with the inputs that may
# be unknown held at 0 and at X.
define xprop
	$(RUN_CHECK) "xprop $(1)" $(CHECK_DIR)/xprop_$(1).log \
	  $(CHECK_SIM) $(2) tb/xprop_tb.sv --top xprop_tb +run=$(1)
	$(RUN_CHECK) "xprop $(1)_unknown" $(CHECK_DIR)/xprop_$(1)_unknown.log \
	  $(CHECK_SIM) $(2) tb/xprop_tb.sv --top xprop_tb +run=$(1)_unknown +unknown_inputs
endef

xprop-lane: $(LANE_RTL) tb/xprop_tb.sv
	$(call xprop,rcmc_lane_rtl,-f sim/kit_models.f $(LANE_RTL))

xprop-top: $(XPROP_TOP_RTL) tb/xprop_tb.sv
	$(call xprop,rcmc_rtl,-f sim/kit_models.f $(XPROP_TOP_RTL) -GTOP=1)

xprop-lane-netlist: $(XPROP_LANE_NETLIST) tb/xprop_tb.sv
	$(call xprop,rcmc_lane_netlist,-nospecify -f sim/kit_models.f $(XPROP_LANE_NETLIST))

xprop-top-netlist: $(XPROP_TOP_NETLIST) $(XPROP_LANE_NETLIST) tb/xprop_tb.sv
	$(call xprop,rcmc_netlist,-nospecify -f sim/kit_models.f $(XPROP_TOP_NETLIST) $(XPROP_LANE_NETLIST) -GTOP=1)

# The lane with a copy of its buffer whose read sequencer has no reset must fail
xprop-selftest: $(LANE_RTL) tb/xprop_tb.sv tests/cases/xcheck_bad/lane_buffer.sv
	$(RUN_CHECK) "xprop bad_lane_buffer" $(CHECK_DIR)/xprop_bad_lane_buffer.log \
	  $(CHECK_SIM) -f sim/kit_models.f $(filter-out rtl/lane/lane_buffer.sv,$(LANE_RTL)) \
	  tests/cases/xcheck_bad/lane_buffer.sv tb/xprop_tb.sv --top xprop_tb +run=bad_lane_buffer; \
	  test $$? -eq 1
	grep -q '^xprop: buffer_release unknown' $(CHECK_DIR)/xprop_bad_lane_buffer.log
	@echo "xprop self-test: the bad case failed as expected"

# Scan shift: $(1) run name, $(2) module, $(3) chains, $(4) netlists, $(5) tracer options,
# $(6) bench defines
define scan_shift
	$(RUN_CHECK) "scan chains $(2)" $(CHECK_DIR)/scan_chains_$(1).log \
	  $(PYTHON) scripts/scan_chains.py --top $(2) --chains $(3) $(5) --out $(CHECK_DIR)/$(1).chains $(4)
	$(RUN_CHECK) "scan $(1)" $(CHECK_DIR)/scan_$(1).log \
	  $(CHECK_SIM) -nospecify -f sim/kit_models.f $(4) tb/scan_shift_tb.sv --top scan_shift_tb \
	  +define+SCAN_DUT=$(2) +define+SCAN_CHAINS=$(3) $(6) +chains=$(CHECK_DIR)/$(1).chains +run=$(1)
endef

scan-shift-lane: $(LANE_SCAN_NETLIST) tb/scan_shift_tb.sv scripts/scan_chains.py
	$(call scan_shift,rcmc_lane,rcmc_lane,4,$(LANE_SCAN_NETLIST),$(if $(wildcard $(LANE_CHAIN_REPORT)),--report $(LANE_CHAIN_REPORT)),)

# The chains are also held to one crossing of the lane column on the top's DEF
scan-shift-top: $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST) $(TOP_DEF) $(LANE_ABSTRACT) tb/scan_shift_tb.sv scripts/scan_chains.py
	$(if $(strip $(TOP_DEF)),,$(error scan-shift-top needs TOP_DEF, the top's routed DEF))
	$(call scan_shift,rcmc,rcmc,17,$(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST),--pkt-chains 16 \
	  --def $(TOP_DEF) --lef $(CELL_LEF) --lef $(LANE_ABSTRACT),+define+SCAN_PKT_CLOCK)

# A test netlist whose chains trace but must fail in simulation
define scan_shift_bad
	$(PYTHON) scripts/scan_chains.py --top scan_case --chains 3 --pkt-chains 2 --out $(CHECK_DIR)/$(1).chains \
	  tests/cases/$(1).v > $(CHECK_DIR)/scan_chains_$(1).log
	$(RUN_CHECK) "scan $(1)" $(CHECK_DIR)/scan_$(1).log \
	  $(CHECK_SIM) -nospecify -f sim/kit_models.f tests/cases/$(1).v tb/scan_shift_tb.sv --top scan_shift_tb \
	  +define+SCAN_DUT=scan_case +define+SCAN_CHAINS=3 +define+SCAN_PKT_CLOCK \
	  +chains=$(CHECK_DIR)/$(1).chains +run=$(1); test $$? -eq 1
endef

# Lane column crossings of a test netlist: $(1) case, $(2) module, $(3) chains, $(4) pkt_clk chain,
# $(5) netlist
define scan_cross
	$(RUN_CHECK) "scan chains $(2)" $(CHECK_DIR)/scan_chains_$(1).log \
	  $(PYTHON) scripts/scan_chains.py --top $(2) --chains $(3) --pkt-chains $(4) \
	  --def tests/cases/$(1).def --lef $(CELL_LEF) --lef tests/cases/scan_cross_column.lef \
	  --column-master scan_column --out $(CHECK_DIR)/$(1).chains $(5)
endef

# The good test netlist must pass, the cut chain must fail its trace, the chain behind a closed
# clock gate and the inverted chain must fail in simulation, and the chains that cross the lane
# column more than once must fail their trace
scan-shift-selftest: tb/scan_shift_tb.sv scripts/scan_chains.py
	$(call scan_shift,scan_good,scan_case,3,tests/cases/scan_good.v,--pkt-chains 2,+define+SCAN_PKT_CLOCK)
	$(RUN_CHECK) "scan chains scan_case" $(CHECK_DIR)/scan_chains_scan_broken.log \
	  $(PYTHON) scripts/scan_chains.py --top scan_case --chains 3 --pkt-chains 2 --out $(CHECK_DIR)/scan_broken.chains \
	  tests/cases/scan_broken.v; test $$? -eq 1
	grep -q 'chain 0 is broken after flop_00' $(CHECK_DIR)/scan_chains_scan_broken.log
	$(call scan_shift_bad,scan_gated)
	grep -q 'chain 1 .* scan_out stays unknown' $(CHECK_DIR)/scan_scan_gated.log
	$(call scan_shift_bad,scan_inverted)
	grep -q 'chain 0 .*: inverted$$' $(CHECK_DIR)/scan_scan_inverted.log
	$(call scan_cross,scan_cross_good,scan_case,3,2,tests/cases/scan_good.v)
	grep -q 'lane column crossings: 2 core chains once each, pkt_clk chain none' $(CHECK_DIR)/scan_chains_scan_cross_good.log
	$(call scan_cross,scan_cross_bad,scan_case,3,2,tests/cases/scan_good.v); test $$? -eq 1
	grep -q 'core chain 0 crosses the lane column 3 times: flop_00 (west) to flop_01 (east), flop_01 (east) to flop_02 (west)' \
	  $(CHECK_DIR)/scan_chains_scan_cross_bad.log
	grep -q 'pkt_clk chain 2 crosses the lane column twice' $(CHECK_DIR)/scan_chains_scan_cross_bad.log
	$(call scan_cross,scan_cross_lane_good,scan_lane_case,2,1,tests/cases/scan_cross_lane.v)
	$(call scan_cross,scan_cross_lane_bad,scan_lane_case,2,1,tests/cases/scan_cross_lane.v); test $$? -eq 1
	grep -q 'core chain 0 crosses the lane column 3 times: through u_lane0, u_lane0 (east) to flop_return (west)' \
	  $(CHECK_DIR)/scan_chains_scan_cross_lane_bad.log
	@echo "scan shift self-test: the bad cases failed as expected"

# Hold buffer area of a placed or routed level
hold-area-lane: $(LANE_DEF)
	$(RUN_CHECK) "hold area rcmc_lane" $(CHECK_DIR)/hold_area_rcmc_lane.log \
	  $(PYTHON) scripts/hold_area.py $(LANE_DEF)

hold-area-top: $(TOP_DEF) $(LANE_ABSTRACT)
	$(RUN_CHECK) "hold area rcmc" $(CHECK_DIR)/hold_area_rcmc.log \
	  $(PYTHON) scripts/hold_area.py $(TOP_DEF) --lef $(LANE_ABSTRACT)

hold-area-selftest:
	$(RUN_CHECK) "hold area hold_case" $(CHECK_DIR)/hold_area_low.log \
	  $(PYTHON) scripts/hold_area.py tests/cases/hold_area_low.def
	$(RUN_CHECK) "hold area hold_case" $(CHECK_DIR)/hold_area_high.log \
	  $(PYTHON) scripts/hold_area.py tests/cases/hold_area_high.def; test $$? -eq 1
	grep -q 'FAIL, 12.83% of cell area' $(CHECK_DIR)/hold_area_high.log
	@echo "hold area self-test: the bad case failed as expected"

checks-selftest: xprop-selftest scan-shift-selftest hold-area-selftest

# The lane's mutant 98 must fail the bench run start_sweep, which the unchanged RTL passes
lane-mutant-kill:
	python3 tests/mutants/lane_mutants.py lane_m98_beams_waiting \
	  --simulator "$(CHECK_SIM) -f sim/kit_models.f --top rcmc_tb"
