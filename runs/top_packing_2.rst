Packing study of the top, second round
======================================

Release 1.0 laid the lanes out in one column and missed the outline goal (10,421,500 um2 against
8,870,000) and the utilization target (27.1% against 52%). Its strips had been guessed before
anything was routed, the banks stood only upright or mirrored, and the lane kept its first
outline. This round sizes the strips from the routed release 1.0 (area figures 1), frees the lane's
outline and the banks' orientation, and judges three packings at global placement and global
route before one is routed to the end.

Strip widths
------------

From area figures 1, each strip gets the wider of what its cells need at the 90th-percentile bin
density that routed clean, with 10% more area, and what its wires need at 70% of the free tracks
of its worst cut (71% routed clean).

.. list-table::
   :header-rows: 1

   * - strip or channel
     - release 1.0 (um)
     - release 1.1 (um)
     - set by
   * - west strip
     - 120
     - 96
     - Metal4 along the strip, 140 of 250 tracks
   * - crossbar strip
     - 150, grown to 162.7 for the aspect ratio
     - 146
     - Metal4 where the lanes' words turn south, 212 of 298 tracks
   * - pin channels
     - 150
     - 141
     - the bank pipes' cells at 89% bin density
   * - gap between bank columns and between pairs of rows
     - 40
     - 10
     - no rows, power only
   * - lane channels
     - 29.4 to 29.8
     - 23.94
     - what the aspect ratio leaves of the height (area figures 1 asks 25)
   * - area above the banks
     - 150 planned, 581 built
     - 452 needed, 470 built
     - the scheduler, drain and packetizer at their bin density

First trials
------------

The first flat lane (1,790.88 x 635.04 um) was placed and routed with narrower strips, before the
measured widths were in, through ``make route-top`` with the figures overridden (the floorplan
reads a candidate file, ``TOP_CANDIDATE``):

.. list-table::
   :header-rows: 1

   * - west, crossbar, lane channels (um)
     - die (mm2)
     - global route
     - outcome
   * - 50, 70, 10
     - 9.25
     - 37,399 tracks of overflow left, in the crossbar strip and every lane channel
     - stopped
   * - 80, 110, 10
     - 9.61
     - 16,815 tracks left
     - stopped
   * - 80, 150, 10
     - 9.83
     - 1,891 tracks left after the first passes, none after the incremental ones
     - routed with no violation
   * - 80, 110, 30
     - n/a
     - n/a
     - the floorplan stopped: a lane channel snapped to 30.24 um, over 30

The crossbar strip needs about 150 um whatever else changes, as area figures 1 had measured, and
the narrow strips pushed the mapper and dispatch east of the lanes, whose nets then ran through the
lane channels. The same trials with the release 1.0 lane routed, but the lane clock balance missed
its 50 ps by 77 ps (see top route 3).

Candidates
----------

Each candidate is built with ``make candidates THREADS=2`` from the synthesized top and the lane's
views to the clock tree, in a folder of its own, and ``flow/top/candidate.tcl`` then routes it
globally without repair and reports on the estimated wires. The release 1.0 lane is built from its
own commit (ef0adb3) for the first. Release 1.0 itself is in the last column, from the same report
on a rebuild of ef0adb3 to its clock tree at 4 threads.

- ``release_lane``: the release 1.0 lane (1,676.16 x 687.96 um) in one column with 10 um
  channels, banks upright in two columns of four.
- ``flat_lane``: the flat lane (1,788.00 x 646.38 um), whose height is where the lane column
  and the aspect ratio's upper end meet, banks as above.
- ``turned_banks``: the flat lane, and the banks turned in four columns of two (R90 and R270),
  their pin edges facing in pairs across two vertical pin channels of 141 um. The banks' LEF allows
  R90 (``SYMMETRY X Y R90``), and the kit's datasheet of RM_IHPSG13_1P_1024x64_c2_bm_bist
  (section Physical Layout) names no restriction on orientation. Turned, the Metal4 supply pins run east to west, so the bank grid is TopMetal1
  straps at 20.16 um joined to them through Metal5.

.. list-table::
   :header-rows: 1

   * - figure
     - release_lane
     - flat_lane
     - turned_banks
     - release 1.0
   * - die (um)
     - 3,539.52 x 2,831.22
     - 3,651.36 x 2,706.48
     - 3,710.40 x 2,751.84
     - 3,608.64 x 2,887.92
   * - aspect ratio
     - 1.250
     - 1.349
     - 1.348
     - 1.250
   * - die area (mm2), goal 8.87
     - 10.021
     - 9.882
     - 10.210
     - 10.422
   * - core (mm2)
     - 9.748
     - 9.609
     - 9.933
     - 10.143
   * - free area (mm2)
     - 2.650
     - 2.504
     - 2.816
     - 3.029
   * - synthesized cells over free area
     - 22.8%
     - 24.2%
     - 21.5%
     - 20.0%
   * - lane channels (um)
     - 9.66, 10.08, 10.08
     - 23.94 each
     - 23.94 each
     - 29.40, 29.40, 29.82
   * - overflow at global route (tracks)
     - 10,337
     - 7,596
     - 8,308
     - 164
   * - worst setup slack, slow (ns)
     - +2.376
     - +2.525
     - +3.231
     - +2.269
   * - bank read data into its register (ns)
     - +1.589
     - +1.544
     - +1.329
     - +1.804
   * - read register to saturated sum (ns)
     - +1.610
     - +1.307
     - +1.536
     - +1.613
   * - sum to the bank's write (ns)
     - +6.828
     - +6.236
     - +6.327
     - +7.105
   * - lanes' words into the bank pipes (ns)
     - +3.686
     - +2.116
     - +4.005
     - +2.917
   * - farthest beam link register from its pin (um)
     - 30.1
     - 34.1
     - 37.5
     - 53.8
   * - farthest stack link register from its pin (um)
     - 42.8
     - 41.7
     - 38.2
     - 44.9

The overflow is that of the first global route, before the route stage's repair and incremental
passes. Release 1.0's 164 tracks were routed away there, and so were the candidates' in the runs
that went on to detailed routing (top route 3). In ``flat_lane`` the overflow sits in the middle
lane channel and the crossbar strip beside the second pin channel, where the mapper's nets cross
the column and the lanes' words turn into the pin channel. In ``turned_banks`` it sits in the first
vertical pin channel, where every lane's words enter the bank block. The slacks are all positive
before any repair, and the bank loop's are within 0.9 ns of release 1.0's. An earlier build of the
same candidates, with the lane 3.78 um lower and 19.2 um narrower, gave 7,009 tracks of overflow
for ``flat_lane`` and 3,509 for ``turned_banks``, so these figures move by thousands of tracks with
small changes and rank the candidates only coarsely.

.. image:: ../doc/images/candidate_release_lane.png
   :width: 400
   :alt: release_lane: four lanes of the release 1.0 outline in one column, banks in two columns

.. image:: ../doc/images/candidate_flat_lane.png
   :width: 400
   :alt: flat_lane: four flat lanes in one column, banks in two columns of four

.. image:: ../doc/images/candidate_turned_banks.png
   :width: 400
   :alt: flat_lane with the banks turned in four columns of two

The pictures are drawn by ``make candidate-pictures`` from each candidate's placed DEF: lanes in
blue, banks in orange, the crossbar strip hatched, the rows in light grey with the placed cells in
dark grey.

Choice
------

We take ``flat_lane``. It has the smallest die and free area, and its global route and bank loop
are as good as the others'. ``release_lane`` needs no new lane but is held at the aspect ratio's
lower end by its taller lane column, 0.14 mm2 more. ``turned_banks`` routes with the least
overflow, but two pin channels side by side make its bank block 59 um wider than two columns of
four, and the die follows at 1.35:1.

None reaches the goal. The die's width is a lane beside the bank block (1,788.00 + 1,578.96 um),
the two strips (242 um) and the core margins, and the aspect ratio then sets the height. At the
goal's 8.87 mm2 the lanes, banks, keep-out and core margins would leave about 1.6 mm2 for the top's
0.82 mm2 of cells, every strip, halo and channel included. Here the rows above the banks and
beside the keep-out alone are 1.23 mm2, and the top's logic fills them at 36% (top route 3).
