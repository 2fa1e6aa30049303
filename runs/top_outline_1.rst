Outline of the 125 MHz top at global route
==========================================

The first pass routed the grade's top on a die of 3,756.48 x 3,005.10 um (11.29 mm2), against release
1.3's 9.88 mm2. The difference is the 300 um of rows north of the lane column, which carry the nets
between the west strip (link receiver, west ports) and the crossbar strip round the column, and which
hold the mapper and dispatch's accounting at their west end. These runs judged smaller layouts at global
route with the frozen RTL (417c867), the held units and the bank read flip-flops at their pins. The
layout that they chose stands in flow/top/settings.tcl at 584105e: 150 um of rows north of the lanes, a
crossbar strip of 200 um and the mapper's box at a density of 0.4, on a die of 3,705.60 x 2,853.90 um
(10.58 mm2).

How the layouts were judged
---------------------------

Every trial was built from the netlist and lane views of the first pass to the clock tree in a folder of
its own, with its floorplan figures in a candidate file that overrides flow/top/settings.tcl::

   make THREADS=4 TOP=build/tN TOP_CANDIDATE=tN.tcl cts-top timing-top

and then routed globally from ``cts.odb`` by hand, with the route stage's own layers, adjustments and
repair (``global_route -allow_congestion``, ``estimate_parasitics -global_routing``, the stage's
``repair_design``, ``repair_timing -setup`` and ``-hold``, incremental routing), so that a congested
layout still gives its timing. On the first pass's ``cts.odb`` this gave the figures of its route log
(-0.208 ns before repair, +0.495 ns after), and on the chosen layout those of the flow's own route stage.
All trials ran at eaaff36, and the chosen layout ran again from its own commit (584105e) with
``make THREADS=4 finish-top timing-top``, which gave the figures of T11 to the last digit, and once
more from the clock tree with the port nets held (d3233c2).

Slack is the flow's at the slow corner (setup) and fast corner (hold), in the flow's mode: placed
(``make timing-top``, ``func``), after the clock tree's repair (``cts.corners.rpt``, fast hold +0.100 ns in
every layout), at global route before and after the route stage's repair. Utilization is the cells after
that repair over the free area, as flow/top/area.tcl counts it. Overflow is the router's, in tracks over
the adjusted capacity, after its own passes.

Layouts
-------

.. list-table:: Settings of each layout. The first pass had 300 um of rows north, 23.94 um channels
   without rows and a crossbar strip of 146 um that the aspect ratio widened to 249.5 um.
   :header-rows: 1

   * - layout
     - rows north (um)
     - crossbar strip (um)
     - held units
     - other
   * - T1
     - 0
     - 146
     - east of the lanes, upward from the highest channel
     - channels 29.82 um with rows 2 um off the lanes, TopMetal2 pitch 96.6 um
   * - T2
     - 100
     - 146
     - north, mapper 618 x 101 um at 0.5
     -
   * - T3
     - 0
     - 146
     - down the west strip, mapper 76 x 686 um at 0.6
     - as T1
   * - T4
     - 100
     - 250
     - north, mapper 773 x 101 um at 0.4
     -
   * - T5
     - 150
     - 146
     - north, mapper 519 x 151 um at 0.4
     -
   * - T6
     - 150
     - 146
     - as T5
     - dispatch's ``head_value`` registers at the middle of the scheduler's table
   * - T7
     - 150
     - 146
     - north, mapper 415 x 151 um at 0.5
     - as T6
   * - T8
     - 150
     - 200
     - as T5
     - as T6
   * - T9
     - 125
     - 146
     - north, mapper 614 x 127 um at 0.4
     - as T6
   * - T10
     - 125
     - 200
     - as T9
     - as T6
   * - T11
     - 150
     - 200
     - as T5
     - the chosen layout

.. list-table:: Figures of each layout
   :header-rows: 1

   * - layout
     - die (um), mm2
     - utilization
     - overflow
     - placed (ns)
     - after the tree (ns)
     - global route, before / after repair (ns)
     - fast hold after repair (ns)
   * - pass 1
     - 3,756.48 x 3,005.10, 11.289
     - 22.3%
     - 13
     - +0.033
     - +0.312
     - -0.208 / +0.495
     - +0.100
   * - T1
     - 3,651.36 x 2,721.60, 9.938
     - 33.7%
     - 12,091, 365 edges short of tracks
     - +0.476
     - +0.349
     - -0.091 / +0.282
     - -0.029
   * - T2
     - 3,651.36 x 2,804.76, 10.241
     - 30.1%
     - 6,520
     - +0.243
     - +0.247
     - -1.201 / +0.513
     - +0.101
   * - T3
     - 3,651.36 x 2,721.60, 9.938
     - 34.1%
     - 71,551, edges short of tracks
     - -3.363 (flow mode)
     - +0.156
     - -0.958 / -0.679
     - +0.101
   * - T4
     - 3,755.52 x 2,804.76, 10.533
     - 27.4%
     - 2,981
     - -3.850
     - -1.142
     - -1.117 / -1.415
     - +0.101
   * - T5
     - 3,651.36 x 2,853.90, 10.421
     - 28.3%
     - 548
     - -0.448
     - +0.321
     - -0.051 / -0.274
     - +0.100
   * - T6
     - 3,651.36 x 2,853.90, 10.421
     - 28.1%
     - 693
     - -0.184
     - +0.347
     - -0.991 / +0.558
     - +0.102
   * - T7
     - 3,651.36 x 2,853.90, 10.421
     - 28.3%
     - 955
     - -1.049
     - +0.362
     - -1.178 / +0.312
     - +0.101
   * - T8
     - 3,705.60 x 2,853.90, 10.575
     - 27.1%
     - 158
     - -0.072
     - +0.264
     - +0.179 / +0.405
     - +0.102
   * - T9
     - 3,651.36 x 2,831.22, 10.338
     - 29.3%
     - 4,529
     - -0.832
     - +0.306
     - -0.398 / +0.506
     - +0.101
   * - T10
     - 3,705.60 x 2,831.22, 10.491
     - 27.8%
     - 835
     - -1.347
     - +0.331
     - +0.127 / +0.353
     - +0.101
   * - T11
     - 3,705.60 x 2,853.90, 10.575
     - 27.1%
     - 318
     - +0.040
     - +0.262
     - +0.019 / +0.225
     - +0.101

Only T1 and T3 left gcell edges without a free track, where the route stage's global route stops. Every
other overflow lies on edges that still have free tracks, as the first pass's 13 did.

What the runs showed
--------------------

Without rows north of the lanes the column fills the core's height, and every net between the west and
east sides must pass a lane channel. With the held units east of the lanes (T1) those are the link
receiver's commands and configuration into the mapper and the accept loop into dispatch's accounting,
about 190 nets, and they all took the highest channel, next to which the units stood. Its 30 um carry
about 22 tracks a gcell edge on Metal3 and Metal5, and 38 were asked for along all of its 1.8 mm. Timing
itself was close: the worst path ran from the link receiver's ``fifo_count`` through the mapper's
``command_ready`` and back into ``u_mapper.hold_beam``, across the column twice in one cycle (-0.091 ns,
+0.282 ns after repair), and a picture of the placement showed the repeater rows in the channels filled.
Holding the units down the west strip instead (T3) only moved the jam: the 76 um strip held the link
receiver and the mapper side by side, and its top overflowed twelvefold, with the reset's recovery into
the mapper at -0.679 ns after repair. Without rows north, the crossing nets need more channel than the
specification's 30 um allows.

With 100 um of rows (T2) the mapper's box is 101 um high, of which the rows take 81 um, and the corner
where the link receiver's nets climb into it overflowed (1,312 and 1,000 tracks in its two 200 um bins).
The crossbar strip, at its own 146 um once the aspect ratio no longer widens it, was the second hot spot,
where the lane words turn into the pin channel of banks 4 to 7 (the bank 7 accumulate at -1.201 ns before
repair). A crossbar strip of 250 um (T4) cleared that spot but not the corner, and the core reset's tree
then ran 30 buffers round it into the link receiver and the mapper (-1.415 ns recovery after repair).

At 150 um (T5 to T7) the corner holds, and what is left is the crossbar spot: the worst paths before
repair are bank addresses and the drain's read words that the router detours round it, and the bank
pipes' address registers were placed north of the banks, up to 1.2 mm from the address pins of banks 0
to 3. T6, routed to the end, kept +0.096 ns on bank 3's address (``store_valid`` through an ``inv_1`` and
a ``nand2_1`` of 1.0 and 1.5 ns to ``A_ADDR[8]``). A crossbar strip of 200 um (T8, T11) removed the spot
(overflow 158 and 318 tracks, nearly all of it in the mapper's box) and brought global route to positive
slack before repair. At 125 um both spots came back with the 146 um strip (T9, 4,529 tracks), and with
the 200 um strip (T10) the mapper's corner alone returned (835 tracks, 302 of them in one 200 um bin of
its box) and its placed slack fell to -1.347 ns, which the clock tree's repair meets.

The mapper's placed slack moves by about 1 ns between runs of one outline (+0.04 to -1.05 ns on
``u_mapper.stage3_linear[19]`` at 150 um), and the figures before the route stage's repair by as much,
while those after it move by about 0.25 ns. The trials were therefore compared by their congestion and
by slack after repair, and the smaller steps (a crossbar strip between 146 and 200 um, rows between 125
and 150 um) were left untried.

Dispatch's head to the scheduler's lookup
-----------------------------------------

The path from ``u_dispatch.head_value`` to ``u_scheduler.lookup_behind`` is a 64-way multiplexer of the
table's ``entry_high`` by the head's slot, then the offset's subtraction. The first pass met it by
+0.033 ns placed, with the head registers at the table's north-west corner. Moving them to the middle of
the scheduler's 1,600 table registers after global placement did not help it:

.. list-table:: ``lookup_behind`` placed, func, slow corner (ns)
   :header-rows: 1

   * - outline
     - head registers where placement put them
     - moved to the table's middle
   * - 150 um north, 146 um crossbar
     - +0.09 (T5)
     - +0.06 (T6)
   * - 150 um north, 200 um crossbar
     - +0.62 (T11)
     - +0.24 (T8)

Its time is spread over the table. Even from the middle, the select took 1.6 ns of buffers to reach the
multiplexer's 64 leaves, and the multiplexer's ``nand4_1``, ``nor4_1`` and ``nand3_1`` stages drove 0.02
to 0.07 pF of wire across the table at slews of 0.5 to 1.0 ns (2.4 ns together). The move was dropped
again (0142459). A registered one-hot decode of the head's slot, loaded with the head, would take the
select's distribution out of the cycle; that is an RTL change and is only proposed here. On the chosen
layout the path has +0.62 ns placed.

Result
------

The smallest layout that meets the flow's timing at global route with margin at every stage, and whose
overflow stays on edges with free tracks, is T11, committed at 584105e with the port fix of d3233c2
(10.58 mm2, aspect 1.298, 0.71 mm2 under the first pass and 0.69 mm2 over release 1.3). T10 is 0.08 mm2
smaller and also routed, but its mapper missed placement by 1.347 ns and its overflow was 2.6 times
T11's, round the mapper. The routed figures are the flow's (``final.corners.rpt``), with no router DRC
violation in any of them:

.. list-table:: Routed to the end (``make THREADS=4 TOP=... finish-top``)
   :header-rows: 1

   * - layout
     - die (mm2)
     - setup, slow (ns)
     - hold, fast (ns)
     - worst setup path
   * - pass 1
     - 11.289
     - +0.457
     - +0.041
     - bank 7 accumulate
   * - T6
     - 10.421
     - +0.096
     - +0.020
     - bank 3 address (``A_ADDR[8]``)
   * - T8
     - 10.575
     - +0.405
     - +0.059
     - bank 4 read into ``read_word[9]``
   * - T10
     - 10.491
     - +0.438
     - +0.067
     - bank 4 read into ``read_word[7]``
   * - T11, chosen (584105e)
     - 10.575
     - +0.208
     - +0.054
     - bank 5 read into ``read_word[1]``
   * - chosen, port nets held (d3233c2)
     - 10.575
     - +0.180
     - +0.070
     - bank 5 read into ``read_word[1]``

The chosen layout's shift mode has +1.356 ns placed. Its routed worst path is a bank read, whose
figure varies by 0.2 ns between these runs.

Sign-off's timing and electrical checks ran on the chosen layout's hand-off views::

   signoff run signoff/rcmc_125.toml --only slack,electrical --out build/signoff/outline_timing -j 4

At 584105e the slack check passed (+0.301 ns setup, +0.099 ns hold) and the electrical check failed::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: pkt_rst_n

The clock tree stage's setup repair had taken the buffer off ``pkt_rst_n`` and left the packet reset
synchronizer's two flip-flops on the port. The first pass's layout kept its buffer, and T6 showed the
same fault already after detailed placement. The clock tree stage now holds every port net other than
the clocks and supplies from the repairs that follow (d3233c2). Run again from the clock tree (global
route +0.216 ns before and after repair, fast hold +0.101 ns, overflow 312 tracks), the port keeps its
buffer, and sign-off (``--out build/signoff/outline_timing_2``) gives::

   PASS  electrical   19 of 19 items passed, 152 s
   PASS  slack        48 of 48 items passed, 152 s
   figures: period_ns=8 setup_slack_ns=0.27529 hold_slack_ns=0.088921

against +0.644 and +0.105 ns for the first pass. The worst path is bank 5's read into
``read_word[1]``: the bank's clock reaches it 0.615 ns ahead of the read flip-flops after routing,
where the first pass kept bank 0 0.927 ns ahead. The clock tree stage sets the bank branch 0.9 ns ahead
of the registers' mean arrival (0.871 ns here on estimated wires), not of the read flip-flops', and bank
5's flip-flops sit behind their clock gate on a short branch (1.927 ns against the first pass's 2.069
ns), while the bank branch's first buffer drives its 2 mm from the west edge 0.21 ns slower than in the
first pass. Balancing the bank branch against each bank's own read flip-flops would recover that margin;
it was not tried here.

The specification's outline goal of 9,016,000 um2 is still missed. With the lane column setting the
height, no rows north and 24 um channels give 3,651 x 2,704 um (9.87 mm2) at the largest allowed aspect
ratio, and these runs show that the crossing nets need the rows north.

Not run
-------

No GDS, fill, DRC deck, whole sign-off, own checks or flat timing on the chosen layout, and of sign-off
only its slack and electrical checks. The power grid
of T1 and T3, with rows in the channels, left one Metal1 rail in the highest channel without a via up
over two strap pitches (fed only from its ends); its TopMetal2 straps were all 10 um wide. No seed was
varied, so the spread above is between outlines and settings, not between seeds of one outline. A
crossbar strip between 146 and 200 um, rows between 125 and 150 um and a denser box for the scheduler's
table were not tried.
