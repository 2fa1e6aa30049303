The repacked top of release 1.1
===============================

The chosen packing of top packing 2 (the flat lane in one column, strips from area figures 1) was
taken to GDS with ``make THREADS=8 handoff``, which takes both levels from their netlists to the
hand-off views in about two and a half minutes. Four faults came up on the way, each found by a
check and fixed in the flow, and the lane was resized once after the design review (R4-1, lane
route 2).

Port registers behind buffer trees
----------------------------------

In the first trial the farthest beam link register stood 2,251.8 um from its pin
(``beam_data[30]``). Timing-driven placement had split the port's net into a chain of three
buffers, and the placement stage followed only one buffer before it gave up, so the register
stayed where placement had put it, beside lane 0. Placement now follows the whole tree of buffers
behind each port and moves every register and buffer of it beside the pin. The farthest register
then stood 56.0 um from its pin at the clock tree.

Scan chains across the lane column
----------------------------------

The scan check now counts each chain's crossings of the lane column. On the first layout 8 of the
16 core chains crossed it three times: the stitch had split the top's flip-flops into the segments
west and east of the column at global placement, and legalization then moved some of them across
(design review, R3-6). The stitch now legalizes first and splits on those positions::

   scan: lane column crossings: 8 core chains once each, 8 core chains 3 times each (chains 0, 3,
     4, 5, 6, 7, 10, 11), pkt_clk chain none                                   (before)
   scan: lane column crossings: 16 core chains once each, pkt_clk chain none  (after)

A register pulled off its pin
-----------------------------

The top's floorplan check then failed on one port::

   FAIL 1 port registers over 80 um from their pins, such as stack_valid at 104.3 um

The register of ``stack_valid`` stood beside its pin after placement, and detailed placement's
improvement pulled it 60 um inwards towards its other loads in the packetizer. The port registers
and their buffers are now held in place during the improvement, and ``stack_valid``'s register
stands 31.2 um from its pin.

Lane clock balance
------------------

The route stage balances the lane clock branch on extracted wires, and stops if a lane is more than
50 ps from the top's registers at slow. Three rounds of fixes were needed:

.. list-table::
   :header-rows: 1

   * - balance
     - lanes against the top's registers, slow (ns)
     - fast (ns)
   * - each size tried on its own, smallest skew over both corners
     - +0.072 to +0.080 (estimate), stopped
     - n/a
   * - root and last buffer in every pair of sizes, slow corner first
     - -0.017 to -0.009 (estimate)
     - -0.098 to -0.094
   * - the same after the lane was resized, by flat timing
     - -0.059 to -0.049
     - -0.053 to -0.049
   * - every combination of the root, the last buffer and the branch's own buffers, estimate
       corrected by flat timing (final)
     - -0.001 to +0.009 (flat timing)
     - -0.019 to -0.015

The sizes step by 0.03 to 0.15 ns, so one buffer at a time could not land inside the window, and
the estimate from the lane's view put the registers 17 ps later at slow than flat timing did. With
both corrected, the balance and flat timing agree to the picosecond on every lane.

Routing
-------

Global routing left 7,596 tracks of overflow after its first passes (candidate report), mostly in
the middle lane channel and in the crossbar strip beside the second pin channel. The incremental
passes routed it away, and detailed routing left no violation. On the final layout 160 nets cross
the lane column, against 342 tracks on Metal3 and Metal5 in the three channels.

``make area-figures`` on the final layout:

.. list-table::
   :header-rows: 1

   * - region
     - width (um)
     - cells (um2)
     - bin density, p90 / mean
     - worst cut
   * - west strip
     - 96.00
     - 96,775
     - 74.8% / 48.3%
     - Metal4 154 of 200 tracks (77%)
   * - lane channels 1, 2, 3
     - 23.94
     - none
     - no rows
     - Metal3 5, 33, 31 and Metal5 20, 32, 34 of 57 tracks
   * - crossbar strip, to the banks' halo
     - 127.84
     - 86,971
     - 69.6% / 28.9%
     - Metal4 239 of 267 tracks (89.5%)
   * - pin channels 1, 2
     - 141.00
     - 87,556 and 92,609
     - 81.3% / 60.0% and 83.2% / 65.2%
     - Metal5 177 of 335 tracks
   * - above the banks
     - 481.64 high
     - 327,615
     - 68.6% / 42.7%
     - n/a
   * - beside the keep-out
     - 521.64 high
     - 115,583
     - 65.4% / 24.9%
     - n/a

The crossbar strip and the west strip route above the 70% of free tracks that the strips were
sized for. The crossbar strip's 146 um runs from the lanes to the banks' edge, while area figures 1
measured 142.7 um from the lanes to the banks' halo, so its routing region came out 20 um narrower
than measured. Both routed without violations. Widening the crossbar strip by the halo would bring
its worst cut to about 77% for about 0.11 mm2 of die, since the height follows the width.

Sign-off
--------

The whole sign-off of the top on this build (``signoff run signoff/rcmc.toml -j 8 --record``, 18
minutes, after the lane's own whole run) passed 29 checks and left the outline goal open, as
``signoff/pending`` lists it::

   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 9.8823e+06 (at most 8.87e+06) [open: ...]
   figures: die_area_um2=9.8823e+06 core_area_um2=9.6094e+06 cell_area_um2=8.0711e+05
   wire_length_um=3.6048e+06 power_mw=165 period_ns=9.6 setup_slack_ns=1.2897 hold_slack_ns=0.098938
   SIGNOFF OPEN rcmc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The run read the pending row of release 1.0 in its open note, since the rows were renewed after it.
Scan shift setup was +3.299 ns at slow, the static drop 0.112% of a rail, and the mutants 26 of 30
with 20 of 20 in control, as before. The figures went into ``runs/signoff.csv``, with the lane's of
the same build, and make signoff 3 compares against them.

The own checks on the final layouts all passed::

   cell audit: PASS on 18 netlists, DEFs and GDS; abstracts: PASS
   floorplan rcmc_lane: utilization 0.509 placed, 4 chains; PASS
   top floorplan: utilization 32.2% of 2.507 mm2 (807,109 um2 of cells), target 52% unmet and listed;
     farthest port register 41.7 um (stack_data[41]); PASS
   hold area: rcmc_lane 0.40%, rcmc 1.65% of cell area; PASS
   scan: rcmc_lane 4 chains, rcmc 17 chains of up to 1,503 flip-flops shifted, 16 core chains cross
     the lane column once each; PASS
   xprop: both netlists PASS
   flat timing: setup +0.541 ns at slow, hold +0.036 ns at fast; lanes -0.001 to +0.009 ns at slow
     and -0.019 to -0.015 ns at fast against the top's registers; PASS
   TopMetal2 spacing: 53 lines, closest pair 40.00 um apart; PASS
   scan enable: longest 6.365 ns, worst slack 22.912 ns; PASS
