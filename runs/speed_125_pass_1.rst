First full pass of the 125 MHz grade
====================================

Both levels of the grade were laid out from their floorplans to GDS at commit 417c867, in the
working build at 8 threads (``bash scripts/signoff_all.sh``: the hand-off views of both levels),
and the sign-off command ran on ``signoff/rcmc_lane_125.toml`` and ``signoff/rcmc_125.toml`` with
every check in both modes. The lane passed. The top failed one density rule of the kit, M4Fil.h,
in one 800 um window; the fill was changed for it at 7e2465e (runs/speed_125_place_1.rst has the
placement figures of the same layout), the top's GDS was filled again, the lane's came out the same
byte for byte, and the top's sign-off ran again on the refilled GDS: SIGNOFF PASS, 31 checks. The
project's own checks of ``make signoff`` ran on the final layouts. This was not a ``make signoff``
from a clean checkout: the stages ran in the working build, each from the stage whose inputs had
changed, and the runs of the sign-off command and of the own checks were started one by one.

The first run of each level had no row in runs/signoff.csv, so each was run with ``--record`` once
(the lane's run gave SIGNOFF PASS with ``record`` not applicable; the top's failed on M4Fil.h
alone), and the rows are committed. The top's second run compared its figures with those rows
(``record``: 17 of 17 within 2%). The top's DRC took 2,335 s of its 39 minutes.

Verdicts
--------

::

   SIGNOFF PASS rcmc_lane_125: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL rcmc_125 (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record
       fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any
       800.0 x 800.0 µm2 chip area [%]: 25.00' at (2400.00, 2000.00) in rcmc
   SIGNOFF PASS rcmc_125: 31 passed; not applicable: frozen, rebuilt, faults     (the GDS refilled at 7e2465e)

The window centred at (2400, 2000) um lies over the scheduler, north of the banks. It held 9.38% of
drawn Metal4 and 13.89% of fill (23.26%) after the fill had already filled its kept zones, because
the top keeps its Metal4 fill 2 um from the wires. With the fill allowed to the kit's 0.42 um in a
window that stays short, the window holds 41.15% and the filled timing of the top still passes
(below).

Figures
-------

.. list-table:: The grade's first pass, from the sign-off command's runs and the own checks
   :header-rows: 1

   * - figure
     - ``rcmc_lane_125``
     - ``rcmc_125``
   * - synthesized cells (estimate)
     - 20,462 with 4,216 flip-flops (20,000 in the requirements, 20,400 in the plan)
     - 35,152 with 7,494 flip-flops (35,000 in the corrected plan)
   * - cells placed, spares and fill aside
     - 23,915
     - 48,220
   * - cell area (um2)
     - 455,452
     - 855,649
   * - die (um)
     - 1,788.00 x 646.38 (release 1.3's outline), 1,155,727 um2
     - 3,756.48 x 3,005.10, 11,288,598 um2
   * - utilization
     - 53.1% routed (cells over the core less the SRAMs), 51.3% placed
     - 22.3% of 3.842 mm2 of free area, against 52%
   * - setup, func, slow / typ / fast (ns)
     - +0.474 / +1.753 / +2.186
     - +0.644 / +3.003 / +3.317
   * - hold, func, slow / typ / fast (ns)
     - +0.238 / +0.215 / +0.101
     - +0.355 / +0.206 / +0.105
   * - setup, shift, slow (ns); hold, shift, fast (ns)
     - +27.805; +0.101
     - +3.266; +0.105
   * - flat across the levels (own check, flow extraction), func slow setup and fast hold (ns)
     - n/a
     - +0.036 and +0.043; shift +2.708 and +0.043
   * - bank read, worst bit (ns), flat with sign-off's parasitics and the approved library
     - n/a
     - +0.572 (bank 0, bit 12), all 512 bits straight into their flip-flops
   * - power (mW)
     - 34.50
     - 198.59, each lane counted with its own 34.50
   * - static IR drop
     - 0.075% (0.90 mV)
     - 0.144% (1.72 mV); 0.219% for both levels together
   * - wire length (um)
     - 805,673
     - 3,570,269
   * - lines, branches, mutants (control)
     - 100%, 100%, 27 of 30 (19 of 20)
     - 99.6%, 99.3%, 26 of 30 (19 of 20)
   * - hold buffers
     - 0.29% of cell area
     - 3.23% of cell area
   * - filled timing, func slow setup (flow extraction, fill grounded)
     - 0.000 ns (+0.032 ns without fill)
     - +0.350 ns

The classes of release 1.3's timing at 8.0 ns (runs/speed_125_baseline.rst), timed the same way on
the grade's flat design (both levels' netlists and sign-off's slow parasitics, the approved library,
``func``), all pass:

.. list-table:: The grade's flat design at 8.0 ns, slow corner with OCV, worst path of each class
   :header-rows: 1

   * - class
     - release 1.3 at 8.0 ns
     - grade, first pass
     - depth (logic, buffers, inverters)
   * - ``lane_fft_twiddle`` products
     - -0.911
     - +0.143
     - 32, 0, 4
   * - ``lane_ramp`` multiplier
     - -0.873
     - +0.220
     - 32, 0, 1
   * - link receiver (``beam_error``)
     - -0.901
     - +0.979
     - 8, 6, 3
   * - stacker accumulate
     - -0.215
     - +0.567
     - 32, 1, 0
   * - stacker bank read
     - -0.269
     - +0.572
     - 0, 0, 0
   * - mapper arithmetic
     - -0.443
     - +0.725
     - 26, 0, 2
   * - scheduler
     - -0.185
     - +0.757
     - 17, 5, 5
   * - dispatch
     - -0.136
     - +0.817
     - 18, 5, 4

The configuration into the mapper, which failed by 0.796 ns on release 1.3, has no path within 1.0
ns of the period on the grade. The command was that of runs/speed_125_baseline.rst with the grade's
netlists and parasitics under ``build/signoff/rcmc_125`` and ``build/signoff/rcmc_lane_125``, the
grade's own constraints and a margin of 1.0 ns; the worst endpoint read +0.143 ns and none failed.

The lanes' clock reaches their registers 9 to 18 ps before the top's registers at the slow corner
(within the 50 ps that the route stage holds it to) and 66 to 71 ps before them at the fast corner,
by the route stage's balance on routed wires (``reports/route.lane_clock.rpt``); flat hold across
the levels keeps +0.043 ns.

The top's own floorplan check passes with all 512 bank read bits straight into flip-flops within
60 um of their banks, every port register within 80 um of its pin, channels of 23.94 um and nothing
in the keep-out. Both scan shift runs pass (4 chains of up to 1,055 flip-flops in the lane, 17
chains of up to 1,514 at the top, every chain crossing the lane column once), both four-state runs
after reset keep every control output known, the scan enable's bound keeps 23.47 ns, the supply
current density passes at 125 C with a thinnest margin of 45.5% (a top Metal1 rail), the cell
audit and the abstract readback pass on every netlist, layout and hand-off view, and the spare
maps hold every cluster's mix.

The picture of the routed top is doc/images/rcmc_125_routed.png (``make picture-top``): the lane
column at the west, the rows north of it with the mapper and dispatch's accounting at their west
end, the crossbar strip, the banks and the scheduler, drain and FIFO north of them.

Mutants
-------

The top's default draw leaves 7, 17, 21 and 28 and control mutant 110. Mutants 7, 17, 21 and 28 are
release 1.3's 7, 17, 20 and 27 by their text (the grade's RTL moved the numbering), and
``make mutant-proofs`` proves 21 outright and 17 in parts as before, and 7 and 28 under the
stacker's contract, whose lane queue proof needed one more invariant for the lanes' later reset
(below). Control mutant 110 is
new: it inverts the write enable of dispatch's queue footprint, which only a new-burst event reads.
The top-level testbench does not see it; the link unit tests do (4 of their 5 tests fail on it,
with ``new burst footprint 0000, expected 0003``). The lane's draw leaves 5, 10, 27 and control 101,
as in release 1.3.

``make mutant-proofs`` ran on a clone of c075229 at ``THREADS=4`` (89 minutes, beside the sign-off
runs). Every proof and control of ``prove.py``, ``fft_control.py``, ``window.py`` and
``lane_contract.py`` gave its former result (mutant 17's miter timed out at 1,200 s, as recorded since
release 1.0). Of the top's contract, ``top_contract_ports`` was proved and the three controls found
their counterexamples, but ``top_contract_phase`` timed out at 1,204 s and ``top_contract_queue_lanes``
gave no answer: its induction failed at step 0 on three of its invariants (the lane stage count, the
frame ages and dispatch's spacing), which the grade's RTL no longer makes inductive. The target
stopped there, so ``lane_mutants.py`` and the second draws' scripts did not run.

The lane queue proof's induction started from a state that reset never reaches: the core out of
reset, a lane still held by its new reset register, and an entry in that lane's queue with a start
from dispatch. Its invariants now say that while a lane is held with the core out of reset, the
lane's queue is empty and dispatch does not start it, which holds since the core's reset cleared
dispatch and the stacker a cycle earlier (tests/mutants, commit b967f33). ``top_contract_queue_lanes``
is then proved in 9 s and its control still fails at step 16. The phase contract, which PDR proved in
21 to 90 s on release 1.3's RTL, timed out again at 1,204 s alone on the machine; with the queue
invariants beside it, k-induction of depth 1 proves it in 9 s, and its control fails at step 14, so
``make mutant-proofs`` now runs that form (``top_contract_phase_induction``). The steps that had not
run then passed: the queues' control, ``lane_mutants.py`` (6 runs), ``seed2_fft_control.py`` (3),
``seed2_bench.py`` (both mutants caught; 12 of 12 clean runs pass at ``+period_ns=8.0``) and
``lane_seed2.py`` (8). No full ``make mutant-proofs`` from a clean clone followed these changes.

Each RTL change passed the locked testbench at 8.0 ns (63.63 and 71.25 cycles a beam) and the unit
tests before it was laid out. The equivalence of the changed top with its synthesis and with its
routed netlist was checked by the sign-off command's ``equiv`` in this pass (6 of 6 at each level),
after the layout and not before it; the lane's RTL did not change, and CI proves its placed netlist
equal to it.

Not run
-------

A ``make signoff`` from a clean checkout and the release bars (``--release``). The kit's extra DRC
rules ran afterwards on the same layouts and pass at both levels (runs/extra_rules_2.rst).
