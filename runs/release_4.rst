Release bars of release 1.3
===========================

``signoff run --release`` ran at both levels in the clone of make signoff 5 (commit a421095), on
its build, one level after the other, with an empty home folder and only the tool paths in the
environment. The top ran its release 1.3 configuration, ``signoff/rcmc_change.toml``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
   * - ``rcmc_lane``
     - SIGNOFF PASS, 30 checks passed (record included)
     - 9 min 42 s
   * - ``rcmc`` (``rcmc_change``)
     - SIGNOFF FAIL on the outline goal alone, 31 checks passed (frozen, the change's goals and
       record included)
     - 46 min 37 s

::

   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed, 2786 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail die_area_um2: 9.8823e+06 (at most 8.87e+06) [open: 9,882,333 um2, the release 1.2 outline ...]
   SIGNOFF FAIL rcmc_change (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

The release bars allow no open item, so the top's listed outline goal fails them, as in releases
1.1 and 1.2. The top's run ran first, beside the last own checks of make signoff 5, and the lane's
after it. Both runs left the kit's extra rules out, as the sign-off does at a release of over
10,000 cells.

Release 1.2 against release 1.3
-------------------------------

Each figure of release 1.3 comes from make signoff 5 (runs/make_signoff_5.rst) and each of release
1.2 from make signoff 4, unless the last column names another run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (783e6cf)
     - release 1.3 (a421095)
     - run
   * - top setup and hold, slow and fast
     - +0.967 ns, +0.105 ns
     - +0.873 ns, +0.105 ns
     - top sign-off
   * - lane setup and hold
     - +1.041 ns, +0.110 ns
     - +1.041 ns, +0.110 ns
     - lane sign-off
   * - flat setup and hold across the levels
     - +0.548 ns, +0.050 ns
     - +0.548 ns, +0.045 ns
     - flat timing
   * - top scan shift setup
     - +4.990 ns
     - +4.475 ns
     - top sign-off
   * - filled timing, grounded fill (flow's extraction), slow setup and fast hold
     - lane +0.216 ns, +0.063 ns; top -0.021 ns, +0.057 ns (functional mode only)
     - lane +0.533 ns, +0.070 ns; top +0.493 ns, +0.066 ns (every figure of both modes at or
       above zero)
     - fill timing (release 1.2: runs/fill_2.rst, timed again by the new check)
   * - power
     - lane 29.06 mW, top 165.23 mW
     - lane 29.06 mW, top 165.24 mW
     - sign-off power, workload run
   * - static IR drop
     - lane 0.055%, top 0.144%, 0.199% together
     - lane 0.055%, top 0.144%, 0.199% together
     - sign-off ir, IR-drop sum
   * - worst supply current density, margin to the 125 C limit
     - 34.4% (top Metal1 rail), 80.7% in the lane
     - 34.4% (top Metal1 rail), 80.7% in the lane
     - current density check
   * - density rules
     - pass at both levels
     - pass at both levels; the kit's deck gives Metal1 to TopMetal1 0.3 to 4.7 points less fill,
       Activ and GatPoly the same
     - sign-off drc with ``density = true``, runs/fill_2.rst
   * - the kit's extra DRC rules
     - pass at both levels
     - pass in the lane, not run at the top
     - runs/extra_rules_1.rst
   * - frozen figures of the top
     - n/a
     - 0 cells added, removed, resized or moved, 82 nets routed again
     - top sign-off frozen and goals
   * - top cell area, wire length
     - 823,511 um2, 3,706,900 um
     - 823,511 um2, 3,711,200 um
     - top sign-off
   * - spares used and left
     - none used; 208 in the lane, 624 at the top
     - 29 used at the top (clusters 11, 18, 29, 36); 208 left in the lane, 595 at the top
     - spare maps
   * - masks that differ from release 1.2
     - n/a
     - lane: the fill of Metal1 to TopMetal1; top: the drawn Metal2 to TopMetal1 and Via1 to
       TopVia1, and the fill of Metal1 to TopMetal2; at neither level any layer outside the metals
       and vias
     - base-layer XOR with its list of metals
   * - ``beam_error`` at the ports
     - ignores the reserved header bits
     - set by a one in any reserved header bit
     - interface, Errors; runs/beam_reserved_1.rst
