Mutants 1: the four survivors of the default draw
=================================================

The sign-off command's mutants check runs the twelve ``+test=`` runs of ``tb/rcmc_tb.sv``, which
``design.json`` lists, on every mutant. The configuration has no ``[[extra_bench]]``, so the unit
tests under tests/unit/ count for nothing here. The check was run at the top on d7e0b10::

   signoff run signoff/rcmc.toml --only mutants --out build/signoff/mutants_top -j 4

::

   PASS  mutants      2 of 2 items passed, 702 s
         note: survivor 7 (all): rtl/top/rcmc_stacker.sv:76: u_stacker.head_base[0] inverted in
               'if (head_from_grant || lane_ended[l]) begin', ... (Yosys's $mux, pin A, bit 0 of 3)
         note: survivor 17 (all): rtl/lane/lane_fft.sv:35: bit 0 of a constant inverted in
               'drain_count - 9'd1', in the logic of u_lane0.u_fft.drain_count
         note: survivor 20 (all): rtl/common/rcmc_sync.sv:12: u_fifo.u_write_reset_sync.stage2 is
               never reset
         note: survivor 27 (all): rtl/top/rcmc_stacker.sv:154: u_stacker.g_bank[6].order_lane[5]
               inverted (Yosys's $dff, pin Q, bit 1 of 2)

Cause
-----

Each survivor changes state only where nothing downstream uses it, so no run of the testbench,
and no new one, can see it at the ports.

- 20: during a packetizer reset the FIFO's read side and the packetizer are held in reset, so the
  synchronizer's stage 2 is not read. At the first ``pkt_clk`` edge after the release both
  designs take stage 1, which the reset cleared.
- 7: the hold path of lane 0's base bit 0 is inverted, so the bit toggles between loads. Every
  load is on an even cycle (a grant, or the cycle after a window's last word), and lane 0's words
  come on odd cycles only, since a lane starts one cycle after its grant and ``LANE_LATENCY`` is
  even. The bit is read right every time.
- 27: bank 6 reads entry 2, bit 1 of its lane order inverted, and the entry toggles while held.
  It is written on an even cycle by a grant and read on an even cycle after a window's end, so
  it reads right. Read at any other time it is stale in both designs and nothing uses it.
- 17: lane 0's FFT drain count never falls, so the FFT's data clocks keep running after the first
  frame. A frame's valid outputs depend only on that frame's samples, so only outputs without
  ``out_valid`` change, and the lane registers words only when they are valid.

Proofs
------

tests/mutants/ holds a proof for each, run by SymbiYosys on a miter of the unchanged RTL and a
copy with the mutant patched in (its README describes the method). The equivalence tool of the
flow gave no answer on mutant 20 in any mode tried (tools/README.rst), so open tools stand in.
Every proof but 17's has a control mutant, shown different at a port or SRAM pin, so the script
is seen to fail on a mutant that is not equivalent. ``make mutant-proofs`` on this branch:

::

   PASS m20_write_reset_sync: proved equal
   PASS m7_head_base: proved equal
   PASS m27_order_lane: proved equal
   FAIL m17_drain_count: not proved (TIMEOUT)
   PASS bank_pipe_words: proved equal
   PASS m20_write_reset_sync_control: difference found
   PASS m7_head_base_control: difference found
   PASS m27_order_lane_control: difference found
   PASS bank_pipe_words_control: difference found
   8 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - mutant
     - proof
     - time
     - what it rests on
   * - 20
     - k-induction, smtbmc with z3, depth 8
     - 289 s
     - nothing: all inputs free, the core side of the FIFO cut
   * - 7
     - k-induction, smtbmc with z3, depth 6
     - 83 s
     - the stacker's contract, and the bank pipe's proof
   * - 27
     - k-induction, smtbmc with Yices, depth 2
     - 161 s
     - the stacker's contract, and the bank pipe's proof
   * - bank pipe
     - k-induction, smtbmc with z3, depth 6
     - 1 s
     - nothing: a pipe gives the same outputs whatever its lane word holds while not valid
   * - 17
     - k-induction, smtbmc with z3, depth 10
     - time-out at 1,200 s
     - frames unbroken

Mutant 20 is proved equivalent outright. Mutants 7 and 27 are proved equivalent under the
stacker's contract: grants on even cycles and lane words on odd ones, and the stacker's own
interface assertions. The scheduler and the lanes keep it by construction, and the RTL asserts
its second part in every bench run, but no proof covers it. Proof 27 runs on Yices, since z3 had
not closed its induction after 28 minutes. With its bank pipes boxed the stacker has no sum wider
than 8 bits, and the bank pipe, whose 64-bit sums the stacker proofs rely on, is proved on z3.
Mutant 17 stays unproved. Its designs differ in the FFT's delay lines after every frame, so no
register-for-register relation is inductive, and a proof would need the frame-level invariant
over 3,048 delay flip-flops and 128 SRAM words in each copy.

Figures
-------

No test, RTL, draw or configuration changed, so the check's own figures are the same after. It
counts a mutant as equivalent only from its own proof, which did not finish on these four. The
runs after took 818 s, 870 s and 51 s::

   signoff run signoff/rcmc.toml --only mutants --out build/signoff/mutants_top -j 4
   signoff run signoff/rcmc.toml --only mutants --seed 2 --out build/signoff/mutants_seed2_after -j 4
   signoff run signoff/rcmc.toml --only bench,coverage --out build/signoff/mutants_bench -j 4

.. list-table::
   :header-rows: 1

   * - check
     - before (d7e0b10)
     - after (3ee532d)
   * - mutants, default draw
     - 26 of 30 (86.7%), control 20 of 20
     - 26 of 30 (86.7%), control 20 of 20, the same four survivors
   * - mutants, ``--seed 2``
     - 25 of 30 (83.3%, under the 85% bar), control 18 of 20
     - 25 of 30 (83.3%), control 18 of 20, the same survivors
   * - bench and coverage
     - 12 of 12 runs pass, lines 99.6%, branches 99.3%
     - 12 of 12 runs pass, lines 99.6% (1,033 of 1,037), branches 99.3% (402 of 405)

The ``--seed 2`` draw leaves survivors 10 (lane 2's stage 1 twiddle, bit 2 of the imaginary sum
before rounding), 17 (lane 1's drain count bit 0 stuck at 1 in its enable), 20 (``test_mode &
rst_n`` stuck at 0 in a reset synchronizer that feeds lane 0's FFT delay), 21
(``u_fifo.u_read_reset_sync.stage1`` never reset) and 29 (lane 3's dispatch spacing test stuck at
1), and in control logic 103 and 109. They were listed, not examined.

Not checked
-----------

The stacker's contract is not proved. Mutant 17 has no proof and no control, and its harness
assumes unbroken frames, the FFT's own assertion. The proofs compare outputs at every half
clock period from registers at zero, as the sign-off command's proofs do. They say nothing about
shifting scan chains, which exist only in the netlist.
