Mutants 4: the survivors of the second draw
===========================================

The sign-off command's second draw of mutants (``--seed 2``) reached 25 of 30 on release 1.1,
below its 85% bar, and its five survivors had been listed in runs/mutants_1.rst without being
examined. Each is now either caught by the testbench or proved equal (tests/mutants/README.rst,
section Second draw). The RTL is that of commit 5431353, unchanged. The testbench gained two
checks, and the proofs gained four entries, two harnesses, one set of reset rules and a script
that reuses ``fft_control.py``.

Cause and fix
-------------

Two survivors change what the ports show, but no run looked at it:

- Mutant 29 makes lane 3's spacing count in the dispatch wrap through 255, so a lane 3 beam can
  start only in one cycle in 256. Every run fed the lanes at their full rate or with a backlog,
  where lane 3 starts every 256 cycles anyway. The receding workload lost 2.7 cycles a beam (71.24
  to 73.93), within its 89.2. Beams that meet a limit record are dropped without a transform and
  need no lane time, so the ``limits`` runs now end with 40 groups of such beams and require them
  to be taken at 192.5 cycles a group at most, halfway between the link's 129 and the lanes' 256.
- Mutant 20 takes away the test mode bypass of the core reset synchronizer. No run set
  ``test_mode``. The ``core_reset`` run now ends with a core reset in each mode and requires
  ``beam_ready`` to rise two ``clk`` edges earlier in test mode.

The other three change registers that nothing reads at the time:

- Mutant 10 inverts bit 2 of a sum of which only bits 22 to 11 are kept, with nothing to carry
  out of bit 2. It is proved on one twiddle multiplier.
- Mutant 17 runs lane 1's FFT data clocks from reset on. Its clock part is proved with
  ``fft_control.py``'s pair proof, and the rest of the argument is that of the default draw's
  mutant 17.
- Mutant 21 shortens the FIFO's write side clear after a core reset by one cycle. It is proved on
  the drain, FIFO and packetizer under the interface's minimum core reset length and under a rule
  that no drain request comes in the first five ``clk`` edges after a core reset. That rule rests
  on the scheduler and is not proved.

Runs
----

Each caught mutant was applied as a patch to a copy of ``rtl/`` (``seed2_bench.py``)::

   $ python3 tests/mutants/seed2_bench.py
     +test=limits: failed, 2.1 s
       ERROR at 1031640.0 ns: dropped stream taken at 289.68 cycles a group, above 192.5
   PASS seed2_dispatch_spacing: caught
     +test=core_reset: failed, 0.1 s
       ERROR at 73070.4 ns: in test mode beam_ready seen high at clk edge 4 after rst_n rose, expected 2
   PASS seed2_core_reset_bypass: caught
   $ python3 tests/mutants/seed2_bench.py --clean
   PASS unchanged RTL: 12 of 12 runs pass

On the unchanged RTL the ``limits`` runs print ``dropped stream taken at 160.22 cycles a group``
(170.16 with ``+seed=2``), and the ``core_reset`` run prints ``beam_ready seen high at clk edge 4
after rst_n rose, 2 in test mode``. A stream paced at one group every 288 cycles was tried first
and took 72.00 cycles a beam with and without mutant 29, because the buffer's second half absorbs
lane 3's wait, so it was not kept.

The proofs::

   $ python3 tests/mutants/prove.py seed2_twiddle_sum
   PASS seed2_twiddle_sum: proved equal                       (1.5 s)
   $ python3 tests/mutants/prove.py seed2_twiddle_sum --control
   PASS seed2_twiddle_sum_control: difference found           (1.5 s)
   $ python3 tests/mutants/seed2_fft_control.py
   PASS seed2_fft_control_mutant_control: fails at fft_control_pair: registers_equal, 0.4 min
   PASS seed2_fft_control_mutant: proved, 0.5 min
   PASS seed2_fft_control_mutant_pointer: fails at fft_control_pair: registers_equal, 3.2 min
   $ python3 tests/mutants/prove.py seed2_read_reset_sync --control
   PASS seed2_read_reset_sync_control: difference found
   $ python3 tests/mutants/prove.py seed2_read_reset_sync
   PASS seed2_read_reset_sync: proved equal                   (PDR, 1,732 s)

Mutant 21's harness took three tries. With only ``stage1`` left out and ``drain_ready`` compared
as a port, both k-induction's base case and PDR found the same trace, 10 steps long: the core
reset ends while ``pkt_rst_n`` falls, so the mutant's ``stage2`` and ``drain_ready`` are high for
one cycle where the original's are low. The scheduler reads ``drain_ready`` only with its own
``drain_valid``, which the rules hold low then, so the harness now compares ``drain_valid &&
drain_ready`` instead and leaves ``stage2`` out of the register comparison as well. PDR then
closed in 1,732 s of its 1,800 s limit, on a machine with another proof beside it, so the limit
is now 3,600 s. k-induction with z3 at depth 20 had reached step 10 of its base case after 6
minutes and was not tried again.

The first try at mutant 10 compared the two copies' multipliers through their own coefficient
registers, and z3 had not closed the induction step after 15 minutes. ABC's PDR stopped on the
constant table's undefined bits in SymbiYosys's AIGER step. Cutting the cosine and sine registers,
so that both copies' multipliers read the same values, closed it at once.

The draw ran under the sign-off command on commit fdac7e5 (the two checks in) with 2 cores, and the
bench and coverage on a3dc4ee (the same testbench) with 3. The later commit 3fc7b5e only guards the
new checks against a short stream and a reset that never releases ``beam_ready``. On it
``seed2_bench.py`` caught both mutants again and passed all 12 runs on the unchanged RTL, and the
sign-off command's bench and coverage were run once more (last row below)::

   signoff run signoff/rcmc.toml --only mutants --seed 2 -j 2 --out build/mutants_seed2
   signoff run signoff/rcmc.toml --only bench,coverage -j 3 --out build/signoff_bench_coverage
   signoff run signoff/rcmc.toml --only bench,coverage -j 3 --out build/signoff_bench_coverage_2

.. list-table::
   :header-rows: 1

   * - check
     - before (release 1.1, 50d4773)
     - after
   * - mutants, ``--seed 2``
     - 25 of 30 (83.3%, fails the 85% bar), control 18 of 20
     - 27 of 30 (90.0%), control 18 of 20 (1 proved equivalent by the command), 1,244 s
   * - survivors, ``--seed 2``
     - 10, 17, 20, 21, 29; control 103, 109
     - 10, 17, 21; control 103, 109
   * - bench
     - 12 of 12 runs, ``rtl_simulation_s`` 5.10
     - 12 of 12 runs, ``rtl_simulation_s`` 7.06, 53 s with the build
   * - coverage
     - lines 99.6%, branches 99.3%
     - lines 99.6% (1,033 of 1,037), branches 99.3% (402 of 405), 56 s
   * - figures
     - ``cycles_per_beam`` 63.63, ``reversed_cycles_per_beam`` 71.24
     - the same
   * - bench and coverage on 733bbf2
     - not run
     - 12 of 12 runs, lines 99.6%, branches 99.3%, 55 s and 58 s

The command counts a survivor as equivalent only from its own proof, which did not finish on 10,
17 and 21, so they stay survivors in its count. The draw now passes its bar without them.

Not checked
-----------

- The default draw was not run again. Its survivors are in logic that the new checks do not touch,
  but its count with the new checks in is not measured.
- The control survivors 103 and 109 of the second draw were not examined.
- The dropped stream's bound of 192.5 cycles a group is our choice between the link's pace and
  the lanes' rate. The interface gives no figure for a stream of dropped beams.
- ``gatesim`` was not run. The new core reset step drives ``test_mode`` from the testbench, and
  the netlists have the same test mode logic, but the netlist runs were not made.
- Mutant 21's rule that no drain request comes in the first five ``clk`` edges after a core reset
  is not proved on the scheduler. The proof's clocks follow ``rules.v``: ``pkt_clk`` toggles at
  every step and ``clk`` is free.
- Mutant 17 rests on the same parts as the default draw's mutant 17, which were not run again.
