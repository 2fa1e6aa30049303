Release 1.1 against release 1.0
===============================

Release 1.1 is commit b6e9ed4, built and signed off from a clean checkout by make signoff 3.
Release 1.0 is commit ef0adb3, built the same way by make signoff 2. The release bars were then run
at both levels on the build of make signoff 3::

   signoff run signoff/rcmc_lane.toml --release --out build/signoff/rcmc_lane_release -j 8
   signoff run signoff/rcmc.toml --release --out build/signoff/rcmc_release -j 8

The lane passed every release bar. The top failed on its outline goal alone, since a release
allows nothing open, and passed every other check::

   SIGNOFF PASS rcmc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 9.8823e+06 (at most 8.87e+06) [open: 9,882,333 um2 against ...]
   SIGNOFF FAIL rcmc (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

Their figures equal those of make signoff 3, and both passed the record check (16 and 17 items).

Figures
-------

Each figure names the run that gave it: sign-off is the sign-off command's whole run of that level
in make signoff 2 or 3, and the own checks ran in the same make signoff.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - run
   * - top die (um)
     - 3,608.64 x 2,887.92
     - 3,651.36 x 2,706.48
     - top floorplan stage
   * - top die area (um2), goal 8,870,000
     - 10,421,500
     - 9,882,333
     - top sign-off
   * - top core area (um2)
     - 10,143,200
     - 9,609,400
     - top sign-off
   * - top free area, core less lanes, banks and keep-out (mm2)
     - 3.030
     - 2.507
     - top floorplan check
   * - top utilization of the free area, routed cells
     - 27.1%
     - 32.2%
     - top floorplan check
   * - top cell area (um2)
     - 819,777
     - 807,109
     - top sign-off
   * - top wire length (um)
     - 3,562,420
     - 3,604,767
     - top sign-off
   * - lane die (um)
     - 1,676.16 x 687.96
     - 1,788.00 x 646.38
     - lane floorplan stage
   * - lane die area (um2), goal 1,157,000
     - 1,153,131
     - 1,155,727
     - lane sign-off
   * - lane core area (um2)
     - 1,051,191
     - 1,050,390
     - lane sign-off
   * - lane utilization, core less SRAMs, placed and routed
     - 50.8%, 52.6%
     - 50.9%, 52.7%
     - lane floorplan check, lane sign-off cell area
   * - lane cell area (um2)
     - 452,029
     - 452,217
     - lane sign-off
   * - lane wire length (um)
     - 780,356
     - 767,559
     - lane sign-off
   * - setup slack, slow: lane, top, flat (ns)
     - +0.852, +1.843, +0.616
     - +0.145, +1.290, +0.541
     - sign-off of each level, flat timing
   * - hold slack, fast: lane, top, flat (ns)
     - +0.097, +0.091, +0.063
     - +0.107, +0.099, +0.036
     - sign-off of each level, flat timing
   * - lanes' registers against the top's, slow and fast (ps)
     - -35 to -38, -49 to -50
     - -1 to +9, -15 to -19
     - flat timing
   * - static IR drop: lane, top, sum (% of a rail)
     - 0.073, 0.166, 0.239
     - 0.062, 0.112, 0.174
     - sign-off ir, IR-drop sum
   * - power: lane, top's own cells (mW)
     - 29.0, 166.1
     - 29.0, 165.0
     - sign-off power
   * - hold buffers: lane, top (% of cell area)
     - 0.27, 2.78
     - 0.40, 1.65
     - hold area check
   * - lane channels (um)
     - 29.40 to 29.82
     - 23.94
     - top floorplan check
   * - scan chains crossing the lane column more than once
     - 5 by the third review (R3-6), 4 by the scan check on a saved copy of the layout
     - 0
     - scan shift check

The top's die is 5.2% smaller and its free area 17% smaller, so the utilization of the free area
rose from 27.1% to 32.2%. The lane's setup slack fell by 0.7 ns, to reset recovery paths through a
string of buffers along ``rst_n`` (lane route 2). The thinnest flat hold fell from +0.063 to
+0.036 ns, on a path of the top's own.
