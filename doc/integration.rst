Integration notes
=================

These notes are for the chip's integration team. The block is ``rcmc``, a rectangle of about
3.6 x 2.7 mm on IHP SG13G2 with four copies of the hardened lane ``rcmc_lane`` inside. Ports,
formats and reset behaviour are in the interface document, and the numbers below are what the chip
around the block must respect. They describe release 1.3. Unless a section names another source,
the figures come from the final DEFs and the hand-off views of the release 1.3 build, whose
sign-off is recorded as make signoff 5 (runs/make_signoff_5.rst). Release 1.3 is release 1.2 with
one functional change made in metal alone, so the sections below that describe release 1.2 hold for
release 1.3 unless the next section says otherwise. Release 1.3 is built from its commit, a421095.

The block's 125 MHz grade is handed over as Release 2.0, beside release 1.3 as the 104 MHz
product. The next section describes it where it differs from release 1.3; every section after it
describes release 1.3 and holds for the grade only where the next section says so.

Release 2.0, the 125 MHz grade
------------------------------

The grade has release 1.3's ports, formats, stacking rules and reset rules, with ``clk`` at 8.0 ns
on a new layout (specification, Speed grade 125 MHz). Its figures come from the final DEFs and the
hand-off views of the closure build at commit 47a9781 (runs/speed_125_closure_1.rst), which are
signed off with the approved library at every corner.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - Release 2.0
   * - ``clk`` in ``func``
     - 9.6 ns
     - 8.0 ns
   * - beam link, far side and inside
     - 3.8 ns outside, 5.8 ns inside
     - 3.8 ns outside, 4.2 ns inside
   * - scan ports in ``func``
     - 2.4 ns outside
     - 2.0 ns outside
   * - stack link
     - 7.2 ns of the 16 ns ``pkt_clk`` period outside
     - unchanged
   * - lane port budget at the top
     - 60% of the period, 5.76 ns
     - 60% of the period, 4.8 ns, which leaves the lane 3.2 ns
   * - ``rcmc`` outline
     - 3,651.36 x 2,706.48 um
     - 3,705.60 x 2,853.90 um, core 3,665.28 x 2,808.54 um
   * - ``rcmc_lane`` outline
     - 1,788.00 x 646.38 um
     - unchanged
   * - keep-out
     - x = 2,920.80 to 3,651.36 um, y = 2,162.16 to 2,706.48 um
     - x = 2,964.48 to 3,705.60 um, y = 2,283.12 to 2,853.90 um
   * - lanes' reset
     - released with the core's
     - released one ``clk`` cycle after the core's
   * - power, sign-off's workload at 125 C
     - see release 1.3's records
     - 201.7 mW at the top, each lane counted with its own 35.0 mW
   * - static IR drop
     - within 1.25% a level
     - top 0.163%, lane 0.090%
   * - spare clusters
     - 48 at the top, 16 in each lane
     - 64 at the top, 16 in each lane

Pins stay on the same edges and layer as in release 1.3, with new positions along them. The
tables are the output of ``scripts/pin_table.py`` on the final DEF of each level of the closure
build (positions in um from the south-west corner, along the pin's edge).

Top level:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - side
     - layer
     - span along the edge (um)
   * - ``beam_data``
     - input
     - 128
     - west
     - Metal3
     - 1160.9 to 2639.3
   * - ``beam_error``
     - output
     - 1
     - west
     - Metal3
     - 1601.9 to 1601.9
   * - ``beam_ready``
     - output
     - 1
     - west
     - Metal3
     - 1610.3 to 1610.3
   * - ``beam_sop``
     - input
     - 1
     - west
     - Metal3
     - 1349.9 to 1349.9
   * - ``beam_valid``
     - input
     - 1
     - west
     - Metal3
     - 1597.7 to 1597.7
   * - ``clk``
     - input
     - 1
     - west
     - Metal3
     - 2105.9 to 2105.9
   * - ``pkt_clk``
     - input
     - 1
     - east
     - Metal3
     - 1950.5 to 1950.5
   * - ``pkt_rst_n``
     - input
     - 1
     - east
     - Metal3
     - 1866.5 to 1866.5
   * - ``rst_n``
     - input
     - 1
     - west
     - Metal3
     - 2307.5 to 2307.5
   * - ``scan_en``
     - input
     - 1
     - west
     - Metal3
     - 1316.3 to 1316.3
   * - ``scan_in``
     - input
     - 17
     - west
     - Metal3
     - 26.9 to 2483.9
   * - ``scan_out``
     - output
     - 17
     - east
     - Metal3
     - 98.3 to 2261.3
   * - ``stack_data``
     - output
     - 64
     - east
     - Metal3
     - 1757.3 to 2038.7
   * - ``stack_ready``
     - input
     - 1
     - east
     - Metal3
     - 2042.9 to 2042.9
   * - ``stack_sop``
     - output
     - 1
     - east
     - Metal3
     - 2047.1 to 2047.1
   * - ``stack_valid``
     - output
     - 1
     - east
     - Metal3
     - 2051.3 to 2051.3
   * - ``test_mode``
     - input
     - 1
     - west
     - Metal3
     - 1706.9 to 1706.9
   * - ``VDD``
     - supply
     - 87 shapes
     - all
     - TopMetal2
     - straps
   * - ``VSS``
     - supply
     - 90 shapes
     - all
     - TopMetal2
     - straps

Lane:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - side
     - layer
     - span along the edge (um)
   * - ``buffer_release``
     - output
     - 1
     - east
     - Metal3
     - 190.7 to 190.7
   * - ``clk``
     - input
     - 1
     - west
     - Metal3
     - 320.9 to 320.9
   * - ``drop_valid``
     - input
     - 1
     - east
     - Metal3
     - 194.9 to 194.9
   * - ``out_data``
     - output
     - 64
     - east
     - Metal3
     - 89.9 to 451.1
   * - ``out_valid``
     - output
     - 1
     - east
     - Metal3
     - 85.7 to 85.7
   * - ``rst_n``
     - input
     - 1
     - west
     - Metal3
     - 325.1 to 325.1
   * - ``sample_data``
     - input
     - 32
     - west
     - Metal3
     - 182.3 to 316.7
   * - ``sample_valid``
     - input
     - 1
     - west
     - Metal3
     - 295.7 to 295.7
   * - ``scan_en``
     - input
     - 1
     - west
     - Metal3
     - 329.3 to 329.3
   * - ``scan_in``
     - input
     - 4
     - west
     - Metal3
     - 438.5 to 451.1
   * - ``scan_out``
     - output
     - 4
     - east
     - Metal3
     - 77.3 to 455.3
   * - ``start_delay``
     - input
     - 16
     - east
     - Metal3
     - 249.5 to 379.7
   * - ``start_valid``
     - input
     - 1
     - east
     - Metal3
     - 383.9 to 383.9
   * - ``test_mode``
     - input
     - 1
     - west
     - Metal3
     - 434.3 to 434.3
   * - ``VDD``
     - supply
     - 87 shapes
     - all
     - TopMetal1
     - straps
   * - ``VSS``
     - supply
     - 87 shapes
     - all
     - TopMetal1
     - straps

The top's TopMetal2 straps keep release 1.3's width, offsets and pitch: 30 ``VSS`` straps centred
from y = 46.62 um to 2,823.66 um and 29 ``VDD`` straps from y = 94.50 um to 2,775.78 um. The lane's
supply straps are as in release 1.3. The lanes stand at y = 23.10 + k x 670.32 um, so the straps
are centred 23.52 um above every lane's origin, while the lane still fills TopMetal2 outside bands
centred 22.26 um above it. Its fill then stands as close as 1.74 um to the straps, against the kit's 3.0 um
(TM2Fil.c), and the chip must delete that fill before it takes the GDS (release notes, Fault in
Release 2.0). Static IR drop is 0.163% at the top and 0.090% in the lane
(0.253% together), with every TopMetal2 strap fed along its length as in release 1.3's model.

The keep-out is the rectangle in the table, a fifth of the die's width and height rounded outward
to the site and row grid. The block has no cells there and no wires below TopMetal2, and it is
filled on every layer as in release 1.3, so the chip must remove the fill in that rectangle on every
layer below TopMetal2 before it places the monitor (Fill).

The hand-off holds each level's spare map (``rcmc_spares.csv``, ``rcmc_lane_spares.csv``). The top
has 64 clusters with 832 spare cells and 256 tie cells, the lane 16 clusters with 208 spare cells;
each cluster has release 1.3's mix. No flip-flop stands farther than 307.3 um from a cluster at the
top and 182.3 um in the lane.

Clock insertion, minimum and maximum clock tree paths of the hand-off Liberty at the table's first
input slew (rising edge):

.. list-table::
   :header-rows: 1

   * - clock pin
     - slow, min to max (ns)
     - typical (ns)
     - fast (ns)
   * - ``rcmc`` ``clk``
     - 1.214 to 2.393
     - 0.776 to 1.575
     - 0.535 to 1.105
   * - ``rcmc`` ``pkt_clk``
     - 0.710 to 0.792
     - 0.450 to 0.526
     - 0.306 to 0.373
   * - ``rcmc_lane`` ``clk``
     - 0.230 to 1.238
     - 0.153 to 0.827
     - 0.111 to 0.584

The lanes' clock pins are driven early by the lane's own insertion delay: at the slow corner they
are reached 1.195 to 1.202 ns before the mean arrival at the top's registers, and the lanes'
registers then run 8 to 18 ps after the top's (3 to 6 ps at the fast corner, flat timing of both
levels). The banks' clock pins run 0.873 ns ahead of the top's registers at the slow corner and
0.27 ns at the fast corner.

Each lane leaves reset one ``clk`` cycle after the core, from a register beside the lane's reset
pin, and dispatch gives a lane nothing in the first cycles after the core's reset ends. In test mode
the lanes' resets follow ``rst_n`` as the core's do. The chip's reset rules (Resets) are unchanged.

The mended grade
~~~~~~~~~~~~~~~~

The grade with the core-reset announcement mend and the FIFO credit mend (release notes,
runs/announce_reset_1.rst, runs/fifo_credits_1.rst) has Release 2.0's outline, keep-out, straps,
lane and lane port budget. Its top was laid out again from the mended RTL and constraints, which
moved the top's pins along their edges, so a chip built on Release 2.0 must route to the new
positions and balance its clock tree again against the new insertion delays. The figures below are
those of the layout whose lane clock branch is balanced by flat timing (runs/lane_clock_1.rst). Its stack link behaves
as the interface now states: after a core reset that ends while the packetizer is out of reset, the
empty cut stack comes from the core once ``rst_n`` has risen, and a packetizer reset makes the core
send it again. In ``func``, the period of ``pkt_clk`` must be at least 1.5 times that of ``clk``
and at most three times as long.

The lane fills TopMetal2 outside bands 16 um high centred 23.52 um above its origin and every
47.88 um, where the top's 10 um straps cross it with the kit's 3 um of fill space round them. A
chip that places this lane on its own must keep its TopMetal2 over the lane within 5 um of those
centres. In the mended grade's GDS no TopMetal2 fill stands closer than 3.0 um to TopMetal2, and
the kit's main and extra decks pass on windows across every lane's west and east edges
(runs/tm2_fill_1.rst).

.. list-table::
   :header-rows: 1

   * - item
     - Release 2.0
     - mended grade
   * - ``rcmc`` ``clk`` insertion delay, slow, typical and fast (ns)
     - 1.214 to 2.393, 0.776 to 1.575, 0.535 to 1.105
     - 1.134 to 2.306, 0.757 to 1.575, 0.514 to 1.156
   * - ``rcmc`` ``pkt_clk`` insertion delay, slow, typical and fast (ns)
     - 0.710 to 0.792, 0.450 to 0.526, 0.306 to 0.373
     - 0.664 to 0.733, 0.433 to 0.480, 0.299 to 0.340
   * - lanes' clock pins ahead of the top's registers, slow and fast
     - 1.195 to 1.202 ns, not stated
     - 1.203 to 1.225 ns, 0.588 to 0.603 ns
   * - lanes' registers against the top's (flat timing), slow and fast
     - 8 to 18 ps late, 3 to 6 ps late
     - 19 ps early to 19 ps late, 22 to 41 ps early
   * - banks' clock pins ahead of the top's registers, slow and fast
     - 0.873 ns, 0.27 ns
     - 0.953 to 0.961 ns, 0.343 to 0.348 ns
   * - static IR drop, top and both levels
     - 0.163%, 0.253%
     - 0.229%, 0.319%
   * - power, sign-off's workload at 125 C
     - 201.7 mW
     - 201.2 mW
   * - farthest flip-flop from a spare cluster, top
     - 307.3 um
     - 310.4 um

The insertion delays are the minimum and maximum clock tree paths of the hand-off Liberty at the
table's first input slew (rising edge), and the clock pins' leads come from the finish stage's
report (``final.sram_clock.rpt``). The top's pins below are the output of ``scripts/pin_table.py``
on the mended grade's final DEF (positions in um from the south-west corner, along the pin's edge).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - side
     - layer
     - span along the edge (um)
   * - ``beam_data``
     - input
     - 128
     - west
     - Metal3
     - 1093.7 to 2341.1
   * - ``beam_error``
     - output
     - 1
     - west
     - Metal3
     - 2286.5 to 2286.5
   * - ``beam_ready``
     - output
     - 1
     - west
     - Metal3
     - 1879.1 to 1879.1
   * - ``beam_sop``
     - input
     - 1
     - west
     - Metal3
     - 1257.5 to 1257.5
   * - ``beam_valid``
     - input
     - 1
     - west
     - Metal3
     - 1887.5 to 1887.5
   * - ``clk``
     - input
     - 1
     - west
     - Metal3
     - 2105.9 to 2105.9
   * - ``pkt_clk``
     - input
     - 1
     - east
     - Metal3
     - 1975.7 to 1975.7
   * - ``pkt_rst_n``
     - input
     - 1
     - east
     - Metal3
     - 1895.9 to 1895.9
   * - ``rst_n``
     - input
     - 1
     - west
     - Metal3
     - 1118.9 to 1118.9
   * - ``scan_en``
     - input
     - 1
     - west
     - Metal3
     - 1089.5 to 1089.5
   * - ``scan_in``
     - input
     - 17
     - west
     - Metal3
     - 26.9 to 2483.9
   * - ``scan_out``
     - output
     - 17
     - east
     - Metal3
     - 98.3 to 2261.3
   * - ``stack_data``
     - output
     - 64
     - east
     - Metal3
     - 1778.3 to 2059.7
   * - ``stack_ready``
     - input
     - 1
     - east
     - Metal3
     - 1774.1 to 1774.1
   * - ``stack_sop``
     - output
     - 1
     - east
     - Metal3
     - 1769.9 to 1769.9
   * - ``stack_valid``
     - output
     - 1
     - east
     - Metal3
     - 1904.3 to 1904.3
   * - ``test_mode``
     - input
     - 1
     - west
     - Metal3
     - 1572.5 to 1572.5
   * - ``VDD``
     - supply
     - 87 shapes
     - all
     - TopMetal2
     - straps
   * - ``VSS``
     - supply
     - 90 shapes
     - all
     - TopMetal2
     - straps

Changes since release 1.2
-------------------------

Release 1.3 keeps every base layer of release 1.2 at both levels: the same cells in the same places,
the same front-end fill, the same outlines, pins, pin order and clock trees. A chip that placed
release 1.2 keeps its placement and its front-end masks, and takes new metal and via masks.

At the ports the block now checks the reserved bits 11:6 of every beam header, header 3 included.
A group with a one there sets ``beam_error`` and is otherwise handled as before, so the stacks on
the stack link are the same as release 1.2's for the same input (interface, Errors). A source that
sets those bits on purpose must clear them for release 1.3.

The change is wired into 29 spare cells of the top's west strip, clusters 11, 18, 29 and 36
(specification, Release 1.3 change). The top's spare map in the hand-off marks them ``taken`` in its
``state`` column, and the lane's spares are all free.

.. list-table::
   :header-rows: 1

   * - cluster
     - taken
     - left
   * - 11
     - 8
     - 5
   * - 18
     - 5
     - 8
   * - 29
     - 8
     - 5
   * - 36
     - 8
     - 5
   * - the other 44 clusters
     - 0
     - 13 each

At release 1.3's commit, ``make base-layers`` compares the release 1.3 GDS of each level with release 1.2's GDS, drawn again
from release 1.2's final DEFs, and fails on any difference on the layers outside the metals and
vias: Activ and its fill, GatPoly and its fill, Cont, pSD, NWell, DigiBnd, SRAM, TEXT, Recog.diode
and prBoundary. Both levels pass. The same run lists the metal and via layers that differ:

.. list-table::
   :header-rows: 1

   * - level
     - layers that differ from release 1.2
     - layers that are the same
   * - ``rcmc_lane``
     - the fill of Metal1 to TopMetal1, redrawn to keep clear of nets with little slack
       (specification, Fill)
     - every drawn metal and via, TopMetal2's fill
   * - ``rcmc``
     - the wiring of Metal2 to TopMetal1 and of Via1 to TopVia1, where the change's nets run, and
       the fill of Metal1 to TopMetal2
     - Metal1's and TopMetal2's drawn shapes, TopVia2, and every pin and text

The timing views change a little. The top's slow setup slack is 0.87 ns in sign-off, against
0.97 ns in release 1.2, and hold and the port budgets are unchanged (Clocks and timing).

Changes since release 1.1
-------------------------

Release 1.2 keeps both outlines, the lane's pins, straps and keep-outs, and the top's pin edges,
layers and spacing. A chip that placed release 1.1 needs the top's new pin positions and
TopMetal2 straps, and must balance its clock tree again against the insertion delays under Clocks
and timing.

- Both levels carry spare cells, whose maps are handed over (Spare cells).
- Both GDS files carry fill, and the monitor keep-out is filled too (Fill).
- The top's TopMetal2 straps have a pitch of 95.76 um in place of 100 um, 28 of each net
  (Supplies and IR drop).
- Every pin of the lane stays where it was. Of the top's ports, the ones below moved along their
  edges, since each pin follows its register after placement. The spans come from
  ``scripts/pin_table.py`` on the final DEF of each release, in um from the south-west corner.

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - release 1.1
     - release 1.2
   * - ``beam_data``
     - west
     - 955.1 to 2265.5
     - 946.7 to 2273.9
   * - ``beam_error``
     - west
     - 2084.9
     - 2105.9
   * - ``beam_ready``
     - west
     - 2105.9
     - 2110.1
   * - ``beam_sop``
     - west
     - 1950.5
     - 2068.1
   * - ``clk``
     - west
     - 1921.1
     - 1916.9
   * - ``pkt_clk``
     - east
     - 1929.5
     - 1946.3
   * - ``pkt_rst_n``
     - east
     - 1904.3
     - 1908.5
   * - ``rst_n``
     - west
     - 2089.1
     - 2168.9
   * - ``stack_data``
     - east
     - 1732.1 to 2009.3
     - 1740.5 to 2017.7
   * - ``stack_ready``
     - east
     - 2013.5
     - 2021.9
   * - ``stack_sop``
     - east
     - 1727.9
     - 1736.3
   * - ``stack_valid``
     - east
     - 2017.7
     - 2026.1
   * - ``test_mode``
     - west
     - 1643.9
     - 1639.7

Changes since release 1.0
-------------------------

Release 1.1 repacks the top and gives the lane a wider and lower outline. The RTL, the ports, their
edges and layers, the top's pin counts (153 west and 86 east) and the 4.2 um minimum pin spacing are
unchanged. A chip that placed release 1.0 needs the new outline, pin positions and keep-out, and
must balance its clock tree again against the new insertion delays. Both releases have their
origin at the south-west corner and the same core offsets (20.16 um on the west and east sides,
22.68 um on the south and north sides), so the east edge moves 42.72 um out and the north edge
181.44 um in.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - ``rcmc`` outline (um)
     - 3,608.64 x 2,887.92 (10.42 mm2)
     - 3,651.36 x 2,706.48 (9.88 mm2)
   * - ``rcmc`` core (um)
     - 3,568.32 x 2,842.56
     - 3,611.04 x 2,661.12
   * - ``rcmc_lane`` outline (um)
     - 1,676.16 x 687.96
     - 1,788.00 x 646.38
   * - ``rcmc_lane`` core (um)
     - 1,635.84 x 642.60
     - 1,747.68 x 601.02
   * - keep-out, south-west corner and size (um)
     - (2,886.72, 2,309.58), 721.92 x 578.34
     - (2,920.80, 2,162.16), 730.56 x 544.32
   * - ``rcmc`` TopMetal2 straps, centre lines (y, um)
     - 28 ``VDD`` from 97.68 to 2,797.68, 29 ``VSS`` from 47.68 to 2,847.68
     - 26 ``VDD`` from 97.68 to 2,597.68, 27 ``VSS`` from 47.68 to 2,647.68
   * - ``rcmc_lane`` TopMetal1 straps, centre lines (x, um)
     - 27 ``VDD`` from 65.16 to 1,625.16, 28 ``VSS`` from 35.16 to 1,655.16
     - 29 ``VDD`` from 65.16 to 1,745.16, 29 ``VSS`` from 35.16 to 1,715.16
   * - ``rcmc`` ``clk`` insertion delay, slow, typical and fast (ns)
     - 1.337 to 2.592, 0.918 to 1.708, 0.632 to 1.191
     - 1.091 to 2.292, 0.726 to 1.521, 0.512 to 1.076
   * - ``rcmc`` ``pkt_clk`` insertion delay (ns)
     - 0.757 to 0.856, 0.480 to 0.560, 0.325 to 0.390
     - 0.746 to 0.845, 0.483 to 0.533, 0.333 to 0.365
   * - ``rcmc_lane`` ``clk`` insertion delay (ns)
     - 0.230 to 1.300, 0.154 to 0.870, 0.112 to 0.621
     - 0.226 to 1.192, 0.150 to 0.795, 0.109 to 0.565

The straps keep their width and pitch and their distance from the south edge (top) or west edge
(lane), so only their number changes with the outline. The insertion delays are read from each
release's hand-off Liberty (make signoff 2 and make signoff 3) as described under Clocks and
timing.

Every port of the top moved along its edge. The spans below come from ``scripts/pin_table.py`` on
the final DEF of each release, in um from the south-west corner. A single figure is a one-bit port.

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - release 1.0
     - release 1.1
   * - ``beam_data``
     - west
     - 963.5 to 2269.7
     - 955.1 to 2265.5
   * - ``beam_error``
     - west
     - 2030.3
     - 2084.9
   * - ``beam_ready``
     - west
     - 2114.3
     - 2105.9
   * - ``beam_sop``
     - west
     - 1984.1
     - 1950.5
   * - ``beam_valid``
     - west
     - 2101.7
     - 2093.3
   * - ``clk``
     - west
     - 1942.1
     - 1921.1
   * - ``rst_n``
     - west
     - 2126.9
     - 2089.1
   * - ``scan_en``
     - west
     - 1223.9
     - 1152.5
   * - ``scan_in``
     - west
     - 26.9 to 2601.5
     - 26.9 to 2462.9
   * - ``test_mode``
     - west
     - 1711.1
     - 1643.9
   * - ``pkt_clk``
     - east
     - 1984.1
     - 1929.5
   * - ``pkt_rst_n``
     - east
     - 1971.5
     - 1904.3
   * - ``scan_out``
     - east
     - 207.5 to 2286.5
     - 169.7 to 2139.5
   * - ``stack_data``
     - east
     - 1782.5 to 2059.7
     - 1732.1 to 2009.3
   * - ``stack_ready``
     - east
     - 2063.9
     - 2013.5
   * - ``stack_sop``
     - east
     - 1778.3
     - 1727.9
   * - ``stack_valid``
     - east
     - 2068.1
     - 2017.7

On the lane, the east outputs moved. The west pins keep their positions, except that 10 bits of
``sample_data`` and 11 of ``start_delay`` change places within the same spans.

.. list-table::
   :header-rows: 1

   * - lane port
     - edge
     - release 1.0
     - release 1.1
   * - ``buffer_release``
     - east
     - 207.5
     - 211.7
   * - ``out_data``
     - east
     - 194.9 to 505.7
     - 157.1 to 438.5
   * - ``out_valid``
     - east
     - 371.3
     - 295.7
   * - ``scan_out``
     - east
     - 182.3 to 472.1
     - 144.5 to 442.7

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - core (um)
     - signal layers
     - supply pins
   * - ``rcmc``
     - 3,651.36 x 2,706.48
     - 3,611.04 x 2,661.12
     - Metal2 to TopMetal1
     - ``VDD``, ``VSS`` straps on TopMetal2
   * - ``rcmc_lane``
     - 1,788.00 x 646.38
     - 1,747.68 x 601.02
     - Metal2 to Metal5
     - ``VDD``, ``VSS`` straps on TopMetal1

The beam link, ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan inputs enter on the west
edge. The stack link, ``pkt_clk``, ``pkt_rst_n`` and the scan outputs are on the east edge, below
the keep-out. Every signal pin is on Metal3, and neighbouring pins are 4.2 um apart or more. The
tables below are the output of ``scripts/pin_table.py`` on the final DEF of each level of the
release 1.1 build (positions in um from the south-west corner, along the pin's edge). The block is
placed R0 or MX, since its supply straps must meet the chip's.

Top level:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - side
     - layer
     - span along the edge (um)
   * - ``beam_data``
     - input
     - 128
     - west
     - Metal3
     - 955.1 to 2265.5
   * - ``beam_error``
     - output
     - 1
     - west
     - Metal3
     - 2084.9 to 2084.9
   * - ``beam_ready``
     - output
     - 1
     - west
     - Metal3
     - 2105.9 to 2105.9
   * - ``beam_sop``
     - input
     - 1
     - west
     - Metal3
     - 1950.5 to 1950.5
   * - ``beam_valid``
     - input
     - 1
     - west
     - Metal3
     - 2093.3 to 2093.3
   * - ``clk``
     - input
     - 1
     - west
     - Metal3
     - 1921.1 to 1921.1
   * - ``pkt_clk``
     - input
     - 1
     - east
     - Metal3
     - 1929.5 to 1929.5
   * - ``pkt_rst_n``
     - input
     - 1
     - east
     - Metal3
     - 1904.3 to 1904.3
   * - ``rst_n``
     - input
     - 1
     - west
     - Metal3
     - 2089.1 to 2089.1
   * - ``scan_en``
     - input
     - 1
     - west
     - Metal3
     - 1152.5 to 1152.5
   * - ``scan_in``
     - input
     - 17
     - west
     - Metal3
     - 26.9 to 2462.9
   * - ``scan_out``
     - output
     - 17
     - east
     - Metal3
     - 169.7 to 2139.5
   * - ``stack_data``
     - output
     - 64
     - east
     - Metal3
     - 1732.1 to 2009.3
   * - ``stack_ready``
     - input
     - 1
     - east
     - Metal3
     - 2013.5 to 2013.5
   * - ``stack_sop``
     - output
     - 1
     - east
     - Metal3
     - 1727.9 to 1727.9
   * - ``stack_valid``
     - output
     - 1
     - east
     - Metal3
     - 2017.7 to 2017.7
   * - ``test_mode``
     - input
     - 1
     - west
     - Metal3
     - 1643.9 to 1643.9
   * - ``VDD``
     - supply
     - 78 shapes
     - all
     - TopMetal2
     - straps
   * - ``VSS``
     - supply
     - 81 shapes
     - all
     - TopMetal2
     - straps

The lane's pins, for a chip that uses the lane on its own:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - side
     - layer
     - span along the edge (um)
   * - ``buffer_release``
     - output
     - 1
     - east
     - Metal3
     - 211.7 to 211.7
   * - ``clk``
     - input
     - 1
     - west
     - Metal3
     - 404.9 to 404.9
   * - ``drop_valid``
     - input
     - 1
     - west
     - Metal3
     - 211.7 to 211.7
   * - ``out_data``
     - output
     - 64
     - east
     - Metal3
     - 157.1 to 438.5
   * - ``out_valid``
     - output
     - 1
     - east
     - Metal3
     - 295.7 to 295.7
   * - ``rst_n``
     - input
     - 1
     - west
     - Metal3
     - 400.7 to 400.7
   * - ``sample_data``
     - input
     - 32
     - west
     - Metal3
     - 182.3 to 316.7
   * - ``sample_valid``
     - input
     - 1
     - west
     - Metal3
     - 320.9 to 320.9
   * - ``scan_en``
     - input
     - 1
     - west
     - Metal3
     - 396.5 to 396.5
   * - ``scan_in``
     - input
     - 4
     - west
     - Metal3
     - 409.1 to 425.9
   * - ``scan_out``
     - output
     - 4
     - east
     - Metal3
     - 144.5 to 442.7
   * - ``start_delay``
     - input
     - 16
     - west
     - Metal3
     - 325.1 to 388.1
   * - ``start_valid``
     - input
     - 1
     - west
     - Metal3
     - 392.3 to 392.3
   * - ``test_mode``
     - input
     - 1
     - west
     - Metal3
     - 421.7 to 421.7
   * - ``VDD``
     - supply
     - 87 shapes
     - all
     - TopMetal1
     - straps
   * - ``VSS``
     - supply
     - 87 shapes
     - all
     - TopMetal1
     - straps

A supply's shape count is three times its number of straps, because the DEF and the LEF give every
strap as the whole strap and a 2 um piece at each end.

Supplies and IR drop
--------------------

The top's supply pins are its TopMetal2 straps, 10 um wide, running east to west across the whole
die. ``VSS`` straps are centred at y = 46.62 um and every 95.76 um above it, and ``VDD`` straps at
y = 94.50 um and every 95.76 um above it, so the two nets alternate with 37.88 um of space between
neighbours. Release 1.2 has 28 ``VSS`` straps (up to y = 2,632.14 um) and 28 ``VDD`` straps (up to
y = 2,680.02 um). Below them the top has TopMetal1 straps, 4 um wide and running north to south
(24 of each net), Metal5 straps over the banks, and the lanes' own TopMetal1 straps, which the
TopMetal2 straps join. TopMetal2 lines keep 5 um apart where one is wider than 5 um over more than
50 um, and the chip's own TopMetal2 must keep that spacing to the block's straps.

The lane's supply pins are TopMetal1 straps, 2.2 um wide and running north to south over its whole
height. ``VSS`` straps are centred at x = 35.16 um and every 60 um after it, and ``VDD`` straps at
x = 65.16 um and every 60 um after it. The release 1.1 lane has 29 of each.

The static IR-drop limit of 2.5% a rail is shared: 1.25% inside the lane and 1.25% in the top, so
the chip's grid must deliver the supply to the block's TopMetal2 straps within its own budget. The
sign-off model feeds every TopMetal2 strap along its whole length. On the release 1.0 layout the
third design review found 0.159% at the top with that model, 0.294% with the straps fed only at the
west and east die edges and 0.438% with the west edge alone (design review, R3-10). The edge-fed
cases were not measured again on the release 1.1 layout. The chip must therefore connect each strap
at both ends at least, and preferably along its length.

Keep-out
--------

The chip's process and temperature monitor takes the block's north-east corner, from x = 2,920.80
to 3,651.36 um and y = 2,162.16 to 2,706.48 um (730.56 x 544.32 um, a fifth of the die's width and
of its height, rounded outward to the site and row grid). These are the corners of the final DEF's
routing and placement blockages. The block has no cells there and no wires below TopMetal2. Its
TopMetal2 straps cross the corner (five of each net in release 1.1). The LEF abstract blocks every
layer below TopMetal2 there, as elsewhere over the block, and ``make check-floorplan-top`` checks the
final DEF for cells and wires in the corner. On the release 1.1 top it found none.

Fill
----

Both hand-off GDS files carry fill for the kit's density rules, drawn by ``scripts/fill.py`` as
plain rectangles on the filler datatype 22 of Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2, in the level's own top cell (specification, Fill). The fill is not in the DEF, the
netlists or the SPEF. Each lane carries its own fill inside its outline. The top's fill stays out
of the four lane outlines on every layer, and out of the eight bank outlines on the front end and
Metal1 to Metal4, and keeps the kit's fill distances from the top's own shapes and from those
outlines. Over the banks the top fills Metal5, TopMetal1 and TopMetal2, as it routes its Metal5
straps there. The top's fill keeps 1 um from the top's own wires on Metal2 and Metal3 and 2 um on Metal4 to
TopMetal1. No fill reaches closer to the die edge than the same
distances (0.42 um on Metal1 to Metal5, 1.5 um for Activ and GatPoly, 3 um on the top metals), so
the chip's own shapes beside the block need only the kit's normal spacing to the edge.

The lane fills TopMetal2 outside the bands where the top's straps cross it (10 um straps centred
22.26 um above the lane's origin and every 47.88 um, with 3 um around them), and over its SRAMs on
the layers that their layout does not draw. A chip that places the lane on its own must keep its
TopMetal2 inside those bands.

The monitor keep-out is filled on every layer, because the density windows at that corner cannot
reach their minimum with it empty. The chip must remove the block's fill in the rectangle of the
keep-out (x = 2,920.80 to 3,651.36 um, y = 2,162.16 to 2,706.48 um) on every layer below
TopMetal2 before it places the monitor there, and the monitor's own layout and fill must then
bring that corner's density. The fill there is only datatype 22 shapes in the top cell, so a
boolean NOT of the rectangle on those layers takes it out.

Spare cells
-----------

Both levels carry clusters of spare cells for a fix in metal alone: 16 in each lane and 48 at the
top, in the top's west and crossbar strips, its rows above the banks and its other free rows
(specification, Spare cells). Each cluster holds two ``sg13g2_dfrbp_1``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, an ``sg13g2_a21oi_1``, an ``sg13g2_o21ai_1``, an ``sg13g2_a22oi_1``, an
``sg13g2_inv_1``, an ``sg13g2_mux2_1``, an ``sg13g2_xor2_1`` and an ``sg13g2_buf_2``, with every
input tied low through four ``sg13g2_tielo`` of its own and every output open. A flip-flop's clock
and reset are tied low too. The hand-off holds each level's map, ``rcmc_lane_spares.csv`` and
``rcmc_spares.csv`` (instance, cell, cluster and place in um from the level's origin), which
``make spare-maps`` writes from the final DEF. A spare is named ``spare_CLUSTER_CELL_INDEX`` and its
tie cells ``spare_CLUSTER_tie_INDEX``. No flip-flop stands farther than 194 um from a cluster in the
lane and 248 um at the top. The spares are in no scan chain and on no timing path.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - notes
   * - ``clk``
     - 9.6 ns (``func``), 40 ns (``shift``)
     - core, beam link
   * - ``pkt_clk``
     - 16 ns (``func``), 40 ns (``shift``)
     - packetizer, stack link, asynchronous to ``clk``

The block's own trees are built and balanced inside it. The chip delivers each clock to the block's
pin with its own skew budget, and its tree is balanced against the insertion delays below, which
the top's Liberty gives as its clock tree paths. In the release 1.2 views the shortest ``clk``
paths enter the lanes, whose own shortest path is their SRAMs' early branch. The banks' branches
also run early, about 0.9 ns ahead of the registers by design (specification, Clocks). In the
release 1.2 layout the finish stage puts the banks' clock pins 0.991 to 1.018 ns ahead of the mean
register arrival at the slow corner and 0.401 to 0.431 ns ahead at the fast corner.

The lanes' registers are between 3 ps early and 2 ps late against the top's at the slow corner and
25 to 28 ps early at the fast corner, from flat timing of both levels on the release 1.2 layouts
(``make flat-timing`` in make signoff 4). The route stage of release 1.2 and 1.3 balanced the lanes'
branch on an estimate of each lane's register arrival, which added the lane view's insertion delay
to the arrival at the lane's clock pin on the router's extraction and then corrected it by a fixed
gap that flat timing had shown against that estimate (32 ps earlier at slow and 5 ps earlier at
fast). The 125 MHz grade's route stage times the routed branch flat instead (specification, Clocks). On this layout the estimate
put the lanes 12 to 15 ps early at slow and 32 to 35 ps early at fast. Release 1.1 had the lanes
1 ps early to 9 ps late at slow and 15 to 19 ps early at fast (make signoff 3).

.. list-table::
   :header-rows: 1

   * - clock pin
     - slow, min to max (ns)
     - typical (ns)
     - fast (ns)
   * - ``rcmc`` ``clk``
     - 1.108 to 2.324
     - 0.753 to 1.526
     - 0.504 to 1.073
   * - ``rcmc`` ``pkt_clk``
     - 0.761 to 0.842
     - 0.489 to 0.535
     - 0.336 to 0.365
   * - ``rcmc_lane`` ``clk``
     - 0.223 to 1.251
     - 0.150 to 0.848
     - 0.109 to 0.609

The figures are the minimum and maximum clock tree paths (rising edge) of the hand-off Liberty of
the release 1.2 build, at the table's first input slew. The lane's shortest path is the SRAMs' early branch.

Every beam and stack link port is registered next to its pin, except ``stack_ready``, which drives
the load enable of the stack link's output registers. The block's budgets assume that the far side
of the beam link takes 3.8 ns of the core period and the far side of the stack link 7.2 ns of the
packetizer period, in both directions, counted from the mean clock arrival at the block's port
registers. In functional mode the scan ports get 2.4 ns outside, and in scan shift every port gets a
quarter of the 40 ns period. The block's timing assumes a ``sg13g2_buf_4`` driving each input and
20 fF on each output. The resets have no budget, since they assert asynchronously and are released
through the block's synchronizers.

Resets
------

``rst_n`` and ``pkt_rst_n`` are asserted asynchronously and released through the block's own
synchronizers. Each must be held low for at least 4 periods of ``clk`` and 4 periods of
``pkt_clk``. Either reset may be applied alone, for example to restart the stack receiver, which
keeps the number of the last stack it received complete (interface, Stack link). When both are
applied together, ``pkt_rst_n`` must be released at least 4 ``pkt_clk`` periods before ``rst_n``
(interface, Resets).

Test
----

Every flip-flop is a scan flip-flop. There are 17 chains, each from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 15 are in the ``clk`` domain. Each starts with 53 or 54 of the top's
flip-flops west of the lanes, runs through one lane's chain of 1,053 to 1,055 flip-flops and ends
with 393 or 394 of the top's flip-flops east of the lanes, so it crosses the lane column once.
Chain 16 is in the ``pkt_clk`` domain. Every chain ends on a flip-flop with a reset, so the scan
outputs are known after reset in functional mode.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - lane
     - flip-flops each
   * - 0 to 3
     - ``clk``
     - ``u_lane0``
     - 1,501 to 1,502
   * - 4 to 7
     - ``clk``
     - ``u_lane1``
     - 1,500 to 1,502
   * - 8 to 11
     - ``clk``
     - ``u_lane2``
     - 1,500 to 1,502
   * - 12 to 15
     - ``clk``
     - ``u_lane3``
     - 1,501 to 1,502
   * - 16
     - ``pkt_clk``
     - none
     - 155

In scan shift, ``scan_en`` and ``test_mode`` are high and both clocks run at 40 ns. In capture,
``scan_en`` is low and ``test_mode`` stays high. ``test_mode`` makes the internal resets follow the
reset ports, so the reset synchronizers cannot reset the design while it shifts, and it is low in
functional mode. The clock gates take ``scan_en`` as their test enable. Chain lengths are from the
stitch report and the scan check of the release 1.2 build, in which ``make scan-shift-top`` shifted
a pattern through every chain of the routed netlists. The spare flip-flops are on no chain. Release 1.0 had 1,500 to 1,502 flip-flops a
chain, with 1,054 in each lane chain.

The SRAMs' BIST ports are tied off inside their wrappers (BIST enable and every BIST input tied low),
and their ``A_DLY`` and ``B_DLY`` pins are tied high, as the SRAM datasheet asks. The block offers no
memory test of its own.

Views handed over
-----------------

``make THREADS=8 handoff`` builds both levels from a clean checkout with the installed tools and
writes their views to ``build/handoff/rcmc`` and ``build/handoff/rcmc_lane``. None of them is
committed. ``build/handoff/manifest.txt`` lists every view with its size, its sha256 checksum and
the commit that built it, and says whether the tree was clean. ``SHA256SUMS`` beside it serves
``sha256sum -c``. For release 1.0 the whole build took 2 minutes on 8 threads from a clean checkout,
and a second build of the same sources in another checkout gave the same checksums for all 24 views.
That repeat was not made for releases 1.1 and 1.2. The release 1.2 manifest names commit 783e6cf
and a clean tree. The sizes below are those of the release 1.2 views.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - top, lane
     - notes
   * - GDS
     - ``LEVEL.gds``
     - 174.0 MB, 50.6 MB with fill (85.7 MB, 27.6 MB in release 1.1)
     - the top's lanes are filled from the lane's own GDS, and both levels carry their own fill
       (Fill)
   * - LEF abstract
     - ``LEVEL.lef``
     - 113 kB, 67 kB
     - pins on their layers and edges, every layer in use blocked over the whole outline, the
       monitor keep-out included; supply pins on TopMetal2 (top) and TopMetal1 (lane)
   * - Liberty
     - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 0.8 MB, 0.4 MB each
     - timing model of each corner, written in a session of its own
   * - netlist
     - ``LEVEL.v``
     - 6.2 MB, 3.5 MB
     - final netlist without fill cells
   * - netlist for LVS
     - ``LEVEL.lvs.v``
     - 13.7 MB, 6.3 MB
     - with ``VDD``, ``VSS`` and the fill cells
   * - SPEF
     - ``LEVEL_max.spef``, ``_typ.spef``, ``_min.spef``
     - 74.2 to 74.3 MB, 30.4 MB each
     - the extraction corners that sign-off times
   * - spare map
     - ``LEVEL_spares.csv``
     - 32 kB, 10 kB
     - every spare cell with its cluster and place (Spare cells)
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - 108 to 109 kB, 56 kB each
     - one file for each mode, with every value resolved

Each Liberty corner pairs the cells, the SRAMs and an extraction as sign-off does: slow is
``slow_1p08V_125C`` for both with the max extraction, typical is ``typ_1p20V_25C`` with the typical
one, and fast is ``fast_1p32V_m40C`` for the cells and ``fast_1p32V_m55C`` for the SRAMs with the
min one. The typical SPEF is extracted from the final DEF with the kit's via resistances. The max
and min SPEF scale every capacitance by 1.12 and 0.88 and keep the resistances, which is the spread
that sign-off puts on its own extraction. The top's Liberty is the block's timing model for the
chip. It gives setup and hold for every beam, stack and scan input and clock-to-output for every
output, against ``clk``, or against ``pkt_clk`` for the stack link and scan chain 16. The lane's
Liberty and LEF are the views that the top is built and signed off with. Like the top's, each lane
Liberty corner is timed on its own extraction corner, with the kit's via resistances, and the
lane's SPEF of the hand-off is the same extraction. The lane's slow view of release 1.1 gives a
longest clock tree path of 1.192 ns behind a sharp edge and a mean register arrival of 1.115 ns,
from which the top's balance takes the lanes' insertion delay. Release 1.0 gave 1.300 and 1.205 ns.

Each SDC holds the mode's constraints as the timer read them from ``constraints/LEVEL.sdc`` on the
final layout, with the slow and fast corners loaded. Port delays count from the register nearest
the mean clock arrival at both corners (``-reference_pin``), the driving cell names no library, and
nothing is sourced. On the views of commit ee95967, timing the final layout with these files gave
the same worst setup and hold slack in every path group as the source constraints, at both corners,
in both modes and at both levels.

To rebuild and check the views::

    make THREADS=8 handoff      # views and manifest
    make check-abstracts        # each LEF read back against its final DEF
    make audit-all              # cell audit of every netlist, DEF and GDS of both levels

Approved cells
--------------

``scripts/derive_library.py`` (``make lib``, or ``python3 scripts/derive_library.py --out
build/lib``) cuts the removed cells out of the kit's slow, typical and fast Liberty and writes
``approved_cells.txt``, ``clock_only_cells.txt`` and ``removed_cells.txt``. It stops if the corners
would lose different cells. It removes 8 of the kit's 84 cells and keeps 76.

.. list-table::
   :header-rows: 1

   * - removed class
     - cells
     - count
   * - delay cells (unloaded delay over twice the fastest buffer's)
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``
     - 3
   * - flip-flops with asynchronous set
     - ``sg13g2_sdfbbp_1``
     - 1
   * - gates of more than four inputs
     - ``sg13g2_a221oi_1``, ``sg13g2_mux4_1``
     - 2
   * - 4:1 muxes
     - ``sg13g2_mux4_1``
     - 1
   * - drive above 4, other than buffers and inverters
     - ``sg13g2_ebufn_8``, ``sg13g2_einvn_8``
     - 2

``sg13g2_mux4_1`` falls in two classes. The drive 8 and 16 buffers and inverters
(``sg13g2_buf_8``, ``sg13g2_buf_16``, ``sg13g2_inv_8``, ``sg13g2_inv_16``) stay for clock nets
only.

``scripts/cell_audit.py`` fails on any instance outside the approved list and on a clock-only cell
that drives a data net. It reads a netlist (``--top MODULE``), a DEF or a GDS, and takes the SRAMs
and the lanes as ``--macro``. A GDS has no nets, so there it checks names alone. It enters the
lanes (``--block rcmc_lane``), and with ``--kit-gds`` every cell and SRAM must also match the
kit's layout of that name. The commands of ``make audit-all``, run on the netlists, DEFs, GDS and
hand-off netlists of the release 1.1 build, passed every view:

.. list-table::
   :header-rows: 1

   * - level
     - netlists and DEFs (instances)
     - GDS (cell and SRAM instances)
     - result
   * - ``rcmc_lane``
     - synthesis 20,370, placed 22,868, final 23,740, final with fill 59,324
     - 59,324
     - pass, 659 clock-only cells all on clock nets
   * - ``rcmc``
     - synthesis 34,705, placed 40,611, final 44,315, final with fill 149,443
     - 386,735 with the four lanes entered
     - pass, 1,273 clock-only cells all on clock nets

The hand-off netlists and GDS are copies of, or written from, the final layouts and gave the same
counts. ``scripts/check_abstract.py`` (``make check-abstracts``) passed at both levels on the
release 1.1 views: the top's LEF is 3651.36 x 2706.48 um with 239 signal pins (153 west, 86 east)
and the supply straps on TopMetal2, and it blocks every layer over the keep-out. The lane's LEF is
1788.0 x 646.38 um with 129 signal pins (59 west, 70 east).

What is not signed off
----------------------

In make signoff 5 the lane signed off (SIGNOFF PASS, with the density rules on its filled GDS) and
the release 1.3 top did not, on its outline goal and utilization target alone, as in releases 1.0
to 1.2. The top's outline of 9,882,333 um2 is over the specification's goal of 8,870,000 um2, and
its cells (823,511 um2 with the spares) fill 32.9% of the 2.507 mm2 of free area against the 52%
target, by the top's floorplan check on the release 1.3 final DEF. Both stand in
``signoff/pending``, and the release notes give their cause. Every other check of the top passes,
the density rules, the frozen check and the change's own goals included. The kit's extra DRC rules
passed on the lane's release 1.3 fill and were not run on the top's (runs/extra_rules_1.rst).
