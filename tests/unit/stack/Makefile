# Stacker, drain, FIFO and packetizer unit tests in Verilator: make (all), or one of
# bank, stacker, link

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

LINK_CASES := traffic core_cut packet_reset ack_race idle_reset cut_new_request idle_core_reset both_resets \
              empty_reset held_words

.PHONY: all bank stacker link $(LINK_CASES)

all: bank stacker link

bank: $(BUILD)/bank/Vtb_bank_rmw
	$< +verilator+seed+$(SEED)

stacker: $(BUILD)/stacker/Vtb_stacker
	$< +verilator+seed+$(SEED)

link: $(LINK_CASES)

$(LINK_CASES): $(BUILD)/link/Vtb_stack_link
	$< +verilator+seed+$(SEED) +case=$@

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
