Beam reserved bits 1: the release 1.3 testbench
===============================================

Release 1.3 sets ``beam_error`` when a beam group's header has a one in the reserved bits 11:6 of
any of its four beam headers, and otherwise handles the group as before (interface, section
Errors). The frozen testbench, model and cases stay as they are. The bench side of the change is
``eco/beam_reserved_bench.patch``, which ``make eco-sources`` applies to the copy in
``build/eco/src`` together with the RTL patch ``eco/beam_reserved_rtl.patch``.

The new run
-----------

The model now flags a reserved bit in any of the four beam headers, and its stacks are those of
release 1.2, since it never read bits 11:6. It also takes two new kinds of case line: a first
digit of 2 is a core reset and 3 a wait until the stacks closed so far have left the block. A
new case, ``reserved_bits``, is written from it: 27 core resets, each followed by a stretch of
traffic that ends with a flush.

.. list-table::
   :header-rows: 1

   * - stretch
     - groups
     - rise of ``beam_error`` checked
   * - header 0, bit 6, the first word after the reset
     - bad, clean
     - exactly
   * - the other 23 single bits (bits 11:6, 43:38, 75:70 and 107:102 in turn)
     - clean, flush, wait, bad, clean (11 bits); clean, bad, clean (12 bits)
     - exactly after a wait, else by the bound
   * - grid, coefficients, look limit and flush packets with ones among bits 11:6, then all 24
       bits at once, then bits 6 and 107
     - clean, bad, clean, bad, clean
     - by the bound
   * - header 3 alone with all six bits, then bits in headers 0 and 1 beside a wrong header type
     - clean, bad, clean, bad, clean
     - by the bound
   * - four random patterns of two to four bits, look limit 2
     - clean, bad, four times
     - by the bound

In every header, every second bit comes after a wait, when the block is empty, and the others
right behind a clean group. Each group of a stretch looks at the same four locations, so the bad
group is a look of stacks that clean groups also fill.

Say the first bad header after a core reset is taken at the pins at edge ``n``. The bench
requires ``beam_error`` to be low at every ``clk`` edge from the end of the reset up to edge ``n``.
Where the block is known to be empty (the first word after a reset, or a header after a wait), it
must still be low after edge ``n`` and high after edge ``n+1``, the exact edge of the interface.
Elsewhere it must be high after the edge that takes the group's sample 2 at the latest. From then
on it must stay high until ``rst_n``, and it must be low while ``rst_n`` is low. The bench frames
packets itself as the interface does, so a header counts only where a packet starts. Every stack
is compared with the model's, and the run also requires that the rise was checked after every one
of the 27 resets.

The bench has twelve runs, and all twelve plusargs of ``design.json`` are taken, so the new case is
played by the ``errors`` run, after its own case and its packetizer and core resets. Every other
run stays as it was. The cases are read from the folder that ``+cases=`` names, which the patched
``design.json`` sets to ``build/eco/src/tests/cases`` in every run, so that the copy's bench reads
the copy's cases. A run that plays a case straight through fails on a line with a reset or wait
mark. The new case alone is ``+test=reserved_bits``, which no entry of ``design.json`` runs.

Results
-------

The sign-off bench check on the patched copy, on commit 776c7b4::

   signoff run signoff/rcmc_change.toml --only design,bench --out build/signoff/change_bench -j 4
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 27 s
   figures: bench_cycles_per_beam=63.63 bench_reversed_cycles_per_beam=71.24

The errors run ends with::

   967814.1 ns: case reserved_bits: 164 of 164 stacks received
   968598.1 ns: reserved bits: beam_error checked high from its edge after 27 of 27 core resets, 12 times at the exact edge
   rcmc_tb: 176 stacks exact, 29 framing only, 29 cut (29 of them empty), 0 cut off by a packetizer reset, 0 repeated
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 bench
     - release 1.3 bench
   * - runs passing on the patched RTL
     - 12 of 12 (``build/signoff/change_bench_r12tb``)
     - 12 of 12
   * - errors run in Verilator
     - 67 us simulated, 0.10 s
     - 968 us simulated, 1.8 s
   * - all runs (``rtl_simulation_s``)
     - 7.10 s
     - 8.32 s
   * - the same runs in the simulator, ``make eco-bench``
     - not run
     - 12 passed, 0 failed

The release 1.2 bench on the patched RTL is the first column: eco-sources with the RTL patch alone.
No stimulus of release 1.2 has a reserved bit set in a beam header. We ran every committed case
through the new model, which flagged none, and the bench's own traffic writes zeros there. Every
run that does not expect an error also checks that ``beam_error`` stays low, so the new logic is
seen to stay quiet on all of it.

On the release 1.2 RTL
----------------------

The patched bench and cases, with the frozen RTL in place of the patched copy's
(``make eco-bench ECO_BENCH_ARGS="--run +test=errors --rtl rtl"``), fail the errors run at the
first bad header, 120 ns after the reset, and at every later one::

   64598.1 ns: case reserved_bits: 11562 beam link words, 164 stacks, final beam_error 1
   ERROR at 64718.4 ns: beam_error low after clk edge n+1, with n the edge that took header 10200003102000021020000110200040, high required after edge n+1
   ERROR at 88305.6 ns: beam_error low after clk edge n+4, with n the edge that took header 1020500a102050091020504810205007, high required after edge n+4
   ...
   rcmc_tb: stopped after 20 errors
   rcmc_tb: 124 stacks exact, 21 framing only, 21 cut (21 of them empty), 0 cut off by a packetizer reset, 0 repeated
   BENCH FAIL (20 errors)

Every stack up to the stop matched the model's, as it must, since the stacks do not change.

Faults
------

``make eco-bench-faults`` runs the errors run on the patched copy, then on a copy of its RTL with
each patch of ``eco/faults`` applied, and passes only when the clean run passes and each fault
makes the bench fail with its own verdict (a crash or a time-out is no catch)::

   PASS test=errors,cases=cases: BENCH PASS, 5 s
   PASS bit_unchecked test=errors,cases=cases: caught (BENCH FAIL (1 errors)), 3 s
   PASS error_early test=errors,cases=cases: caught (BENCH FAIL (12 errors)), 6 s
   PASS header3_unchecked test=errors,cases=cases: caught (BENCH FAIL (7 errors)), 5 s
   4 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - failing checks
   * - ``header3_unchecked``
     - bits 107:102 left out of the check
     - the six single bits of header 3 (three exact, three by the bound) and the header 3 stretch
   * - ``bit_unchecked``
     - bit 40 (header 1, bit 8) left out
     - that bit's stretch alone, by the bound, at ``n+3``
   * - ``error_early``
     - ``beam_error`` also set from a bad header on the pins, one edge early
     - the 12 exact checks, each as ``beam_error high after clk edge n+0 ... low required through
       edge n+1``

The other checks of the run were seen to fail on scratch inputs that are not kept: a wrong header
type in the clean group ahead of a bad one (``beam_error high with no reserved bit since rst_n``),
a stretch whose bad header had its reserved bits cleared (``beam_error was checked high after 26
of 27 core resets``), and the new case played straight through by the workload run (``stimulus.hex
line 1 is a bench action, which this test does not take``).

Mutants
-------

Both draws were run on the patched copy, with the patched bench, on commit 776c7b4. The first
attempt at the default draw ended without a verdict after 13 minutes, for a reason we did not
find, and the run was started again with the same command::

   signoff run signoff/rcmc_change.toml --only mutants,coverage --out build/signoff/change_mutants -j 4
   signoff run signoff/rcmc_change.toml --only mutants --seed 2 --out build/signoff/change_mutants_seed2 -j 4

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 (runs/mutants_1.rst, runs/mutants_4.rst)
     - release 1.3
   * - mutants, default draw
     - 26 of 30 (86.7%), control 20 of 20
     - 26 of 30 (86.7%), 4 proved equivalent and 1 set aside; control 20 of 20, 1 set aside;
       904 s
   * - survivors, default draw
     - 7, 17, 20, 27
     - 7, 17, 20, 27
   * - mutants, ``--seed 2``
     - 27 of 30 (90.0%), control 18 of 20 (1 proved equivalent)
     - 27 of 30 (90.0%), control 18 of 20 (1 proved equivalent); 800 s
   * - survivors, ``--seed 2``
     - 10, 17, 21; control 103, 109
     - 10, 17, 21; control 103, 109
   * - coverage
     - lines 99.6% (1,033 of 1,037), branches 99.3% (402 of 405)
     - the same, with the same points left out (the bank pipe's saturation and two drain
       branches); 44 s

The survivors are those of release 1.2, with the same places and changes, in the stacker, the
FFT, the FIFO's reset synchronizers and the packetizer, and none lies near the link receiver.
runs/mutants_1.rst and runs/mutants_4.rst prove or explain each of them except the control
survivors 103 and 109, which were listed there and not examined, and are not examined here. No mutant of either draw
falls in the new lines (the reserved-bit compare and its term in ``error_found``). Eight fall
elsewhere in the link receiver, two in the default draw and six in the second, one of them in the
logic of ``error_found`` (second draw, mutant 27, a constant of the parser's state compare), and
all eight are caught. The new lines are therefore tested by the three faults above, and by the
release 1.2 RTL, on which the run fails.

Not run or not checked
----------------------

- Gate-level simulation of the patched netlist was not run, nor anything of the layout.
- The check that ``beam_error`` is low while ``rst_n`` is low was not seen to fail. A copy of the
  RTL without the reset of ``beam_error`` failed the run earlier, on the existing check that no
  output is unknown.
- The exact edge is checked only where the bench knows the block to be empty. The interface gives
  the exact edge wherever the mapper and dispatch have room for four beams, which the ports do
  not show, so the other 15 stretches are held to the bound.
- A reserved bit in a word that is not a packet start (a stray word with ``beam_sop`` low, or a
  sample with ``beam_sop`` high) is not tried. Both are errors of their own already.
- The ``reserved_bits`` stretches start from the reset configuration apart from one grid and one
  coefficients packet, and each stretch opens four locations only.
