Whole sign-off of the 125 MHz grade from a clean checkout
=========================================================

``make signoff`` ran in a fresh clone of c755128 under /work, with an empty build folder, at 4
threads (``THREADS=4``), with an empty home folder and only the tool paths in the environment. It
built both levels of the grade from their RTL to GDS with their hand-off views, ran the sign-off
command on the lane (``signoff/rcmc_lane_125.toml``) and on the top (``signoff/rcmc_125.toml``) in
turn, and then the project's own checks. It took 63 minutes (3,802 s), of which the top's sign-off
took 33 and its drc check 30.

::

   PASS handoff (707 s)
   PASS signoff_lane (614 s)      SIGNOFF PASS rcmc_lane_125: 30 passed
   PASS signoff_top (1988 s)      SIGNOFF OPEN rcmc_125 (not signed off): 30 passed; open: goals
   PASS audit (41 s)
   PASS abstracts (3 s)
   PASS floorplan_lane (1 s)
   PASS floorplan_top (7 s)
   PASS hold_area (3 s)
   PASS scan_shift (20 s)
   PASS xprop_netlists (3 s)
   PASS layout_checks (52 s)
   PASS scan_enable (4 s)
   PASS current_density (27 s)
   PASS spare_maps (1 s)
   PASS fill_timing (69 s)
   PASS timing_classes (262 s)
   16 passed, 0 failed

Both runs compared the limits with the lock (lock: PASS) and their figures with runs/signoff.csv
(record: PASS, 16 and 17 items). The top's one open item is its outline goal
(``die_area_um2``: 10,575,411 um2 against 9,016,000), which stands in ``signoff/pending``.

The clean build reproduced the closure pass's working build byte for byte (runs/speed_125_closure_1.rst):
the synthesized netlists, the final DEFs and GDS files of both levels, and all 26 hand-off views
have the same checksums (the manifests differ only in the commit they name). Every figure of the
closure pass therefore holds for this run, and the sign-off figures below are the same to the last
digit:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rcmc_lane_125``
     - ``rcmc_125``
   * - setup, func, slow (ns)
     - +0.340
     - +0.295
   * - hold, fast (ns)
     - +0.064
     - +0.054
   * - synthesized cells
     - 20,446
     - 35,300
   * - cell area (um2)
     - 455,752
     - 860,365
   * - die (um2)
     - 1,155,727 (goal 1,157,000)
     - 10,575,411 (goal 9,016,000, open)
   * - wire length (um)
     - 788,372
     - 3,714,291
   * - power (mW)
     - 35.02
     - 201.68
   * - throughput (cycles a beam, advancing and receding)
     - 63.63, 71.25
     - 63.63, 71.25

The kit's extra rules are left out of these runs, as the grade's configurations leave them out for
a design of over 10,000 cells; they passed at both levels on the same layouts
(runs/speed_125_closure_1.rst).
