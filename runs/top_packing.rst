Packing study of the top
========================

The top holds four lanes, eight banks (784.48 x 336.46 um, pins on one edge) and the monitor
keep-out, a fifth of the die's width and height in the north-east corner. We compared four
packings of these parts before freezing the outline. In each, the lane's area is fixed by its
first synthesis and its aspect ratio is free: ``scripts/packing.py`` tries every lane width from
the narrowest that holds its 702.83 um SRAMs upwards, and keeps the one that gives the smallest
die at 1.3:1.

Inputs
------

::

   python3 scripts/packing.py --lane build/rcmc_lane/synth.v \
     --top build/rcmc_top_est/rcmc_{link_rx,mapper,dispatch,stacker,drain,async_fifo,packetizer}.v \
     --top-extra 200000

The script counts standard cells of each netlist, swaps every flip-flop for the 63.50 um2 scan
flip-flop and adds 15% for the clock tree and repair.

.. list-table::
   :header-rows: 1

   * - part
     - source
     - cells at the end (mm2)
   * - lane
     - lane synthesis at ``FFT_WIDTH = 12`` (358,884 um2, 4,216 flip-flops)
     - 0.483
   * - top, seven units
     - one synthesis a unit of the link receiver, mapper, dispatch, stacker with its bank
       pipes, drain, stack FIFO and packetizer (5,389 flip-flops)
     - 0.581
   * - top, scheduler
     - estimate, since its RTL was not written yet: 64 entries of about 30 bits, 1,900
       scan flip-flops and their logic
     - 0.200
   * - top
     -
     - 0.781

At 52% the top's 0.781 mm2 need 1.50 mm2 of free area (core less lanes, banks and keep-out).
The lane's core holds its cells at 53% of the core less its two SRAMs, which gives 1.103 mm2 of
core. Every packing keeps a 20 um core offset, 20 um halos at the banks, lane channels of 30 um,
a 120 um strip on the west edge for the link receiver, mapper and dispatch, and a 150 um strip
east of the lanes for the crossbar and scheduler. Banks are paired so that the pin edges of a
pair of rows face one 150 um channel with their four pipes. The drain, FIFO and packetizer get a
150 um strip below the keep-out.

Packings
--------

A. Lanes 2 x 2 west of centre, banks in two columns of four on the east, two pin channels.

B. Lanes in one column of four, banks as in A.

C. Lanes 2 x 2, banks in two rows of four east of them, one pin channel.

D. Lanes in one row of four along the south edge, the crossbar strip above them, banks in two
   rows of four above that, one pin channel.

.. list-table::
   :header-rows: 1

   * - packing
     - die (um)
     - aspect
     - lane (um)
     - spare beside banks (um)
     - free area (mm2)
     - utilization
   * - A
     - 3679 x 2830
     - 1.30
     - 865 x 1378
     - 408
     - 2.88
     - 27.1%
   * - B
     - 3692 x 2840
     - 1.30
     - 1773 x 677
     - 416
     - 2.92
     - 26.8%
   * - C
     - 5164 x 3972
     - 1.30
     - 783 x 1526
     - 2185
     - 12.47
     - 6.3%
   * - D
     - 4006 x 3082
     - 1.30
     - 901 x 1323
     - 0
     - 4.72
     - 16.5%

The spare is the height left in the bank columns under the keep-out once the banks, their
channels and the drain strip are in. In A and B the die's height is set by the lanes, and the
banks leave about 400 um unused above them, beside the drain strip.

No packing comes near 52%. The smallest free area, 2.88 mm2 in A, is nearly twice the 1.50 mm2
that the target allows, because the keep-out and the bank columns fix a die far larger than the
top's own logic. C and D lose most, since four banks side by side are 3,258 um wide and the 1.3:1
outline then grows in height with nothing to fill it.

Choice
------

We keep A. It has the smallest free area, and it keeps the lane near the size that the lane's
own floorplan already uses (890.40 x 1,349.46 um, against the optimum of 865 x 1,378 um), so the
lane needs no new floorplan. B is within 1.5% of A in area and would spare the top the one hazard
of A: the outputs of the two west lanes (130 nets) and the inputs of the two east lanes (about 110
nets) cross the other lane column in the 30 um channel between the lane rows. In B every lane
meets the west strip with its inputs and the crossbar strip with its outputs. B needs a lane of
1,773 x 677 um, with both SRAMs along one long edge, which is a different lane. The channel in A
keeps rows for repeaters (4 um from the lanes instead of the 20 um halo), and the first placement
put 829 buffers there (top_placement_1.rst).

Floorplan of the top
--------------------

``flow/top/floorplan.tcl`` derives the outline from the lane's and the bank's LEF sizes by the
rules of A, and holds the aspect ratio between 1.25 and 1.35 by growing the die's height or its
crossbar strip. With the lane at 890.40 x 1,349.46 um:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3,732.00 x 2,778.30 um (1.343:1)
   * - core
     - 3,691.68 x 2,732.94 um, 10.089 mm2
   * - lanes and banks
     - 6.918 mm2
   * - keep-out in the core
     - 0.387 mm2
   * - free area
     - 2.784 mm2
   * - utilization, synthesized cells
     - 22.3%
   * - utilization, cells expected at the end (0.781 mm2)
     - 28.1%

The utilization target of 52% in the top's free area stays missed in every packing and is
listed as pending with its measured figure.

Once the scheduler was written, the whole top synthesized to 647,978 um2 of standard cells with
7,459 flip-flops (top_placement_2.rst). The study then reads 0.870 mm2 of cells at the end and
1.67 mm2 of free area needed at 52%. Packings A to D give 30.2%, 29.8%, 7.0% and 18.4%, so the
ranking and the choice stand. On the outline above that is 31.2%, and the placed cells before
the clock tree fill 29.7%.

::

   python3 scripts/packing.py --lane build/rcmc_lane/synth.v --top build/top_synth/synth.v
