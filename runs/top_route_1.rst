First top clock tree and routing
================================

We took the placed top through the clock tree and into routing with the stages of 90844c6, on the
whole top RTL as committed at 5431353 and synthesized at 34,483 cells:

::

   make THREADS=8 route-top

The clock tree and its repair close at both corners. Global routing does not: the 30 um channel
between the lane rows cannot carry the nets that cross the lane block, and the stage stops before
detailed routing.

Clock tree
----------

The stage buffers the ports (143 inputs, 85 outputs), takes the eight banks' and four lanes'
clock pins off ``clk`` and builds the register trees of ``clk`` (about 7,300 registers and 9
clock gates) and ``pkt_clk`` (152 registers). The banks and the lanes then get a branch each from
a root buffer beside the clock port, and one buffer ahead of the register tree brings the
registers late enough for both.

.. list-table:: Macro clocks at the slow corner, estimated wires
   :header-rows: 1

   * - pins
     - arrival (ns)
     - ahead of the registers' 1.866 ns (ns)
     - aim (ns)
   * - bank ``A_CLK``, latest
     - 0.937
     - 0.929
     - 0.9
   * - lane ``clk``, latest
     - 0.647
     - 1.219
     - 1.216, the lane's insertion delay

Slacks in ns from the flow's own timing, with the scan enable held low as in placement:

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - detailed placement (ideal clocks)
     - +1.181
     - +0.199
     - n/a
     - n/a
   * - clock tree, before repair
     - +1.501
     - -0.002
     - +4.977
     - -0.108 (190 ends)
   * - clock tree, repaired
     - +1.834
     - +0.283
     - +4.973
     - +0.100

Hold repair added 2,000 buffers, mostly at the banks' data inputs at the fast corner, where the
banks run only 0.39 ns ahead. 550 antenna diodes stand beside the lanes' pins. The stage took
26 s at 8 threads.

The first run timed ``test_mode`` across the die into the packetizer's reset pins at the core
period and missed by 0.99 ns. Both sign-off modes hold ``test_mode`` constant, so the back-end
stages now leave that port's own paths out, while the reset bypass stays timed from the reset
ports.

Global routing
--------------

::

   [WARNING GRT-1285] 577 nets must cross the edge of the area from (144.0, 1360.8) to
   (1936.8, 1404.0) um, but at these settings the router counts 333 tracks across it, so the
   route can't finish.
   [INFO GRT-9011] Tightest area (1065.6, 1339.2) (1094.4, 1368.0) um: 232% of what detailed
   routing can fill; 3.0% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

The lanes block every layer up to TopMetal1 and TopMetal2 carries power alone, so a net can
cross the lane block from west to east only in the channel between the lane rows or in the
24 um between the lanes and the die's north and south edges. The placed top has 297 nets that
cross the line x = 1,500 um:

.. list-table::
   :header-rows: 1

   * - nets crossing x = 1,500 um
     - count
   * - ``u_lane0`` and ``u_lane1`` words (``out_data``)
     - 96
   * - dispatch's lane start delays and sample words, placed east of the lanes
     - 73
   * - ``u_dispatch.head_delay`` and ``u_mapper.mapped_delay``
     - 32
   * - other logic, scan, reset and clock
     - 96

The channel holds about 71 tracks on each of Metal1, Metal3 and Metal5, fewer on Metal1 where
its rows run. The worst spot is where it meets the 30 um channel between the lane columns. The
west lanes' outputs and the east lanes' inputs all lie on that channel's two edges (about 110
nets in each half), and they must leave it through the junction. Without layer adjustments and
with Metal1 open to signals, the router's check still finds the design unroutable.

Channel study
-------------

We reran the top's stages on scratch copies of the floorplan and placement scripts, and judged
each layout after the tree with ``check_routability`` (no layer adjustments, Metal1 to
TopMetal1). The rows marked old ran on the netlist of the uncommitted RTL (37,980 cells) and
count the crowding of ``global_route``.

.. list-table::
   :header-rows: 1

   * - layout
     - tracks over 115%
     - routable
   * - placed top as is, before the tree
     - 13,746
     - no
   * - placed top as is, after the tree
     - 10,644
     - no
   * - as is, TopMetal2 open to signals (old, against the specification)
     - 18,661
     - no
   * - 124 um from the lanes to the die's north and south edges (old)
     - 15,056
     - no
   * - north lanes MX (old)
     - 16,434
     - no
   * - north lanes MX, 150 um strips of rows north and south (old)
     - 10,530
     - no
   * - lane channels 45 um (old)
     - 5,546
     - no
   * - lane channels 60 um
     - 0
     - yes
   * - lane channels 90 um (old)
     - 0
     - yes

Wider margins and mirrored north lanes move part of the traffic to the die's edges, but the
router still prefers the channel and the junction stays at about 300%. A fence that held
dispatch in the west strip did not leave global placement converged (overflow 0.179). Only wider
channels between the lanes cure it: 60 um gives a die of 3,762.24 x 2,808.54 um (1.34:1) and
routes clean. The specification allows 30 um.

With 60 um channels the lane's flow stages route the top clean in 18 s, fill and extract it in
3 s, and give +1.452 ns of setup and +0.094 ns of hold (fast corner) after extraction. The lanes
now stand in one column of four instead (top_route_2.rst), which routes with 30 um channels.

A whole sign-off run on the 60 um variant (a scratch configuration that pointed at its files)
found what the one-column layout would meet too, before its DRC with the extra rules was stopped
after 45 minutes:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - since
   * - electrical
     - 76 ports with no buffer; 5 pins 1.4% over the slow slew limit behind an antenna diode
     - ports buffered and 10% slew margin at the tree stage
   * - structure
     - ``scan_out[10]`` with two drivers (an inner net kept the port's name)
     - inner nets renamed at the tree stage
   * - equiv, rtl
     - 16 lane ``scan_in`` pins differ from the synthesized netlist
     - open, needs a configuration change
   * - crossings
     - 1,730 crossings with no ``[[crossing]]`` entry
     - open, needs a configuration change
   * - lvs
     - ``rcmc_lane`` has no sign-off run on its present GDS
     - open, for the lane's run
   * - gatesim, rtl, power, ir
     - the netlist predated the packetizer's cut trailer, so the bench failed on it
     - synthesis redone

Holding the lanes' scan inputs at 0 in ``[[inserted]]`` made equiv pass on the variant
(``--only equiv``). They are read only while ``scan_en`` is high.

Keep-out grid
-------------

The keep-out's corner was taken as a fifth of the die without rounding. On the 60 um die of
3,762.24 um it fell off the 5 nm grid, and 286 rail ends along it were off grid after routing.
The floorplan rounds it since aa0cb62.

Not checked
-----------

The two-by-two floorplan was never routed in detail. The variant's DRC did not finish.
