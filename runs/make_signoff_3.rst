Whole sign-off of release 1.1 from a clean checkout
===================================================

``make signoff`` ran in a fresh clone of b6e9ed4 with an empty build folder, at 8 threads, with an
empty home folder and only the tool paths in the environment. It took both levels from the RTL to
GDS and the hand-off views, ran the sign-off command on each level in turn and then the project's
own checks on the final layouts. It took 29 minutes.

::

   PASS handoff (199 s)
   PASS signoff_lane (429 s)      SIGNOFF PASS rcmc_lane: 30 passed
   PASS signoff_top (985 s)       SIGNOFF OPEN rcmc (not signed off): 30 passed; open: goals
   PASS audit, abstracts, floorplan_lane, floorplan_top, hold_area, scan_shift, xprop_netlists,
        layout_checks, scan_enable
   12 passed, 0 failed

The top's one open item is its outline goal, which stands in ``signoff/pending``::

   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 9.8823e+06 (at most 8.87e+06) [open: ...]

The lock check passed on the locked limits and the locked testbench with its cases. Both runs
compared their figures with runs/signoff.csv (record: 16 and 17 items passed), which was written
from the same layouts in the working build beside this clone. The 24 hand-off views of the clone
had the same checksums as those of the working build.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rcmc_lane``
     - ``rcmc``
   * - setup slack, slow (ns)
     - +0.145
     - +1.290
   * - hold slack, fast (ns)
     - +0.107
     - +0.099
   * - scan shift setup, slow (ns)
     - +26.305
     - +3.299
   * - die area (um2)
     - 1,155,727 (goal 1,157,000)
     - 9,882,333 (goal 8,870,000, open)
   * - cell area (um2)
     - 452,217
     - 807,109
   * - wire length (um)
     - 767,559
     - 3,604,767
   * - static IR drop
     - 0.062%
     - 0.112%
   * - power (mW)
     - 29.0
     - 165.0 (the top's own cells)
   * - DRC, LVS, antennas
     - pass
     - pass
   * - lines, branches, mutants
     - 100%, 100%, 90%
     - 99.6%, 99.3%, 26 of 30 (control 20 of 20)

The own checks gave:

::

   cell audit: PASS on every netlist, DEF and GDS of both levels and the hand-off views
   top floorplan check: PASS (utilization 32.2% of 2.507 mm2: unmet, listed as top_utilization)
   hold area rcmc_lane: PASS, 0.40% of cell area; hold area rcmc: PASS, 1.65% of cell area
   scan rcmc: PASS, 17 chains of up to 1503 flip-flops shifted;
     lane column crossings: 16 core chains once each, pkt_clk chain none
   xprop rcmc_lane_netlist: PASS, 3 outputs known; xprop rcmc_netlist: PASS, 5 outputs known
   flat timing: setup +0.541 ns at slow, hold +0.036 ns at fast; lanes -0.001 to +0.009 ns at slow,
                -0.019 to -0.015 ns at fast against the top's registers
   tm2 spacing: PASS, closest pair 40.00 um; ir drop sum: PASS, 0.174% within the 2.5% of a rail
   scan enable: PASS, longest 6.365 ns, worst slack 22.912 ns

The kit's extra DRC rules were left out (``[decks] extra_rules = false``, as at a release of over
10,000 cells), and the density rules were not run.
