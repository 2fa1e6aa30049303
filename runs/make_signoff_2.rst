Whole sign-off of the release commit from a clean checkout
===========================================================

``make signoff`` ran in a fresh clone of ef0adb3 with an empty build folder, at 8 threads, with an
empty home folder and only the tool paths in the environment. It took both levels from the RTL to
GDS and the hand-off views, ran the sign-off command on each level in turn and then the project's
own checks on the final layouts. It took 31 minutes.

::

   PASS handoff (178 s)
   PASS signoff_lane (412 s)      SIGNOFF PASS rcmc_lane: 30 passed
   PASS signoff_top (1115 s)      SIGNOFF OPEN rcmc (not signed off): 30 passed; open: goals
   PASS audit, abstracts, floorplan_lane, floorplan_top, hold_area, scan_shift, xprop_netlists,
        layout_checks, scan_enable
   12 passed, 0 failed

The top's one open item is its outline goal, which stands in ``signoff/pending``::

   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.0421e+07 (at most 8.87e+06) [open: ...]

Both runs compared their figures with runs/signoff.csv (record: 16 and 17 items passed), which was
written from the same layouts in the working build beside this clone. The 24 hand-off views of the
clone had the same checksums as those of the working build. The whole reports are
lane_signoff_3.txt and top_signoff_3.txt beside this file.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rcmc_lane``
     - ``rcmc``
   * - setup slack, slow (ns)
     - +0.852
     - +1.843
   * - hold slack, fast (ns)
     - +0.097
     - +0.091
   * - scan shift setup, slow (ns)
     - +27.012
     - +3.078
   * - die area (um2)
     - 1,153,131 (goal 1,157,000)
     - 10,421,500 (goal 8,870,000, open)
   * - cell area (um2)
     - 452,029
     - 819,777
   * - static IR drop
     - 0.073%
     - 0.166%
   * - power (mW)
     - 29.0
     - 166.1 (the top's own cells)
   * - DRC, LVS, antennas
     - pass
     - pass
   * - lines, branches, mutants
     - 100%, 100%, 90%
     - 99.6%, 99.3%, 26 of 30 (control 20 of 20)

The own checks gave:

::

   cell audit: PASS on 18 netlists, DEFs and GDS of both levels and the hand-off views
   top floorplan check: PASS (utilization 27.1% of 3.030 mm2: unmet, listed as top_utilization)
   hold area rcmc_lane: PASS, 0.27% of cell area; hold area rcmc: PASS, 2.78% of cell area
   scan rcmc: PASS, 17 chains of up to 1502 flip-flops shifted
   xprop rcmc_lane_netlist: PASS, 3 outputs known; xprop rcmc_netlist: PASS, 5 outputs known
   flat timing: setup +0.616 ns at slow, hold +0.063 ns at fast; lanes -0.035 to -0.038 ns at slow,
                -0.049 to -0.050 ns at fast against the top's registers
   tm2 spacing: PASS; ir drop sum: PASS, 0.239% within the 2.5% of a rail
   scan enable: PASS, longest 6.040 ns, worst slack 23.290 ns

The kit's extra DRC rules were left out (``[decks] extra_rules = false``, as at a release of over
10,000 cells), and the density rules were not run.
