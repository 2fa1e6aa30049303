# Stacker, drain, FIFO and packetizer unit tests in Verilator: make (all), or one of
# bank, stacker, link, fifo

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/stack_rtl/tests
SEED ?= 1

VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 --assert \
             -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET -Wno-ZERODLY

PACKAGES := $(ROOT)/rtl/common/rcmc_pkg.sv
KIT := $(ROOT)/sim/kit_models.vlt -f $(ROOT)/sim/kit_models.f
COMMON := $(ROOT)/rtl/common/rcmc_clock_gate.sv $(ROOT)/rtl/common/rcmc_sync.sv \
          $(ROOT)/rtl/common/rcmc_reset_sync.sv $(ROOT)/rtl/common/rcmc_sram_1p1024x64.sv
BANK_RTL := $(ROOT)/rtl/top/rcmc_bank_rmw.sv
STACKER_RTL := $(BANK_RTL) $(ROOT)/rtl/top/rcmc_stacker.sv
LINK_RTL := $(STACKER_RTL) $(ROOT)/rtl/top/rcmc_drain.sv $(ROOT)/rtl/top/rcmc_async_fifo.sv \
            $(ROOT)/rtl/top/rcmc_packetizer.sv

FIFO_RTL := $(ROOT)/rtl/common/rcmc_sync.sv $(ROOT)/rtl/top/rcmc_async_fifo.sv

LINK_CASES := traffic core_cut packet_reset ack_race idle_reset cut_new_request idle_core_reset both_resets \
              empty_reset held_words pointer_spread

FIFO_RUNS := fifo_9p6 fifo_9p6_late8 fifo_9p6_late6p5 fifo_8p0_late8 fifo_ratio_9p6_bits024 \
             fifo_ratio_9p6_bits13 fifo_ratio_8p0_bits024 fifo_ratio_8p0_bits13 fifo_8p0_write_late4 \
             fifo_9p6_stalls

.PHONY: all bank stacker link fifo $(LINK_CASES) $(FIFO_RUNS)

all: bank stacker link fifo

bank: $(BUILD)/bank/Vtb_bank_rmw
	$< +verilator+seed+$(SEED)

stacker: $(BUILD)/stacker/Vtb_stacker
	$< +verilator+seed+$(SEED)

link: $(LINK_CASES)

$(LINK_CASES): $(BUILD)/link/Vtb_stack_link
	$< +verilator+seed+$(SEED) +case=$@

fifo: $(FIFO_RUNS)

# Bit 0 of the read pointer late at the write side by one core period, and by
# 6.5 ns, just over the 6.41 ns at which two of its steps can meet in one clk period
fifo_9p6: FIFO_ARGS := +clk_period=9.6 +pkt_period=16.01
fifo_9p6_late8: FIFO_ARGS := +clk_period=9.6 +pkt_period=16.01 +late_bits=01 +late=8.0
fifo_9p6_late6p5: FIFO_ARGS := +clk_period=9.6 +pkt_period=16.01 +late_bits=01 +late=6.5
fifo_8p0_late8: FIFO_ARGS := +clk_period=8.0 +pkt_period=16.01 +late_bits=01 +late=8.0

# Lowest ratio of the periods, 1.5, with half the core period of spread
fifo_ratio_9p6_bits024: FIFO_ARGS := +clk_period=9.6 +pkt_period=14.41 +late_bits=15 +late=4.0
fifo_ratio_9p6_bits13: FIFO_ARGS := +clk_period=9.6 +pkt_period=14.41 +late_bits=0a +late=4.0
fifo_ratio_8p0_bits024: FIFO_ARGS := +clk_period=8.0 +pkt_period=12.01 +late_bits=15 +late=4.0
fifo_ratio_8p0_bits13: FIFO_ARGS := +clk_period=8.0 +pkt_period=12.01 +late_bits=0a +late=4.0

# Write pointer spread, and a reader that stalls on 30% of its edges
fifo_8p0_write_late4: FIFO_ARGS := +clk_period=8.0 +pkt_period=16.01 +write_late_bits=15 +write_late=4.0
fifo_9p6_stalls: FIFO_ARGS := +clk_period=9.6 +pkt_period=16.01 +late_bits=01 +late=8.0 +stall_percent=30

$(FIFO_RUNS): $(BUILD)/fifo/Vtb_stack_fifo
	$< +verilator+seed+$(SEED) $(FIFO_ARGS)

$(BUILD)/bank/Vtb_bank_rmw: tb_bank_rmw.sv $(BANK_RTL) $(COMMON)
	mkdir -p $(BUILD)/bank
	$(VERILATOR) --top-module tb_bank_rmw -Mdir $(BUILD)/bank $(KIT) $(PACKAGES) \
	  $(COMMON) $(BANK_RTL) tb_bank_rmw.sv

$(BUILD)/stacker/Vtb_stacker: tb_stacker.sv $(STACKER_RTL) $(COMMON)
	mkdir -p $(BUILD)/stacker
	$(VERILATOR) --top-module tb_stacker -Mdir $(BUILD)/stacker $(KIT) $(PACKAGES) \
	  $(COMMON) $(STACKER_RTL) tb_stacker.sv

$(BUILD)/link/Vtb_stack_link: tb_stack_link.sv $(LINK_RTL) $(COMMON)
	mkdir -p $(BUILD)/link
	$(VERILATOR) --top-module tb_stack_link -Mdir $(BUILD)/link $(KIT) $(PACKAGES) \
	  $(COMMON) $(LINK_RTL) tb_stack_link.sv

$(BUILD)/fifo/Vtb_stack_fifo: tb_stack_fifo.sv $(FIFO_RTL)
	mkdir -p $(BUILD)/fifo
	$(VERILATOR) --top-module tb_stack_fifo -Mdir $(BUILD)/fifo $(FIFO_RTL) tb_stack_fifo.sv
