Area figures of the release 1.0 layouts
=======================================

The top misses its outline goal, and the widths of its strips and channels (west strip 120 um,
crossbar strip 150 um, pin channels 150 um, drain strip 150 um) were set in the packing study
before anything was routed. This run measures, on the routed release 1.0 top and lane, how much
of each strip and channel the cells and the wires use, so that the next floorplan can be sized
from figures that routed clean. It also lists the lane's pins and the outline that the lane needs
at each height.

::

   make area-figures THREADS=8 AREA_TOP_DB=$R10/final.odb AREA_LANE_DB=$R10/lane/final.odb \
     AREA_LANE_LEF=$R10/lane/views/rcmc_lane.lef

``R10`` holds a saved copy of the routed databases of make signoff 2 (ef0adb3): the top's
``final.odb``, the lane's ``final.odb`` and the lane's abstract. The figures below read 819,777 um2
of standard cells at the top and 452,029 um2 in the lane, as that run's sign-off did, and the
signal wire on each layer adds up to the router's own totals of the finish stage (Metal2 655,983
um to TopMetal1 232,661 um). The run took 4 seconds. Its reports are
``build/area_figures/strip_usage.rpt`` and ``lane_outline.rpt``.

Regions
-------

``scripts/strip_usage.tcl`` finds the regions from the lanes' and banks' boxes, the bank halo
(the placement blockage around each bank), the keep-out (the one blockage around no macro) and
the core. A pin channel is a gap between bank rows wider than two halos. The crossbar strip runs
from the lanes' east edge to the banks' west halo, and the drain strip is split at the keep-out's
south edge.

.. list-table::
   :header-rows: 1

   * - region
     - from (um)
     - to (um)
     - width x height (um)
   * - west strip
     - 20.16, 22.68
     - 140.16, 2865.24
     - 120.00 x 2842.56
   * - lane channels 1, 2, 3
     - 140.16, 711.48 / 1428.84 / 2146.20
     - 1816.32, 740.88 / 1458.24 / 2176.02
     - 1676.16 x 29.40 / 29.40 / 29.82
   * - crossbar strip
     - 1816.32, 22.68
     - 1959.04, 2865.24
     - 142.72 x 2842.56
   * - pin channels 1, 2 (bank edge to bank edge)
     - 1959.04, 359.14 / 1222.06
     - 3588.48, 509.14 / 1372.06
     - 1629.44 x 150.00
   * - drain strip above the banks (from their halo)
     - 1959.04, 1728.52
     - 3588.48, 2309.58
     - 1629.44 x 581.06
   * - drain strip beside the keep-out
     - 1959.04, 2309.58
     - 2886.72, 2865.24
     - 927.68 x 555.66

The rest of the die (core margin, the halos between and beside the banks, the 40 um gaps between
bank pairs) holds no cells and about 4% of the wire.

Cells
-----

Every standard cell is counted in the region of its centre. Clock and scan enable trees, repair
and hold buffers are told apart by the names that each stage gives its cells; the rest is logic
from synthesis, with the timing repair's remapped gates. The kit's cell library has no tap cell.

.. list-table::
   :header-rows: 1

   * - region
     - logic (um2)
     - trees (um2)
     - repair (um2)
     - hold (um2)
     - antenna (um2)
     - cells (count)
     - total (um2)
   * - west strip
     - 93,168
     - 6,731
     - 7,132
     - 6,076
     - 1,263
     - 6,616
     - 114,370
   * - crossbar strip
     - 62,083
     - 5,194
     - 6,637
     - 1,281
     - 1,987
     - 4,345
     - 77,182
   * - pin channel 1
     - 75,793
     - 5,413
     - 4,592
     - 8,929
     - 446
     - 6,017
     - 95,173
   * - pin channel 2
     - 87,233
     - 7,013
     - 6,075
     - 6,249
     - 207
     - 6,317
     - 106,777
   * - drain strip above the banks
     - 324,745
     - 21,475
     - 18,748
     - 73
     - 125
     - 19,122
     - 365,166
   * - drain strip beside the keep-out
     - 54,534
     - 3,398
     - 3,046
     - 33
     - 98
     - 3,234
     - 61,109
   * - lane channels, keep-out, rest
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The total is 819,777 um2 in 45,651 cells. Fill takes another 1,614,933 um2.

Synthesis flattened the top and kept hierarchical names only on its registers (such as
``u_scheduler.entry_high[3]``); its other cells are named like ``_52341_``. The script gives each
unnamed cell and buffer the unit that most of its neighbours hold, over nets of up to 24 pins
and leaving out the scan pins, since the chains are stitched by location. After 8 passes 33,352
of 33,495 such cells had a unit and 143 (1,083 um2) had none. The split at a unit's edge is
therefore an estimate. "Crossbar" below is the stacker's registers outside the bank pipes (the
lanes' destination queues and the banks' order queues). The lane-word multiplexers went mostly
to the bank pipes, whose input registers they feed.

.. list-table::
   :header-rows: 1

   * - unit (um2)
     - west strip
     - crossbar strip
     - pin channels
     - drain above banks
     - drain beside keep-out
   * - bank pipes (233,729)
     - 7
     - 42,747
     - 184,305
     - 6,539
     - 131
   * - scheduler (210,616)
     -
     -
     -
     - 153,183
     - 57,433
   * - stack FIFO (100,048)
     -
     - 15
     - 25
     - 100,008
     -
   * - dispatch (65,213)
     - 26,380
     - 18,115
     -
     - 20,711
     - 7
   * - link receiver (54,182)
     - 53,238
     - 943
     -
     -
     -
   * - crossbar (38,458)
     -
     - 1,045
     - 3,743
     - 33,661
     - 9
   * - mapper (32,656)
     - 25,931
     - 6,724
     -
     -
     -
   * - drain (18,719) and packetizer (11,342)
     -
     -
     - 778
     - 29,283
     -
   * - clock and scan enable trees (49,224)
     - 6,731
     - 5,194
     - 12,426
     - 21,475
     - 3,398

Two placements stand out. Nearly a fifth of the bank pipes' area sits in the crossbar strip,
since their input registers (``fetch_powers``, ``access_powers``) were pulled towards the lanes'
outputs. And the dispatch and mapper are split across the lane column, so their nets cross the
lane channels (below).

Routing
-------

Signal and clock wires are read shape by shape (vias and patches left out) and clipped to each
region. Use is the centre-line length over the region's tracks times their length, on the
layer's track grid (0.42 um on Metal1, Metal3 and Metal5, 0.48 um on Metal2 and Metal4, 3.28 um
on TopMetal1). The worst cut is the largest number of wires that cross one line across the
layer's direction inside the region, pieces of one net on one track merged first, against the
tracks of that line that no power wire takes (with the layer's spacing to either side). Metal1
carries no signal wire at the top, since routing starts at Metal2, and is left out below.

Use of each layer's tracks (%):

==================  ======  ======  ======  ======  =========
region              Metal2  Metal3  Metal4  Metal5  TopMetal1
==================  ======  ======  ======  ======  =========
west strip          13.0    9.4     27.2    1.2     10.2
lane channel 1      0       4.3     0       21.4    0
lane channel 2      0       18.5    0.1     45.8    0
lane channel 3      0       39.3    0.3     55.1    0
crossbar strip      10.7    8.2     29.3    3.8     12.7
pin channel 1       14.6    27.3    7.5     30.5    8.1
pin channel 2       16.2    32.4    10.4    37.5    13.5
drain above banks   12.8    16.7    9.3     6.2     5.8
drain beside        4.1     5.4     2.8     1.6     1.3
over the lanes      0       0       0       0       0
over the banks      0       0       0       1.4     24.7
==================  ======  ======  ======  ======  =========

Worst cut, wires against free tracks (H horizontal, V vertical):

==================  =============  =============  =============  =============  ============
region              Metal2 V       Metal3 H       Metal4 V       Metal5 H       TopMetal1 V
==================  =============  =============  =============  =============  ============
west strip          76/250 30%     947/6768 14%   140/250 56%    145/6768 2%    10/30 33%
lane channel 1      0              3/70 4%        1              15/70 21%      0
lane channel 2      0              14/70 20%      4              33/70 47%      0
lane channel 3      1              31/71 44%      20             41/71 58%      0
crossbar strip      110/298 37%    770/6768 11%   212/298 71%    472/6768 7%    18/36 50%
pin channel 1       746/3394 22%   152/357 43%    425/3394 13%   185/357 52%    174/380 46%
pin channel 2       739/3394 22%   234/357 66%    502/3394 15%   210/357 59%    181/380 48%
drain above banks   640/3394 19%   459/1383 33%   520/3394 15%   147/1383 11%   65/380 17%
drain beside        364/1932 19%   171/1323 13%   270/1932 14%   38/1323 3%     19/214 9%
==================  =============  =============  =============  =============  ============

The tightest cut is Metal4 along the crossbar strip, 212 of 298 tracks at y = 1420 um, just
below the channel between lanes 1 and 2. At most 29 wires at any cut of it belong to nets without
a cell pin in the strip, since repeaters and the bank pipes' input registers stand in it. The pin channels
carry their long wires on Metal3 and Metal5, up to 66% of the tracks at the worst cut. The lane
channels hold no rows, and every wire in them passes through: 15 to 41 wires on Metal5 and 3 to
31 on Metal3, mostly dispatch and mapper nets between the west strip and the crossbar strip and
the scan enable tree. No wire below TopMetal2 enters the keep-out.

Placement density
-----------------

Density is cell area over row area, fill left out, in bins of about 50 x 50 um laid over each
region. Bins with rows on less than a quarter of their area are left out. No row lies under a
placement blockage. The layout passed DRC and LVS at sign-off, so these densities routed clean.

.. list-table::
   :header-rows: 1

   * - region
     - bins
     - max (%)
     - p95 (%)
     - p90 (%)
     - mean (%)
   * - west strip
     - 114
     - 92.5
     - 76.1
     - 73.1
     - 40.2
   * - crossbar strip
     - 171
     - 77.2
     - 70.2
     - 65.8
     - 21.1
   * - pin channel 1
     - 99
     - 97.2
     - 90.7
     - 86.5
     - 60.3
   * - pin channel 2
     - 99
     - 93.5
     - 90.5
     - 89.0
     - 66.3
   * - drain strip above the banks
     - 396
     - 79.3
     - 69.4
     - 66.7
     - 38.7
   * - drain strip beside the keep-out
     - 209
     - 73.6
     - 64.0
     - 59.4
     - 11.9

For the units, the same figure is taken over the bins in which the unit holds more than half of
the cell area:

.. list-table::
   :header-rows: 1

   * - unit and region
     - bins
     - max (%)
     - p95 (%)
     - p90 (%)
     - mean (%)
   * - bank pipes in pin channel 1
     - 97
     - 97.2
     - 90.7
     - 86.5
     - 61.6
   * - bank pipes in pin channel 2
     - 93
     - 93.5
     - 90.5
     - 89.0
     - 67.5
   * - bank pipes in the crossbar strip
     - 70
     - 77.2
     - 76.1
     - 69.7
     - 30.9
   * - crossbar (all regions)
     - 37
     - 77.2
     - 73.5
     - 70.4
     - 47.1
   * - scheduler (all regions)
     - 167
     - 73.8
     - 71.0
     - 69.1
     - 55.4
   * - stack FIFO
     - 86
     - 79.3
     - 72.3
     - 68.1
     - 54.2
   * - link receiver
     - 27
     - 92.5
     - 83.2
     - 79.4
     - 65.7

Lane pins and outline
---------------------

Every signal pin of the lane's abstract is on Metal3, at a pitch of 4.2 um:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - lowest to highest (um)
     - span (um)
     - pitch
   * - west (inputs)
     - 59
     - 182.28 to 425.88
     - 243.60
     - 4.2 um, no gaps
   * - east (outputs)
     - 70
     - 182.28 to 505.68
     - 323.40
     - 4.2 um, four wider gaps
   * - north, south
     - 0
     -
     -
     -

The inputs must stand between the SRAMs' halos, which leave 179.65 to 508.31 um (328.66 um) on
the present lane. ``scripts/lane_outline.py`` sizes the lane's core for the routed cells at the
partition's 53% (452,029 / 0.53 = 852,885 um2) plus its two 702.83 x 136.97 um SRAMs, 1,045,418
um2 in all, with core margins of 20.16 um (x) and 22.68 um (y) and heights on the row grid. The
tightest legal pin spacing is one Metal3 track, 0.42 um.

::

     height    width    die_um2 aspect  goal  west@4.2  west@0.42  east@4.2
     559.44  2074.08    1160323   3.71  over       -43       fits      fits
     601.02  1921.92    1155112   3.20    ok        -2       fits      fits
     638.82  1801.92    1151103   2.82    ok      fits       fits      fits
     680.40  1686.72    1147644   2.48    ok      fits       fits      fits
     718.20  1594.08    1144868   2.22    ok      fits       fits      fits
     759.78  1503.84    1142588   1.98    ok      fits       fits      fits
     801.36  1423.20    1140496   1.78    ok      fits       fits      fits
     839.16  1357.44    1139109   1.62    ok      fits       fits      fits
     880.74  1292.16    1138057   1.47    ok      fits       fits      fits
     918.54  1237.92    1137079   1.35    ok      fits       fits      fits
     960.12  1183.20    1136014   1.23    ok      fits       fits      fits
    1001.70  1133.76    1135687   1.13    ok      fits       fits      fits
    1039.50  1092.00    1135134   1.05    ok      fits       fits      fits
    1081.08  1049.76    1134875   0.97    ok      fits       fits      fits
    1118.88  1014.24    1134813   0.91    ok      fits       fits      fits
    1160.46   978.24    1135208   0.84    ok      fits       fits      fits
    1198.26   947.52    1135375   0.79    ok      fits       fits      fits
    1239.84   915.84    1135495   0.74    ok      fits       fits      fits
    1281.42   886.56    1136056   0.69    ok      fits       fits      fits
    1319.22   861.12    1136007   0.65    ok      fits       fits      fits
    1360.80   835.20    1136540   0.61    ok      fits       fits      fits
    1398.60   813.12    1137230   0.58    ok      fits       fits      fits

The die stays between 1.135 and 1.160 mm2 over the whole range, because the margins are the only
part that changes with the aspect. Only the lowest height exceeds the goal of 1,157,000 um2. At
the present 4.2 um spacing the 59 inputs no longer fit between the SRAM halos below 603 um
(43 um short at 559 um, 2 um short at 601 um). At one track they fit at every height, and the 70
outputs fit along the east edge at every height. The present lane (1,676.16 x 687.96 um, 1,153,131
um2) holds its cells at 52.6%, a little below the table's 53%, so its die is 0.5% larger than
the row at 680 um.

Strip widths from these figures
-------------------------------

For each strip and channel we work out two widths.

- Cells: the region's cell area plus 10%, placed at the region's p90 bin density, over the
  strip's length, plus the halos where the strip meets a macro (20 um at a lane, 20 um at each
  bank edge of a pin channel). Placing the whole strip at its p90 means that it is as dense as
  its densest tenth of bins here, and the 10% is the margin on that.
- Routing: for each layer along the strip, the wires at its worst cut on 70% of the free tracks.
  The densest cut that routed clean here was 71% (Metal4 in the crossbar strip), so 30% of the
  tracks are the margin. The layers keep the split that the router chose here.

We propose the larger of the two, not their sum. In this layout the long wires run over the
rows, on Metal3 to TopMetal1: pin channel 2 carried 444 wires along its worst cuts and 106,777
um2 of cells in 150 um, where the sum asks for 262 um. The sum is given for comparison.

.. list-table::
   :header-rows: 1

   * - strip (present width)
     - cells: area, p90, rows + halos
     - routing: layer, wires at the worst cut
     - proposed width
     - sum
   * - west strip (120.00 um)
     - 114,370 um2 at 73.1%: 60.5 + 20 = 80.5 um
     - Metal4, 140 wires: 96.0 um (Metal2 52.1, TopMetal1 57.8)
     - 96 um
     - 177 um
   * - lane channels (29.40, 29.40, 29.82 um)
     - no cells
     - Metal5, 15, 33 and 41 wires: 9.0, 19.8 and 24.6 um
     - 25 um
     - 25 um
   * - crossbar strip (142.72 um)
     - 77,182 um2 at 65.8%: 45.4 + 20 = 65.4 um
     - Metal4, 212 wires: 145.4 um (Metal2 75.4, TopMetal1 100.7)
     - 146 um
     - 211 um
   * - pin channel 1 (150.00 um)
     - 95,173 um2 at 86.5%: 74.3 + 40 = 114.3 um
     - Metal5, 185 wires: 111.0 um (Metal3 91.2)
     - 115 um
     - 226 um
   * - pin channel 2 (150.00 um)
     - 106,777 um2 at 89.0%: 81.0 + 40 = 121.0 um
     - Metal3, 234 wires: 140.4 um (Metal5 126.0)
     - 141 um
     - 262 um
   * - drain strip, from the top bank edge (601.06 um, and 927.68 x 555.66 um beside the keep-out)
     - 426,275 um2 at 66.7%: 431.4 + 20 = 451.4 um over the bank field's 1629.44 um
     - Metal3, 459 wires: 275.4 um (Metal5 88.2)
     - 452 um
     - 727 um

Both pin channels should get the wider figure, 141 um, since they hold the same pipes. The
crossbar strip cannot get narrower with the router's present split of layers: its Metal4 is the
one resource that is nearly full, while Metal2 beside it is at 37%. The drain strip assumes the
drain, FIFO, packetizer, scheduler and the crossbar's queues spread over the full width of the
bank field, so a keep-out over part of that width lengthens it in proportion.

Together these widths give back about 21 um of die width (24 um of west strip less 3 um of
crossbar strip) and about 14 um of height in the lane column (the lane channels), under 1% of the
outline. The pin channels' 18 um count only where the bank column sets the height. The drain
strip's 451 um, against the 1,157 um from the top bank edge to the core's north edge now, is the
only large saving, and it shrinks the die only in a packing whose height is not set by the lane
column. The lane table shows that the lane can take any height from 603 um up at nearly the same
area, so the next packing study can trade the lane's aspect for that.

What was not measured
---------------------

- No layout with the proposed widths was placed or routed. The widths rest on this layout's
  worst cuts and densities, and a different floorplan moves cells and wires.
- The units of the unnamed cells come from their neighbours, not from the netlist's hierarchy.
- The free tracks leave out power wires but not cell pins, so Metal2 over rows has less room than
  its count shows. Use (the first routing table) counts every track, power included.
- The router's own congestion map was not read, and the top's TopMetal2 carries no signal and is
  not reported.
- The lane outline table is arithmetic on the routed cell area. It assumes that the lane's cell
  area stays the same at every aspect and that its SRAMs and inputs stay at the west end, and no
  lane was floorplanned at another height.
