The kit's extra DRC rules on the release 1.1 layouts
====================================================

The release configurations leave out the kit's extra rules (``[decks] extra_rules = false``), as a
release of over 10,000 cells does. Release 1.2 must pass them once at each level on its filled
layouts. The configurations ``signoff/rcmc_lane.extra.toml`` and ``signoff/rcmc.extra.toml`` name the
release configurations' files and macros, include the same locked limits and set
``extra_rules = true``. We ran only their drc check, on the release 1.1 layouts of make signoff 3
(lane GDS sha256 4814f4d0, top GDS 38dda513, top DEF 427089ab)::

   signoff run signoff/rcmc_lane.extra.toml --only drc -j 3 -v --out build/signoff/lane_extra_1
   signoff run signoff/rcmc.extra.toml --only drc -j 3 -v --out build/signoff/top_extra_1

Both levels are clean. The extra deck adds 272 rules to the 590 that the release runs check::

   PASS  drc          3 of 3 items passed, 893 s
           pass deck: ran 862 KLayout rules; markers in .../lane_extra_1/drc
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   figures: drc_violations=0

   PASS  drc          3 of 3 items passed, 2223 s
           pass deck: ran 862 KLayout rules; markers in .../top_extra_1/drc
           note: black boxes, not checked inside: rcmc_lane (passed in .../rcmc_lane_release/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
   figures: drc_violations=0

.. list-table::
   :header-rows: 1

   * - level
     - markers
     - drc check (s)
     - whole run (min)
     - longest part of the extra deck (s)
   * - lane
     - 0
     - 893
     - 14.9
     - 654 (wells, implants, gates and salicide), then 331 (LU.c)
   * - top
     - 0
     - 2223
     - 37.1
     - 1305 (wells, implants, gates and salicide), then 775 (LU.c)

The sign-off splits the extra deck into six runs of one core each, so ``-j 3`` runs three of them
at a time.

What the runs did not look inside
---------------------------------

The top takes a lane as checked when an earlier run passed drc and lvs on the same GDS file. For
these runs the release 1.1 lane sign-off report was placed in the build beside them
(``build/signoff/rcmc_lane_release``). In a full build, the lane's whole sign-off
(``build/signoff/rcmc_lane_full``) plays that part, so the lane must be signed off before the top's
extra-rules run. The inside of a lane is covered by the lane's own run.

The SRAMs are the kit's black boxes at both levels. We ran the kit's extra deck directly on each
SRAM's own GDS, in deep mode on one core, and it found nothing (2P 256x32 in 305 s, 1P 1024x64 in
622 s). The SRAMs were not checked in their place beside our cells.

Fill
----

Only the extra deck holds the rules on fill shapes (AFil, GFil, MnFil, TMnFil), and an unfilled
layout cannot break them, so the clean runs above say nothing about the filled layouts of release
1.2. We tried the fill script that release 1.2 is getting (``scripts/fill.py`` as it stood at the
time of the run, sha256 4b070c89, not in this branch) on copies of both layouts, with the options
that its make rules give. Each filled copy was checked by a copy of the extra-rules configuration
whose ``files.gds`` names it, with the same ``--only drc -j 3``. The filled lane failed::

   FAIL  drc          3 of 7 items passed, 944 s
           fail rule/M2Fil.b: 58 of 'Min. Metal2:filler space = 0.42' at (175.47, 219.84) in rcmc_lane, ...
           fail rule/M3Fil.b: 35 of 'Min. Metal3:filler space = 0.42' at (703.75, 198.63) in rcmc_lane, ...
           fail rule/M4Fil.b: 14 of 'Min. Metal4:filler space = 0.42' at (906.36, 79.88) in rcmc_lane, ...
           fail rule/M5Fil.b: 3 of 'Min. Metal5:filler space = 0.42' at (204.98, 240.58) in rcmc_lane, ...
   figures: drc_violations=110

Every marker is between two fill boxes of the same layer. At (169.82, 273.44) two 2 x 5 um Metal2
rectangles of the first pass stand 0.285 um apart, and at (175.47, 219.84) two 1 um squares of the
last pass stand 0.36 um apart, each pair offset along the other axis. The script places boxes with
KLayout's ``fill_region`` and no origin, which aligns the grid to each polygon of the free region on
its own. The fill margin then keeps only a polygon's remaining parts away from its own boxes, so
boxes in two neighbouring polygons can come closer than the fill spacing of 0.6 um, and a few
closer than the kit's 0.42 um.

The fix we propose, and tried in a copy of the script, is a space check after the fill has been
flattened. On each metal's fill layer it flags every box within the script's own fill spacing of
another (0.6 um on Metal1 to Metal5, 3 um on the top metals), and deletes them. A box can only be
deleted, so the check cannot make a new violation. Activ and GatPoly fill had no such marker and
are left as they are.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, fill as tried
     - lane, crowded boxes dropped
     - top, fill as tried
     - top, crowded boxes dropped
   * - boxes dropped on Metal2 / 3 / 4 / 5 / TopMetal1
     - none
     - 243 / 122 / 36 / 6 / 0
     - none
     - 342 / 145 / 58 / 16 / 2
   * - fill boxes of Metal1 to Metal5
     - 318,006
     - 317,599
     - 1,039,146
     - 1,038,585
   * - M2Fil.b / M3Fil.b / M4Fil.b / M5Fil.b / TM1Fil.b
     - 58 / 35 / 14 / 3 / 0
     - 0 / 0 / 0 / 0 / 0
     - 82 / 40 / 17 / 7 / 1 (own count)
     - 0 / 0 / 0 / 0 / 0
   * - sign-off drc with the extra rules
     - FAIL, 110 markers (944 s)
     - PASS, 0 markers (1019 s)
     - not run
     - PASS, 0 markers (2436 s)

The top's counts with the fill as tried come from a space check of our own on each fill layer, at
the kit's 0.42 um (3 um on TopMetal1 and TopMetal2), which gives exactly the deck's figures on the
filled lane. The top's trial kept the unfilled lane inside it, since only that GDS had a passing
lane sign-off, and the top's fill stays out of the lane outlines. The dropped boxes take away
0.22% of the lane's Metal2 fill (639 um2, 0.06% of the die) and less on every other layer and at
the top. Density was not measured on these trials, and Metal2 of the lane is the layer closest to
its minimum.

Release 1.2 layouts
-------------------

Once ``scripts/fill.py`` dropped its crowded boxes (commit ee5a727), the extra rules ran once at
each level on the filled layouts of release 1.2 in the working build, whose GDS files make signoff 4
built again, checksum for checksum, from a clean checkout of commit 783e6cf. The top's
run found the lane's recording sign-off (SIGNOFF PASS on the same lane GDS) and took the lane as
checked inside.

.. list-table::
   :header-rows: 1

   * - level
     - command
     - GDS (sha256)
     - result
   * - lane
     - ``make drc-extra-lane`` (``signoff run signoff/rcmc_lane.extra.toml --only drc -j 3``)
     - ``49ca6a6f...``
     - PASS, 0 markers, 1,024 s
   * - top
     - ``make drc-extra-top`` (``signoff run signoff/rcmc.extra.toml --only drc -j 4``)
     - ``45e6a2f7...``
     - PASS, 0 markers, 1,957 s

::

   PASS  drc          3 of 3 items passed, 1957 s
           note: black boxes, not checked inside: rcmc_lane (passed in .../rcmc_lane_full/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
           note: density was not checked

The extra configurations leave the density rules out, which the release configurations run.

Not run
-------

- The kit's density rules, which the release configurations check once fill is drawn.
- The lanes' inside at the top, and the SRAMs in their place (see above).

Release 1.3 fill
----------------

Release 1.3 draws the lane's metal fill again, kept clear of the nets of paths with little slack
(runs/fill_2.rst). ``make drc-extra-lane`` ran once more on the lane's release 1.3 GDS (``5c6e0a4d...``,
commit a421095's build), at 2 threads beside the top's recording sign-off:

::

   PASS  drc          3 of 3 items passed, 2188 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The top's extra rules were not run on its release 1.3 GDS, whose metal fill was drawn again too.
Their run takes over half an hour, and it would have overlapped the whole sign-off of the top from
a clean checkout on the same machine, so the top's release 1.3 fill is checked by the sign-off's
own deck with the density rules, and not by the extra rules.
