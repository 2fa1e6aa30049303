Release bars of release 1.2
===========================

``signoff run --release`` ran at both levels in the clone of make signoff 4 (commit 783e6cf), on
its build, one level after the other, with the same empty home folder and tool paths.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
   * - ``rcmc_lane``
     - SIGNOFF PASS, 29 checks passed (record 16 of 16)
     - 6 min 45 s
   * - ``rcmc``
     - SIGNOFF FAIL on the outline goal alone, 29 checks passed
     - 43 min 55 s

::

   PASS  drc          3 of 3 items passed, 2625 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 9.8823e+06 (at most 8.87e+06) [open: 9,882,333 um2 against ...]
   SIGNOFF FAIL rcmc (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

The release bars allow no open item, so the top's listed outline goal fails them, as in release
1.1. Both runs left the kit's extra rules out, as the sign-off does at a release of over 10,000
cells (runs/extra_rules_1.rst has their one run on these layouts). The lock check printed N/A for
the same reason as in make signoff 4.

Release 1.1 against release 1.2
-------------------------------

Each figure of release 1.2 comes from make signoff 4 (runs/make_signoff_4.rst) and each of
release 1.1 from make signoff 3, unless the last column names another run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (b6e9ed4)
     - release 1.2 (783e6cf)
     - run
   * - lane cell area, utilization of the core less SRAMs
     - 452,217 um2, 52.7%
     - 454,330 um2 with 3,832 um2 of spares, 52.96%
     - lane sign-off
   * - top cell area, utilization of the free area
     - 807,109 um2, 32.2%
     - 823,511 um2 with 11,496 um2 of spares, 32.9%
     - top sign-off, top floorplan check
   * - lane setup and hold
     - +0.145 ns, +0.107 ns
     - +1.041 ns, +0.110 ns
     - lane sign-off
   * - top setup and hold
     - +1.290 ns, +0.099 ns
     - +0.967 ns, +0.105 ns
     - top sign-off
   * - flat setup and hold across the levels
     - +0.541 ns, +0.036 ns
     - +0.548 ns, +0.050 ns
     - flat timing
   * - lane reset recovery slack
     - +0.145 ns through 18 buffers
     - +1.863 ns through 3 buffers
     - lane sign-off
   * - static IR drop
     - lane 0.062%, top 0.112%, 0.174% together
     - lane 0.055%, top 0.144%, 0.199% together
     - sign-off ir, IR-drop sum
   * - worst supply current density, margin to the 125 C limit
     - 45.6% (top Metal1 rail), 79.2% in the lane
     - 34.4% (top Metal1 rail), 80.7% in the lane
     - current density check (release 1.1: runs/current_density_1.rst, on the IR runs of make
       signoff 3, with vias held per cut)
   * - power
     - lane 29.0 mW, top 165.0 mW
     - lane 29.06 mW, top 165.23 mW
     - sign-off power, workload run
   * - density rules
     - not run, no fill
     - pass at both levels
     - sign-off drc with ``density = true``
   * - the kit's extra DRC rules
     - not run
     - pass at both levels
     - runs/extra_rules_1.rst
   * - spare cells, farthest flip-flop from a cluster
     - none
     - lane 16 clusters (194 um), top 48 (248 um)
     - spare maps
