Lanes in one column
===================

The first top routing (top route 1) stopped in global routing with the lanes two by two. The lanes
block every layer up to TopMetal1, TopMetal1 runs north to south and TopMetal2 carries power only,
so every net between the west lanes and the east strip, and between the west strip and the east
lanes, had to pass the 30 um channel between the lane rows. About 300 nets cross there against
about 200 tracks, and only channels of 60 um routed, which the specification does not allow.

We therefore changed the cause: the lanes now stand in one column of four, packing B of the
packing study. Each lane takes its inputs on its west edge from the west strip and gives its
words on its east edge to the crossbar strip, so no net has to pass a lane, and the three channels
between the lanes carry only the scan and clock nets that run along the column. The lane became
1,676.16 x 687.96 um with both SRAMs at its west end, the beam buffer on the south edge and the
FFT delay on the north edge, so the FFT starts beside the buffer and the data flows east. The lane
core was sized for the specification's 53% at the same time.

The keep-out's corner was also rounded outward to the site and row grid, since a fifth of the die
width fell off the manufacturing grid and left 294 off-grid rail ends at the first detailed route.

::

   make THREADS=8 views-lane gds-lane detail-top route-top

.. list-table::
   :header-rows: 1

   * - figure
     - two by two, 30 um (top route 1)
     - one column, 30 um (this run)
   * - top die (um)
     - 3,732.00 x 2,778.30
     - 3,608.64 x 2,887.92 (1.25:1)
   * - lane die (um)
     - 890.40 x 1,349.46
     - 1,676.16 x 687.96
   * - lane utilization (cells over core less SRAMs)
     - 0.495
     - 0.527
   * - lane channels (um)
     - 29.82, 29.76
     - 29.40, 29.40, 29.82
   * - top free area (mm2) and utilization
     - 2.78, 29.7% placed
     - 3.03, 20.0% at the floorplan
   * - global routing
     - stopped (GRT-0116)
     - finished
   * - detailed routing violations
     - not reached
     - 0
   * - lane routed, setup and hold, slow corner (ns)
     - +1.087, +0.134
     - +0.804, +0.166
   * - top routed and repaired, setup and hold, slow corner (ns)
     - not reached
     - +1.538, +0.278
   * - top routed and repaired, setup and hold, fast corner (ns)
     - not reached
     - +4.828, +0.102

The top's utilization falls further below the 52% target, since the narrower die is taller and
its free area larger. That target stays pending. The top's sign-off run on this layout follows.
