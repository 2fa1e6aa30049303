Lost stack FIFO credits at close clock periods
==============================================

The drain may write a FIFO entry only while it holds a credit, and each entry that the packetizer
frees must come back to it as one. At the requirements' clocks (``clk`` 9.6 ns, ``pkt_clk`` 16 ns)
credits could be lost for good, and the interface's way out, a lower limit of twice the ``clk``
period on ``pkt_clk``, shut those clocks out.

Cause
-----

The write side's ``write_freed`` was one bit, high when the synchronized read pointer differed
from its value one ``clk`` edge before, and the drain added one credit for it. Two steps of the read
pointer come a ``pkt_clk`` period apart, and they land in one ``clk`` period when the period less
the spread between the pointer's bits is shorter than the ``clk`` period: 6.4 ns of spread at 16 and
9.6 ns. The constraints bounded each bit's delay by one core period (8.0 ns, with
``-ignore_clock_latency``) and nothing bounded the spread, so a layout that met them could lose
credits. The FIFO then runs with fewer entries, the stack link sends more slowly from then on, and
with every credit gone the drain stops.

The same bound of one core period also let the packetizer's synchronized reset reach the drain's
record of it late. With the port's delay and the crossing both at their bounds, the joint-reset
rule (``pkt_rst_n`` 4 ``pkt_clk`` periods before ``rst_n``) needed ``pkt_clk`` at twice the period of
``clk``, which is where the old limit came from.

Mend
----

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 559014b
     - The FIFO's write side keeps the synchronized read pointer in binary and returns the
       difference to the last edge's value, up to the FIFO's depth, and the drain adds it to its
       credits. The write side's assertion on the pointer's step allows two entries an edge.
   * - 2eb8b73
     - Every crossing is bounded by half the core period (4.0 ns), and in functional use each
       reset port's path to its synchronizer by a quarter of it (2.0 ns). Test mode keeps one core
       period, since the ports then reset every flip-flop directly.
   * - f67f02f
     - Synthesis of the mended FIFO gave the packetizer's reset gate an inverted output and one
       inverter behind it, and the tree stage stopped (``trees: u_packetizer.stack_data\[43\]$_DFF_PP0_
       takes _06275_ inverted``). The tree now starts after such an inverter, which stands with the
       synchronizer. The lane, whose gate drives its reset directly, rebuilt byte for byte.

The interface now asks for ``pkt_clk`` at 1.5 times the period of ``clk`` or more and at most three
times, and the specification (Clocks) derives it: the credits come back at any ratio while the
pointers stay coherent, and the drain's record holds at 1.5 times with ``T - 0.75 T0`` less the skew
between the two synchronizers to spare.

Tests
-----

The stack FIFO's unit bench (``make -C tests/unit/stack fifo``, c03f849) runs the FIFO alone for
1 ms with a writer that keeps the drain's credit rule and writes whenever it holds a credit, and a
reader at every ``pkt_clk`` edge. Chosen bits of the read pointer (or the write pointer) reach the
other side's first stage late. Each run checks the data, that the writer never holds more than 16
credits, that it holds all 16 once the FIFO has drained, and that writes reach 99% of the
``pkt_clk`` edges open to a read. The stack link bench (a725c21) checks the drain's credits and an
empty FIFO at the end of every case and gains ``pointer_spread``: traffic with bit 0 of the read
pointer 8.0 ns late and the receiver stalling in stretches.

.. list-table::
   :header-rows: 1

   * - run
     - periods (ns)
     - bits late
     - 9096627 (one credit an edge)
     - 559014b
   * - ``fifo_9p6_late8``
     - 9.6 / 16.01
     - read bit 0, 8.0 ns
     - fails: 23,235 writes for 62,461 read edges, 3 of 16 credits left
     - passes: 62,469 writes, 16 credits
   * - ``fifo_9p6_late6p5``
     - 9.6 / 16.01
     - read bit 0, 6.5 ns
     - fails: 10,401 writes, 1 credit left
     - passes: 62,469 writes, 16 credits
   * - ``fifo_9p6_stalls``
     - 9.6 / 16.01
     - read bit 0, 8.0 ns, 30% stalls
     - fails: 7,534 writes for 43,963 edges, 1 credit left
     - passes: 43,973 writes, 16 credits
   * - ``fifo_8p0_late8``
     - 8.0 / 16.01
     - read bit 0, 8.0 ns
     - passes
     - passes
   * - ``fifo_ratio_*`` (four runs)
     - 9.6 / 14.41, 8.0 / 12.01
     - read bits 0, 2, 4 or 1, 3, 4.0 ns
     - passes
     - passes
   * - ``fifo_9p6``, ``fifo_8p0_write_late4``
     - 9.6 / 16.01, 8.0 / 16.01
     - none; write bits 0, 2, 4, 4.0 ns
     - passes
     - passes
   * - ``pointer_spread`` (stack link)
     - 9.6 / 15.986
     - read bit 0, 8.0 ns
     - fails: the drain holds 1 of 16 credits once idle, 6 stacks idle after 264.7 us
     - passes, idle after 60 us

On 9096627 the FIFO's own assertion on the pointer's step also fires (13 to 15 times a run), and
those runs were made with Verilator's error limit raised to see the figures. The bench's checks were
each seen to fail on a bad input of its own: a writer that drops or gains a credit, a word written
wrong, a writer that never writes on two edges in a row, no spread where one was asked for, a
reader that stops with the writer, and a stray FIFO write once the link is idle. ``make unit``
passes with the new runs (5 suites).

Layout and sign-off
-------------------

The top was laid out again by ``make THREADS=4 handoff`` from the working build, with the lane's
layout and views rebuilt byte for byte. The flow's final timing was +0.312 ns of setup at slow
and +0.074 ns of hold at fast (against +0.511 and +0.062 ns on the last layout, whose figures are
sign-off's).

Sign-off ran with ``--record`` on that build at both levels (runs/signoff.csv). The top's first run
failed only on ``levels``, since the lane's report predated the RTL change (the lane is tested
where it stands, by the top's bench), and was open on the outline goal; the lane then passed with
its power from the top's workload at 35.0196 mW (35.0203 before). ``make signoff`` from a clean
clone of 0ec862f with an empty build folder and an empty home folder, at 4 threads, then rebuilt
both levels and all 26 hand-off views byte for byte the same as the working build (the manifests
and logs aside) and gave:

::

   PASS handoff (1728 s)
   PASS signoff_lane (1377 s)      SIGNOFF PASS rcmc_lane_125: 30 passed
   PASS signoff_top (4544 s)       SIGNOFF OPEN rcmc_125 (not signed off): 30 passed; open: goals
   PASS audit (96 s)
   PASS abstracts (15 s)
   PASS floorplan_lane (1 s)
   PASS floorplan_top (16 s)
   PASS hold_area (8 s)
   PASS scan_shift (37 s)
   PASS xprop_netlists (9 s)
   PASS layout_checks (138 s)
   PASS scan_enable (12 s)
   PASS current_density (60 s)
   PASS spare_maps (8 s)
   PASS fill_timing (149 s)
   PASS timing_classes (536 s)
   16 passed, 0 failed

It took 146 minutes (8,734 s). Flat timing gives +0.207 ns of setup and +0.076 ns of hold, and no
setup class of either level, flat or filled, lies within 0.15 ns. Flat timing also puts lane 3's
registers 65 ps after the top's at slow (lanes 0 to 2: 25 to 45 ps), over the 50 ps target, which
now stands in ``signoff/pending`` as ``lane_clock_skew``; the last layout had 11 to 16 ps. Its cause
was not analysed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, top)
     - before (runs/announce_reset_1.rst)
     - after
   * - setup, slow
     - +0.511 ns (bank read data)
     - +0.278 ns (``pkt_rst_n`` to its synchronizer's test-mode gate, 2.0 ns bound); registers
       +0.354 ns (bank 4's read data)
   * - hold, fast
     - +0.062 ns
     - +0.073 ns
   * - shift, slow setup
     - +3.837 ns
     - +0.372 ns (core reset to the FIFO read side's synchronizer, 4.0 ns bound)
   * - cell area
     - 863,992 um2
     - 862,693 um2
   * - synthesized cells
     - 35,409
     - 35,345
   * - static IR drop, top
     - 0.142%
     - 0.229% (VDD, at the bank clock's root buffer)
   * - power
     - 201.4 mW
     - 201.2 mW
   * - mutants, coverage
     - 26 of 30, 20 of 20; 99.6% lines, 99.3% branches
     - the same

The kit's extra DRC rules passed on the new top (``signoff/rcmc_125.extra.toml``, drc only, 3,858 s).
The picture doc/images/rcmc_125_routed.png was drawn again from the new GDS.

``scripts/crossing_report.tcl`` read the crossings on sign-off's layout and extraction (bounds as
at slow; at fast they are 0.1 to 0.2 ns looser):

.. list-table::
   :header-rows: 1

   * - path
     - bound (setup included)
     - slow
     - fast
   * - read pointer bits to the write side's first stage
     - 3.65 ns
     - 0.35 to 0.36 ns
     - 0.15 ns
   * - write pointer bits to the read side's first stage
     - 3.56 to 3.64 ns
     - 0.38 to 0.59 ns
     - 0.15 to 0.23 ns
   * - packetizer's synchronized reset to the drain's synchronizer
     - 3.66 ns
     - 1.58 ns
     - 0.63 ns
   * - core's synchronized reset to the FIFO read side's synchronizer (the longest crossing)
     - 3.66 ns
     - 3.29 ns
     - 1.30 ns
   * - ``rst_n`` and ``pkt_rst_n`` to their synchronizers
     - 1.77 ns
     - 0.55 to 0.77 ns
     - 0.22 to 0.30 ns

The clock reaches the core's reset synchronizer 2.09 to 2.36 ns after the port at slow and the
drain's synchronizer 2.05 to 2.32 ns (early and late, with the derate), so the skew ``s`` of the
derivation is at most 0.31 ns at slow and 0.22 ns at fast (1.00 to 1.14 against 0.92 to 1.06 ns).
In functional use ``pkt_rst_n`` also reaches the test-mode gate of its synchronizer, which the case
analysis ends at, in 1.72 ns against the bound of 2.0 ns at slow. That endpoint carries no function in that
mode.

Not run
-------

- No ``signoff run --release`` was made of this layout, so the grade is not a release.
- ``make mutant-proofs`` was not run in full. The proofs whose harnesses hold the FIFO or the drain
  ran on the mended RTL: ``m20_write_reset_sync`` and ``seed2_acknowledge_reset`` proved equal and
  their controls found different; ``seed2_read_reset_sync`` still fails, as listed in the README
  (the mutant moves the announcement's start by one ``clk`` period).
- ``make model`` was not run again; the protocol models do not model FIFO credits.
- No layout at 9.6 ns was made. Release 1.3 keeps the one-credit return.
- The FIFO bench models the wire delay of each bit, not metastability.
