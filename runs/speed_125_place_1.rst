Judging the 125 MHz layouts at placement
========================================

These runs took both levels from synthesis at 8.0 ns to placement, and most of them on to routing,
to find what the RTL and the floorplan must change before the grade's RTL is frozen. They ran in
the working build at 8 threads between commits bafe88a and 7b73ab6, each from the stage whose inputs
changed; a top run from floorplan to its final database took about 3 minutes. The figures are the
flow's: placed timing in the flow's own mode (``scan_en`` and ``test_mode`` free) from
``detail.timing.rpt``, or in the two sign-off modes from ``make timing-top``, and routed timing from
``final.corners.rpt``, all at the slow corner with the approved library. Every database of these
runs was overwritten by the next; the last one is the first full pass (runs/speed_125_pass_1.rst).

Release 1.3's RTL at 8.0 ns
---------------------------

With release 1.3's RTL, floorplans and flow and only the period changed, synthesis estimated the
lane 0.14 ns inside 8.0 ns and the top 0.97 ns outside it, on the mapper's 16 by 11 bit product. The
lane placed at -0.077 ns (flow mode) and routed at -0.471 ns, all of it on 13 clock-gating checks
from ``scan_en`` to the lane's clock gates. The top placed at -2.073 ns, on ``u_laneN/rst_n`` (the
core reset's wire down the column running on into each lane's reset tree) and the mapper (-1.18 ns),
met after the clock tree's repair (+0.123 ns) and routed at -0.242 ns on the mapper's product alone::

   u_mapper.stage3_quadratic[19]$_DFF_P_/D (sg13g2_sdfrbpq_2)    7.34    8.52   -1.18 (VIOLATED)   (placed)
   final slow setup WNS -0.242 TNS -0.510 ends 4                                                   (routed)

Both the mapper's product and the lane resets went into the RTL (specification, Speed grade 125
MHz), and the lane's clock gates got a ``scan_en`` branch of their own (runs/lane_gate_enable_1.rst).

Placement of the top's control units
------------------------------------

With the product split, the top placed at -3.86 ns: the placer spread the mapper's registers over
both sides of the lane column, and its products ran on wires of 0.33 to 0.38 pF. The lanes stand in
one column that holds no buffer, so every net between the west strip (link receiver, mapper, part of
dispatch) and the crossbar strip (rest of dispatch, next to the scheduler) runs round one end of the
column. Dispatch's accounting of promised entries and credits and the link receiver's accept
decision read each other in the same cycle, so dispatch could not simply move east.

.. list-table:: Top at placement and after routing, slow corner (flow mode unless a mode is named)
   :header-rows: 1

   * - change tried
     - placed WNS (ns)
     - routed WNS (ns)
     - what the paths showed
   * - mapper split, release 1.3 floorplan
     - -3.862
     - stopped: lane clocks 56 ps from the top's
     - mapper spread 1.9 mm, 0.35 pF wires
   * - mapper registers held to the west strip (96 um), whole height
     - -4.106
     - not routed
     - the strip's contents stretched 2.2 mm north to south
   * - west strip 200 um, mapper held to 800 um of it
     - -0.481
     - not routed
     - dispatch's credit loop through 20 buffers across the column
   * - with dispatch's space flags registered and footprint from the mapper
     - func -2.197
     - not routed
     - the scheduler's late grant into dispatch counters placed west
   * - dispatch held at the crossbar strip's north end
     - func -0.08, recovery -0.97, shift -0.87
     - not routed
     - reset synchronizer 2 mm from its gate (2.7 ns of wire)
   * - synchronizers beside their trees' roots
     - func -3.01
     - not routed
     - a chain of 30 drive-1 buffers from start registers to a lane's west pins
   * - lane start, delay and drop pins on the lane's east edge
     - func -1.49, shift -2.38
     - not routed
     - dispatch's accounting and the link receiver's accept 2 mm apart in one cycle
   * - repair with wires of at most 500 um
     - func -2.13
     - not routed
     - piles of buffers of 3 fF, a hop of 7 mm round the column
   * - control strip of 150 um north of the lanes, link receiver, mapper and dispatch held there
     - func -0.89, shift +0.89
     - global route failed
     - 3,294 nets through the strip's two ends, 1,250 tracks
   * - control strip of 300 um, the same units held there
     - func -3.10, shift +0.21
     - +0.145
     - the placer kept every cell that was not held out of the strip, so the product's gates went to
       the two narrow strips beside the lanes and back
   * - 300 um of rows north of the lanes, nothing held
     - func -0.568, shift +0.186
     - +0.044 before the change stage, which then stopped on one antenna net
     - recovery on the lane reset registers and dispatch's flags
   * - no rows north of the lanes, nothing held
     - func -0.924, shift +1.376
     - -0.416
     - the mapper's product at placement, the bank read and accumulate after routing

The regions held registers only, since synthesis leaves the combinational cells without their
unit's name, and the placer treated each region as closed to every other cell whatever its type
(inclusive or suggested), so a unit's own gates were pushed out of its region. The last two rows
differ only in the rows north of the lanes: with them the top routes and meets the flow's timing,
without them it misses by 0.416 ns. Those rows stay (300 um), which makes the die 3,755 x 3,005 um.

The layout stage then holds a unit with its gates: every gate whose loads lead, through other gates,
to the unit's registers alone (``flow/top/place.tcl``). Held so, each unit gets a box at the west end
of the rows north of the lanes, sized for half its cell area:

.. list-table:: Units held north of the lanes (7a51d0b with the held units), slow corner
   :header-rows: 1

   * - held
     - registers and gates
     - placed func (ns)
     - placed shift (ns)
     - routed (flow), setup and fast hold (ns)
   * - nothing (the layout above)
     - none
     - -1.748 (mapper's ``mapped_delay``)
     - +1.689
     - +0.091, +0.064
   * - the mapper, 207 um wide
     - 404 and 601
     - -0.608 (dispatch's ``group_space``)
     - +0.893
     - not routed
   * - dispatch's accounting (40 um) and the mapper
     - 14 and 26, 404 and 601
     - -0.253 (one end, the mapper's ``stage3_linear[19]``)
     - -0.314 (lane reset registers' recovery)
     - +0.229, +0.068

Both are held in the layout of the first full pass.

The review of the grade's plan (design review, R7-1 and R7-4) asked for two more changes, which went
into the same layout: each bank's read data flip-flops are moved to their pins after global
placement and their nets are kept from every repair, and the floorplan adds a site of width where
snapping left the die just under an aspect ratio of 1.25. Holding the port registers and those
flip-flops through the detail stage's repair, and not only through its placement improvement, kept
``beam_ready``'s register within 80 um of its pin, which the repair's buffers had pushed to 98.5 um.

Result
------

With the RTL changes of the specification's Speed grade 125 MHz, the lane's ``scan_en`` branch and
east start pins, the synchronizer and lane reset register placement, the rows north of the lanes,
the held units and the bank read flip-flops at their pins, the placed timing at the slow corner is:

.. list-table:: Placed timing at the slow corner, the layout of the first full pass
   :header-rows: 1

   * - level
     - func setup (ns)
     - shift setup (ns)
   * - lane, placed (``make timing-lane``)
     - -0.119 (TNS -0.230)
     - +27.569
   * - top, placed (``make timing-top``)
     - +0.033
     - +0.992
   * - flat, placed top with routed lanes (``make flat-timing-placed``)
     - +0.033; into the lanes +3.908, out of the lanes +1.674
     - +0.992; into the lanes +3.340

Every figure is within 5% of the period (-0.40 ns). Flat hold is +0.050 ns at the fast corner in
both modes and +0.199 ns at the slow corner. The flow then routes the top at +0.457 ns setup and
+0.041 ns fast hold, and the lane at +0.009 ns and +0.066 ns; sign-off's figures are in
runs/speed_125_pass_1.rst. The top's floorplan check passes on that layout, with all 512 read bits
straight into flip-flops within 60 um of their bank.

Not run: any seed or density change.

Commands
--------

Each layout was built and read with, from the repository root::

   make THREADS=8 ECO_MISSES=record timing-top build/top/final.odb
   make THREADS=8 timing-lane flat-timing-placed

and a path of interest was read from the placed database with ``report_checks -to`` on the pin, in
a session that reads ``build/top/detail.odb`` with the constraints of one mode, as
``flow/top/timing.tcl`` does. ``ECO_MISSES=record`` let a layout that still missed reach its final
database; the first full pass ran without it.
