# Lane unit tests in Verilator: make (all), or make ramp, power, buffer, lane

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/lane_tests
SEED ?= 1

FFT_WIDTH := $(shell sed -n 's/.*localparam int FFT_WIDTH = \([0-9]*\);.*/\1/p' $(ROOT)/rtl/common/rcmc_pkg.sv)

VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 --assert \
             -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET

PACKAGES := $(ROOT)/rtl/common/rcmc_pkg.sv $(ROOT)/rtl/common/rcmc_sine_pkg.sv
KIT := $(ROOT)/sim/kit_models.vlt -f $(ROOT)/sim/kit_models.f
WRAPPERS := $(ROOT)/rtl/common/rcmc_clock_gate.sv $(ROOT)/rtl/common/rcmc_sram_2p256x32.sv
LANE_RTL := $(wildcard $(ROOT)/rtl/lane/*.sv)

.PHONY: all ramp power buffer lane golden

all: golden ramp power buffer lane

golden:
	python3 lane_golden.py self

ramp: $(BUILD)/ramp/Vtb_lane_ramp
	python3 lane_golden.py ramp $(BUILD)/ramp --seed $(SEED) --width $(FFT_WIDTH)
	$< +vectors=$(BUILD)/ramp

power: $(BUILD)/power/Vtb_lane_power
	python3 lane_golden.py power $(BUILD)/power --seed $(SEED) --width $(FFT_WIDTH)
	$< +vectors=$(BUILD)/power

buffer: $(BUILD)/buffer/Vtb_lane_buffer
	$< +seed=$(SEED)

lane: $(BUILD)/lane/Vtb_rcmc_lane
	python3 lane_golden.py lane $(BUILD)/lane --seed $(SEED) --width $(FFT_WIDTH) --beams 16
	$< +vectors=$(BUILD)/lane

$(BUILD)/ramp/Vtb_lane_ramp: tb_lane_ramp.sv $(ROOT)/rtl/lane/lane_ramp.sv $(PACKAGES)
	mkdir -p $(@D)
	$(VERILATOR) --top-module tb_lane_ramp -Mdir $(BUILD)/ramp $(PACKAGES) \
	  $(ROOT)/rtl/lane/lane_ramp.sv tb_lane_ramp.sv

$(BUILD)/power/Vtb_lane_power: tb_lane_power.sv $(ROOT)/rtl/lane/lane_power.sv $(PACKAGES)
	mkdir -p $(@D)
	$(VERILATOR) --top-module tb_lane_power -Mdir $(BUILD)/power $(PACKAGES) \
	  $(ROOT)/rtl/lane/lane_power.sv tb_lane_power.sv

$(BUILD)/buffer/Vtb_lane_buffer: tb_lane_buffer.sv $(ROOT)/rtl/lane/lane_buffer.sv $(WRAPPERS)
	mkdir -p $(@D)
	$(VERILATOR) --top-module tb_lane_buffer -Mdir $(BUILD)/buffer $(KIT) $(PACKAGES) \
	  $(WRAPPERS) $(ROOT)/rtl/lane/lane_buffer.sv tb_lane_buffer.sv

$(BUILD)/lane/Vtb_rcmc_lane: tb_rcmc_lane.sv $(LANE_RTL) $(WRAPPERS) $(PACKAGES)
	mkdir -p $(@D)
	$(VERILATOR) --top-module tb_rcmc_lane -Mdir $(BUILD)/lane $(KIT) $(PACKAGES) \
	  $(WRAPPERS) $(LANE_RTL) tb_rcmc_lane.sv
