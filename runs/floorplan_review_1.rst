Review of the one-column floorplan, clock plan and power grid
=============================================================

The lanes moved from two by two into one column of four (top route 1 and 2, the packing study),
which changed the floorplan, the clock branches and the grid that reaches them. We rebuilt both
levels from d7e0b10 and measured each case of the third review (doc/design_review.rst) on that
layout, not on the plan's figures:

::

   make THREADS=8 handoff
   make THREADS=8 flat-timing tm2-spacing-top layout-picture-top
   signoff run signoff/rcmc.toml --only slack,clocks,electrical,power,ir --out build/signoff/review_top -j 4
   signoff run signoff/rcmc_lane.toml --only power,ir --out build/signoff/review_lane -j 4
   make check-floorplan-top check-floorplan-top-selftest

The rebuilt top matches make signoff 1 in every figure compared: 810,099 um2 of cells, setup
+1.822 ns (slow) and hold +0.099 ns (fast) at sign-off, and flat timing +0.704 ns and +0.021 ns. The
channel and pin counts, scan hops and scan enable tree were read from ``build/rcmc/final.def`` by
short scripts kept outside the repository. The clock arrivals and scan hops in flat timing came from
queries on the flat timing's own netlists and parasitics, and the drop with other supply points from
the sign-off's own IR scripts with their sources changed.

Pins and channels
-----------------

.. list-table::
   :header-rows: 1

   * - place
     - nets or pins
     - room
   * - top west edge (2,842 um of core)
     - 153 pins, Metal3, 4.2 um apart at least
     - 676 pins
   * - top east edge below the keep-out (2,267 um)
     - 86 pins
     - 540 pins
   * - lane west edge, between the SRAM halos (328.7 um)
     - 59 inputs
     - 79 pins
   * - lane east edge, same band
     - 70 outputs
     - 79 pins
   * - channel u_lane0 to u_lane1 (29.40 um)
     - 17 nets, 2 of 69 Metal3 and 16 of 69 Metal5 tracks
     -
   * - channel u_lane1 to u_lane2 (29.40 um)
     - 44 nets, 20 Metal3 and 45 Metal5 tracks
     -
   * - channel u_lane2 to u_lane3 (29.82 um)
     - 68 nets, 53 of 71 Metal3 and 59 of 71 Metal5 tracks
     -
   * - strips north and south of the column (24 um)
     - none
     -
   * - crossbar strip (162.7 um) at y = 1,300 um
     - 240 nets, 66 of 339 Metal2, 172 of 339 Metal4, 11 of 49 TopMetal1 tracks
     -

The nets in the channels cross the whole lane length. They are the mapper's and dispatch's own nets,
lane start and drop signals, ``buffer_release``, the ``clk`` and ``scan_en`` trees and
``scan_in[16]``. Of the named cells, 392 of dispatch's 681 and 85 of the mapper's 308 sit east of
the lanes, the rest in the west strip, so their nets go back and forth across the column. Global
routing ends with 146 gcell edges over the adjusted capacity and none short of tracks, the
tightest at (2,290, 1,368) um in the pin channel of banks 4 to 7:

::

   [INFO GRT-9011] Tightest area (2289.6, 1368.0) (2318.4, 1396.8) um: 109% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

Scan chains and scan enable
---------------------------

The 16 core chains hold 1,500 to 1,502 flip-flops (60 or 61 west of the lanes, 1,054 in the lane,
386 or 387 after it) and chain 16 holds 155. Summing the distance between successive chain members
gives 8.7 to 13.0 mm a chain, but 50 mm for chain 0, whose east band takes in the pin channels of
both bank pairs and whose serpentine steps between them in every 30 um column. Five chains (0, 7, 8,
10 and 15) cross the lane column twice: their east segment starts on a flip-flop that was east of
the lanes' west edge at global placement and lies in the west strip after legalization.

.. list-table:: Longest lane hops
   :header-rows: 1

   * - hop
     - apart (um)
     - routed (um)
     - hold, fast, shift (ns)
   * - ``u_lane0/scan_out[0]`` to ``u_mapper.mapped_delay[10]``
     - 2,226
     - 2,261
     - +0.22
   * - ``u_lane1/scan_out[3]`` to ``u_link_rx.config_origin[7]``
     - 2,169
     - 2,332
     - +0.35
   * - ``u_lane2/scan_out[0]`` to ``u_dispatch.queue_delay[63]``
     - 2,071
     - 2,413
     - +0.41
   * - ``scan_in[16]`` to ``u_fifo.u_write_reset_sync.stage1``
     - 4,678
     - 4,758
     - not a lane hop

Hold out of the lanes' scan outputs is +0.21 ns at least and into their scan inputs +0.44 ns
(flat, shift mode, fast corner).

``scan_en`` reaches its 7,322 scan enables (flip-flops and clock gates) through 1,277 buffers and
inverters (1,066 of them ``sg13g2_buf_1``) and 141 mm of wire, 47 deep at most. Timed flat in the
flow mode, which leaves it free, it takes 13.8 ns at the slow corner from the port to the farthest
enable (a packetizer flip-flop), and 2.6 ns (``u_lane1``) to 7.0 ns (``u_lane2``) to the lanes'
clock gates. Its worst path has slews up to 0.88 ns. Neither sign-off mode times it, since both hold
it constant.

Clocks
------

The lane branch's root stands beside the ``clk`` port at y 1,931.6 um, 183 um from ``u_lane2``'s
clock pin and 1,618 um from ``u_lane0``'s.

.. list-table:: Lane clocks, final database and flat timing
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - lane clock pins (final.sram_clock.rpt)
     - 0.780 to 0.782 ns
     - 0.338 to 0.339 ns
   * - ahead of the top's registers, against the lane's insertion of 1.216 ns
     - 1.210 to 1.212 ns
     - 0.596 to 0.597 ns
   * - lane registers, mean of each lane (flat)
     - 2.068 to 2.071 ns
     - 0.929 to 0.930 ns
   * - top registers, mean (flat)
     - 2.194 ns
     - 1.013 ns
   * - spread within one lane (flat)
     - 0.130 ns
     - 0.095 ns
   * - setup out of the lanes' words to the bank pipes (flat)
     - +3.99 (u_lane3) to +4.63 ns
     -
   * - hold across the lane boundary (flat)
     -
     - +0.21 out, +0.35 in

``pkt_clk`` arrives at 0.767 ns (slow) with 0.023 ns of skew over its 91 port registers.

IR drop
-------

The sign-off feeds each TopMetal2 strap over its whole length and takes each lane as one load. We
ran its IR script again with the lanes at their own 29.045 mW (lane power run) and with fewer
supply points:

.. list-table:: VDD, worst drop and drop at each lane's load
   :header-rows: 1

   * - supply
     - worst
     - u_lane0
     - u_lane1
     - u_lane2
     - u_lane3
   * - whole straps, as the sign-off, whose run gave the same worst drop with the lanes at 0 W
     - 1.906 mV, 0.159%
     - 0.156 mV
     - 0.152 mV
     - 0.143 mV
     - 0.157 mV
   * - strap ends at the west and east die edges
     - 3.530 mV, 0.294%
     - 1.746 mV
     - 1.825 mV
     - 2.026 mV
     - 2.036 mV
   * - strap ends at the west edge only
     - 5.253 mV, 0.438%
     - 2.665 mV
     - 2.762 mV
     - 2.922 mV
     - 2.842 mV

The worst point with whole straps and with both ends is a filler at (1,838, 1,176) um beside
``u_lane1``'s east edge, and with the west end alone a filler
beside the FIFO and packetizer near the east edge. The lane on its own
drops 1.076 mV (0.090%). Fed only where the top's TopMetal2 VDD straps cross its TopMetal1 straps,
at the offsets of each of the four placements, it drops 1.087 to 1.094 mV.

Free area
---------

The flow's final area report gives core 10.143 mm2, lanes and banks 6.724 mm2, keep-out 0.390 mm2,
free area 3.029 mm2, 810,099 um2 of cells and 26.7%. The new check, with the keep-out not rounded
to the row grid, gives 3.030 mm2 and 26.7%. The die is set by the lane
column and stands at the aspect's lower limit (1.250), with the crossbar strip widened to 161.2 um
to reach it. The floorplan's own sums with a lane of the same core area give:

.. list-table::
   :header-rows: 1

   * - lane (um)
     - die (um)
     - aspect
     - die (mm2)
     - free (mm2)
     - utilization
   * - 1,676 x 688 (built)
     - 3,609 x 2,888
     - 1.250
     - 10.42
     - 3.03
     - 26.7%
   * - 1,751 x 660
     - 3,672 x 2,775
     - 1.323
     - 10.19
     - 2.80
     - 28.9%
   * - 1,779 x 650
     - 3,700 x 2,741
     - 1.350
     - 10.14
     - 2.75
     - 29.5%

Keep-out, layers and the new check
----------------------------------

No instance, and no wire or via below TopMetal2, lies in the north-east fifth (from 2,886.9,
2,310.3 um); 11 TopMetal2 straps cross it. Every pin lies on its interface side, the east ones
below the keep-out, on Metal3. TopMetal2 carries no signal. The TopMetal2 check finds 57 lines,
all 10 um wide, the closest pair 40.00 um apart. No project check held the routed top to these
targets before, so ``scripts/check_floorplan_top.py`` now does (``make check-floorplan-top``, in
make signoff; its self-test in CI fails a bad layout on each target):

::

   die 3608.64 x 2887.92 um, 4 lanes and 8 banks (MX, R0)
   lane channels 29.40, 29.40, 29.82 um, limit 30.0 um
   keep-out from (2886.91, 2310.34) um: 0 instances, 0 nets with wires and 0 with vias below TopMetal2
   pins: 239 signal pins, 0 off their side
   utilization 26.7% of 3.030 mm2 of free area (810099 um2 of cells), target 52%: unmet, listed in signoff/pending as top_utilization and not judged here
   top floorplan check: PASS

Not checked
-----------

The lane outlines of the free-area table were computed with the floorplan's sums, not built. The
IR variants change only the supply points of the sign-off's script; the lanes stay single loads at
the top. The partial sign-off run gives the lanes no power, so its power figure (48.4 mW) is the
top's alone. DRC, LVS and the antenna deck were not run on the rebuilt layout.
