#!/usr/bin/env python3
"""Proves the FFT's clock enable and clk registers for mutant 17 of the second draw, with fft_control.py's runs."""

import sys

import fft_control

# The same pair property as mutant 17 of the default draw: the mutant's enable is high whenever
# the original's is, and every clk register but the SRAM delay's pointer is equal. Here the
# enable is high from reset on and the drain count itself is unchanged, so it is compared too.
MUTANT = "seed2_drain_enable.patch"
fft_control.RUNS.clear()
fft_control.RUNS.update({
    "seed2_fft_control_mutant": ("pair", [MUTANT], [fft_control.POINTER], False),
    "seed2_fft_control_mutant_control": ("pair", [MUTANT, "seed2_drain_enable_control.patch"],
                                         [fft_control.POINTER], True),
    "seed2_fft_control_mutant_pointer": ("pair", [MUTANT], [], True),
})

if __name__ == "__main__":
    sys.exit(fft_control.main())
