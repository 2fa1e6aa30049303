Whole sign-off of release 1.2 from a clean checkout
===================================================

``make signoff`` ran in a fresh clone of 783e6cf with an empty build folder, at 8 threads, with an
empty home folder and only the tool paths in the environment. It took both levels from the RTL to
the filled GDS and the hand-off views, ran the sign-off command on each level in turn and then the
project's own checks on the final layouts. It took 58 minutes, of which the top's sign-off took 38.

::

   PASS handoff (404 s)
   PASS signoff_lane (509 s)      SIGNOFF PASS rcmc_lane: 29 passed
   PASS signoff_top (2282 s)      SIGNOFF OPEN rcmc (not signed off): 29 passed; open: goals
   PASS audit, abstracts, floorplan_lane, floorplan_top, hold_area, scan_shift, xprop_netlists,
        layout_checks, scan_enable, current_density, spare_maps, fill_timing
   15 passed, 0 failed

Both levels ran the kit's density rules on their filled GDS (``density = true``) with no marker.
The top's one open item is its outline goal, which stands in ``signoff/pending``. Both runs
compared their figures with runs/signoff.csv, which the recording sign-offs of the working build
wrote from the same layouts (record: 16 and 17 items passed). The clone sat outside the folder
that holds the locked limits, so the lock check printed N/A in both runs. ``signoff lock`` in the
working checkout of the same commit gave LOCK PASS. The GDS files of the clone have the same
checksums as those of the working build on which the kit's extra rules passed
(runs/extra_rules_1.rst): ``49ca6a6f...`` for the lane and ``45e6a2f7...`` for the top.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rcmc_lane``
     - ``rcmc``
   * - setup slack, slow (ns)
     - +1.041
     - +0.967
   * - reset recovery slack, slow (ns)
     - +1.863
     - +3.835
   * - hold slack, fast (ns)
     - +0.110
     - +0.105
   * - scan shift setup, slow (ns)
     - +27.552
     - +4.990
   * - die area (um2)
     - 1,155,727 (goal 1,157,000)
     - 9,882,333 (goal 8,870,000, open)
   * - cell area (um2), spares included
     - 454,330
     - 823,511
   * - wire length (um)
     - 767,600
     - 3,706,900
   * - static IR drop
     - 0.055%
     - 0.144%
   * - power (mW)
     - 29.06
     - 165.23
   * - DRC with density, LVS, antennas
     - pass
     - pass
   * - lines, branches, mutants
     - 100%, 100%, 27 of 30 (control 19 of 20)
     - 99.6%, 99.3%, 26 of 30 (control 20 of 20)

The own checks gave:

::

   cell audit: PASS on every netlist, DEF and GDS of both levels and the hand-off views
   lane floorplan check: PASS (utilization 0.511 placed, 4 chains)
   top floorplan check: PASS (utilization 32.9% of 2.507 mm2: unmet, listed as top_utilization)
   hold area rcmc_lane: PASS, 0.38% of cell area; hold area rcmc: PASS, 2.24% of cell area
   scan rcmc: PASS, 17 chains of up to 1502 flip-flops shifted; 16 core chains cross the lane
     column once each, the pkt_clk chain none; 24,176 of 24,176 flip-flops on the chains
   flat timing: setup +0.548 ns at slow, hold +0.050 ns at fast; lanes -0.003 to +0.002 ns at slow,
     -0.028 to -0.025 ns at fast against the top's registers
   tm2 spacing: PASS; ir drop sum: PASS, 0.199% within the 2.5% of a rail
   scan enable: PASS, longest 7.229 ns, worst slack 22.036 ns
   current density: PASS at both levels; thinnest margin 34.4% on a top Metal1 rail, 80.7% in the lane
   spares: 16 clusters in the lane (farthest flip-flop 194.1 um), 48 at the top (248.0 um)
   fill timing, functional mode, grounded fill: lane slow setup +0.544 to +0.216 ns, top +0.752 to
     -0.021 ns on one end; fast hold +0.070 to +0.063 ns (lane) and +0.070 to +0.057 ns (top)

The fill timing step reports and does not judge. Its top figure, an upper bound, is listed in the
README. The kit's extra DRC rules are left out of these runs, as at a release of over 10,000 cells.
