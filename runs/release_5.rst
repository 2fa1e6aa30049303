Release bars of Release 2.0
===========================

``signoff run --release`` ran at both levels in the clone of make signoff 6 (commit c755128), on its
build, the top first and the lane after it, with an empty home folder and only the tool paths in
the environment::

   signoff run signoff/rcmc_125.toml --release --out build/signoff/rcmc_125_release -j 4
   signoff run signoff/rcmc_lane_125.toml --release --out build/signoff/rcmc_lane_125_release -j 4

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
   * - ``rcmc_125``
     - SIGNOFF FAIL on the outline goal alone, 30 checks passed (lock and record included)
     - 29 min 46 s
   * - ``rcmc_lane_125``
     - SIGNOFF PASS, 30 checks passed (lock and record included)
     - 9 min 33 s

::

   PASS  drc          3 of 3 items passed, 1596 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.0575e+07 (at most 9.016e+06) [open: 10,575,411 um2 (3,705.60 x 2,853.90 um) ...]
   SIGNOFF FAIL rcmc_125 (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The release bars allow no open item, so the top's listed outline goal fails them, as in releases
1.1 to 1.3. Both runs left the kit's extra rules out, as the sign-off does at a release of over
10,000 cells; those rules passed at both levels on the same layouts (runs/speed_125_closure_1.rst).
The lane's release bars had also run once on the closure pass's working build, whose layouts are the
same byte for byte: SIGNOFF PASS, 30 checks.
