Design review
=============

The plan was reviewed twice from the requirements and the plan alone, before the design work.
Each finding was worked as a concrete case, and the plan now contains every fix of those two
reviews. The lanes' move into one column was reviewed a third time, on the built layout, and the
repacking of release 1.1 a fourth time, from the requirements and the specification alone. The last
column names the test, run, model or script that covers the finding. Bench runs are the
``+test=`` runs of the top-level testbench, and the protocol models are described in the protocol
document.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Look limit 64 and beam ``j`` of burst ``k`` looking at location ``k+j``. Location 0 never
       reaches its limit, and in burst 1 beam 63 needs slot 0 for location 64. Its start is never
       granted, the lane's buffer fills and a later flush is stuck behind the stall.
     - A location also closes when it falls behind a new burst's footprint, when a beam needs its
       slot, or on a flush. A waiting beam waits only for a drain.
     - bench ``take_start`` (first bursts and a missed burst), protocol model A (no deadlock)
   * - DR-2
     - high
     - A window counted as 256 cycles from its first word. A drain or start at ``W+256`` meets the
       last reads and writes, and four gates or the drain's words are lost.
     - Grants on even cycles, reads on even and writes on odd cycles, so windows may abut. The
       drain takes no window and uses only cycles that no window uses.
     - protocol model B, stacker assertion (one user a bank cycle), bench ``bank_collisions``
   * - DR-3
     - high
     - A drain with a fixed window meets ``stack_ready`` low for 400 ns. The FIFO fills after 32
       reads and the drain overruns into a lane window that cannot stall.
     - The drain reads only in free bank cycles and only while the FIFO has room.
     - bench ``backpressure``
   * - DR-4
     - medium
     - The FFT output is bit-reversed. Writing lane word ``k`` to bank word ``k`` puts gates 64 and
       192 into word 1.
     - Lane word ``k`` goes to bank word ``bitrev7(k)``.
     - reference model, gate-by-gate comparison in every bench run
   * - DR-5
     - low
     - With windows serialized per bank a word is read again at least 253 cycles after its write, so
       forwarding of in-flight writes can never fire.
     - No forwarding path. The guarantee is asserted in the RTL and checked in the protocol model.
       The specification records the departure from the requirements.
     - stacker assertion in every bench run, protocol model B
   * - DR-6
     - medium
     - With the footprint receding, each burst's first new location needs the slot of the location
       whose last look came just before, so the drain costs about 570 cycles a burst.
     - Two figures: ``cycles_per_beam`` at most 64.0 and ``reversed_cycles_per_beam`` at most 89.2.
     - bench ``workload`` and ``reversed``
   * - DR-7
     - high
     - ``pkt_rst_n`` falls in mid-stack. The FIFO empties, the drain carries on and later stacks
       are misframed, or the slot is never freed.
     - After a packetizer reset the drain sends the stack again from its header. The slot is freed
       on a request and acknowledge of the trailer, which either reset clears.
     - bench ``pkt_reset``
   * - DR-8
     - high
     - ``rst_n`` falls after 60 of a stack's words. The rest is lost and the link cannot take back
       what it accepted.
     - Fixed 130-word stacks with a trailer. The packetizer completes a cut stack with zero words
       and marks it cut.
     - bench ``core_reset``
   * - DR-9
     - high
     - Look limit 32 with 64 looks available and ``stack_ready`` low. Look 33 finds its location
       closed but still in its slot and lands in a stack being drained. A grid change maps a beam
       onto an open location of the old grid.
     - Starts only onto an open entry of the beam's own location or a free slot. Beams of a
       location closed at its limit are dropped. A grid or coefficient change closes every open
       location first, and entries carry a grid generation.
     - bench ``limits``
   * - DR-10
     - high
     - 4,500 scan flip-flops at 63.5 um2 leave less than an inverter's area for every other cell
       of a 0.35 mm2 lane.
     - Lane estimate 0.44 to 0.51 mm2 of cells, about 850 x 1350 um, redone from the first
       synthesis.
     - first synthesis record in runs/, floorplan check in CI
   * - DR-11
     - high
     - The top's free area is about 2.2 mm2 for 0.3 mm2 of cells. 52% cannot be reached with four
       lanes, eight banks and the keep-out in a 1.3:1 outline.
     - The miss is stated. Top utilization stays pending with its measured figure, and three
       packings are compared before the outline is frozen.
     - floorplan check in CI, packing study and top routing records in runs/ (two by two did not
       route through 30 um channels; one column does)
   * - DR-12
     - medium
     - SRAM input hold was budgeted at the fast corner only. At the slow corner the bank's data
       needs 1.05 ns and its address 0.85 ns, so hold fails by about 0.38 ns.
     - The SRAM clock branch runs about 0.9 ns early at the slow corner. Hold into SRAMs is checked
       at both corners and repaired with buffers in the pin rows.
     - sign-off hold slack at both corners, hold buffer area script
   * - DR-13
     - low
     - The outline sums had no margin.
     - About 20 um of core offset and macro halo in every derivation.
     - floorplan check in CI
   * - DR-14
     - low
     - The top's named registers are about 3,900 flip-flops, so its cells are about 0.43 mm2
       after repair.
     - Strips sized from 0.43 mm2, redone from the first synthesis.
     - first synthesis record in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R2-1
     - high
     - A flush is accepted while the beams of the previous group still wait in dispatch for their
       lanes. The flush closes every location first, and the waiting beams then open the slots
       again with one look each, which no later traffic may ever send.
     - Flushes, configuration changes and new-burst closes travel in one ordered queue with the
       beams and take effect in link order.
     - bench ``limits`` (flush behind waiting beams), protocol model A (order)
   * - R2-2
     - high
     - ``rst_n`` falls just before a ``pkt_clk`` edge while the packetizer is in mid-stack. The
       FIFO's read side changes asynchronously under running ``pkt_clk`` logic, and the stack can
       have 129 or 131 words.
     - Each reset reaches the other domain through a two-flop synchronizer as a synchronous clear,
       and the FIFO's pointer synchronizers have three stages, so the clear arrives first.
     - bench ``both_resets`` (reset swept across a transfer between the clocks)
   * - R2-3
     - medium
     - ``pkt_rst_n`` falls after the trailer was taken but before the acknowledge reached the core.
       The stack is sent twice with nothing to mark the repeat.
     - A sequence number in header and trailer, unchanged when a stack is sent again. A receiver
       discards a stack whose number equals that of the last stack it received complete, unless a
       cut trailer came after that stack.
     - bench ``pkt_reset``
   * - R2-4
     - high
     - A core reset cuts a stack while ``stack_ready`` is low. A new stack's request arrives before
       the cut trailer goes out, and the cut trailer acknowledges the new stack, which frees its
       slot with most of its words unread.
     - A stack that the packetizer completes itself is never acknowledged. The packetizer
       acknowledges only the trailer of a stack that it read from the FIFO.
     - bench ``both_resets`` (cut stack followed by a new stack)
   * - R2-5
     - medium
     - Look limit 1 and a returning footprint. The rule that drops beams of a location closed at
       its limit needs a record that the table loses when another location takes the slot.
     - A limit record lasts until another location takes the slot, the generation changes or a
       flush arrives. The same rule holds in the interface, the model and the scheduler.
     - bench ``limits`` (returning footprint)

Third review: lanes in one column
---------------------------------

The lanes moved from two by two into one column of four (top routing records 1 and 2 in runs/),
which changed the floorplan, the clock branches and the grid around them. Each case below was
measured on the layout of d7e0b10, rebuilt with ``make handoff``, and the figures come from the
floorplan review 1 record in runs/ unless the last column names another run. A case that held says
so. Fixes marked open touch the placement, scan stitching or clock tree stages or the lane's
outline, and are not made here.

.. list-table::
   :header-rows: 1
   :widths: 6 8 24 30 24 18

   * - id
     - severity
     - case
     - result
     - fix
     - covered by
   * - R3-1
     - none
     - Top pins per edge against the pitch, and each port's side against the interface.
     - Held. West 153 pins in room for 676 (2,842 um at 4.2 um), east 86 below the keep-out in
       room for 540. Every port is on the side that the interface and the integration notes give.
     - None.
     - ``check-floorplan-top``
   * - R3-2
     - none
     - Lane pins per edge, both SRAMs at the west end.
     - Held. 59 inputs and 70 outputs, each in the 328.7 um band between the SRAM halos, which
       holds 79 pins at 4.2 um. The east edge is 89% full, although no SRAM stands there.
     - None now. A shorter lane (R3-9) must let its outputs use the whole east edge.
     - ``check-floorplan-lane``
   * - R3-3
     - low
     - Nets through each 30 um lane channel. The plan says that the channels carry only scan and
       clock nets and that no net passes a lane.
     - Routing held, the plan's account failed. 17, 44 and 68 nets cross the three channels over
       the whole lane length, in the north channel on 53 of 71 Metal3 and 59 of 71 Metal5 tracks.
       392 of dispatch's 681 named cells and 85 of the mapper's 308 sit east of the lanes, so their
       nets cross back. 0 routing violations.
     - Fixed in the specification's floorplan section, which now gives the channel counts. A
       change that adds nets between the strips must look at the north channel's margin first.
     - top sign-off 2 (routing), floorplan review 1 (count)
   * - R3-4
     - none
     - Nets through the crossbar strip, where four lanes' words meet the bank pipes.
     - Held. At most 240 nets cross the 162.7 um strip, on 249 of 727 vertical tracks. Global
       routing is tightest in the pin channel of banks 4 to 7 (109%), and detailed routing ends
       clean. Flat setup from the lanes' words to the bank pipes is +3.99 ns (``u_lane3``) to
       +4.63 ns at the slow corner.
     - None.
     - top sign-off 2, flat timing
   * - R3-5
     - low
     - Every top port registered next to its pin, with the link receiver in a 120 um strip along
       the 2,842 um column.
     - Held in timing, not in placement. The median ``beam_data`` register is 111 um from its
       pin, 28 of 128 are over 200 um and ``beam_data[30]`` is 921 um away. Port skew is 0.100 ns
       against 0.5 ns and the port budgets are met.
     - Made (runs/top_ports_1.rst). The pins are placed again after global placement, and each
       link port's register moves with its buffers beside its pin: 48.8 um at worst, 927 um
       before. ``stack_ready`` has no register, since it drives the load enable of the stack
       link's output registers.
     - ``check-floorplan-top`` (every link port's register within 80 um of its pin), sign-off
       clocks and slack
   * - R3-6
     - low
     - Scan chains along the column: wire length, hold on the lane hops.
     - Held. Chains of 1,500 to 1,502 flip-flops, hold out of the lanes +0.21 ns and into them
       +0.44 ns (flat, shift, fast). Five chains cross the column twice, with hops of 1.9 to
       2.4 mm from a lane's scan output to a west-strip flip-flop, because the stitch sorts by
       global placement and legalization moves the flip-flops. Chain 0 zigzags between the bank
       pin channels (50 mm of hops against 8.7 to 13.0 mm).
     - ``flow/top/stitch.tcl``: sort west and east after detailed placement, or at the lanes'
       east edge, and band the east segment by pin channel. Made in release 1.1 for the
       crossings: the stitch splits the segments on legal positions, and the scan check counts
       each chain's crossings of the column and fails where a core chain crosses more than once.
       Before the fix 8 of the 16 core chains crossed three times on the first release 1.1
       layout, after it every chain crosses once. Banding the east segment by pin channel was not
       done.
     - ``scan-shift-top`` (crossings), ``scan-shift-selftest``, flat timing (shift)
   * - R3-7
     - medium
     - Scan enable tree from the west port to the far lane and the packetizer.
     - Held at the 40 ns shift period, but nothing times it. ``scan_en`` is a chain of 1,277
       buffers and inverters, 47 deep, 141 mm of wire. From the port it takes 13.8 ns to the
       farthest enable and 2.6 to 7.0 ns to the lanes' clock gates (flat, slow). Both sign-off
       modes hold it constant, and the flow holds it at 0 through placement and repair, so it was
       buffered for slew and fanout alone.
     - Made (runs/top_ports_1.rst). The clock tree builder gives ``scan_en`` a tree of equal depth
       right after global placement (``flow/top/place.tcl``): 3.2 to 4.9 ns to the top's enables
       and 4.3 to 5.8 ns into the lanes (flat, slow, max RC). The bound is the shift period less
       the tester's quarter, the uncertainty and the enable's setup, about 29.3 ns.
     - ``scan-enable-top`` in the whole sign-off, ``scan-enable-selftest`` in CI
   * - R3-8
     - none
     - Clock to the far lane: insertion and skew to each lane.
     - Held. The lane branch starts beside ``clk``, 183 um from ``u_lane2`` and 1,618 um from
       ``u_lane0``. The four lane clock pins arrive within 2 ps (0.780 to 0.782 ns slow), 1.210 to
       1.212 ns ahead of the top's registers against the lane's insertion of 1.216 ns. Flat, the
       lanes' registers are 0.12 ns (slow) and 0.08 ns (fast) ahead of the top's and within 3 ps of
       each other. Hold across the lane boundary is +0.21 ns at least.
     - None.
     - ``final.sram_clock.rpt`` of the top flow, flat timing
   * - R3-9
     - low
     - The top's free area and the 52% target, and whether a cheaper arrangement was overlooked.
     - The figures hold: 3.029 mm2 of free area, 810,099 um2 of cells, 26.7% (the specification
       and README still give the floorplan's 20.0%). One was overlooked. The die is set by the
       lane column and stands at the aspect's lower limit (1.250). A lane of the same core area at
       1,751 x 660 um gives a die of 10.19 mm2 instead of 10.42 and 28.9%, and 1,779 x 650 gives
       10.14 mm2 and 29.5% at 1.35. Neither comes near 52%.
     - The specification and the README now give 26.7% from the routed top. The flatter lane is
       not built: at 28.9% it leaves the 52% target and the outline goal missed, and it would need
       a new lane layout and sign-off. Both stay listed in signoff/pending.
     - ``check-floorplan-top``, the flow's ``final.area.rpt``
   * - R3-10
     - low
     - IR drop to the far lane, against 1.25% a level.
     - Held. Sign-off 0.159% at the top (1.91 mV, beside ``u_lane1``), 0.143 to 0.157 mV at the
       lanes' loads. Straps fed only at the die's west and east edges: 0.294%, 1.75 mV
       (``u_lane0``) to 2.04 mV (``u_lane3``). West edge only: 0.438%. A lane fed only where the
       top's TopMetal2 straps cross its TopMetal1 straps: 0.091% against 0.090% on its own.
     - Done: the integration notes (Supplies and IR drop) ask the chip to feed each TopMetal2
       strap at both ends at least, since the sign-off feeds them over their whole length.
     - sign-off ir at both levels, ``ir-drop-sum``, floorplan review 1 (other supply points)
   * - R3-11
     - medium
     - Keep-out in the north-east fifth: no cells and no routing below TopMetal2.
     - Held: 0 instances and 0 wires or vias below TopMetal2 in it, 11 TopMetal2 straps over it.
       But no project check held the routed top to the keep-out, its pin sides or its signal
       layers; the floorplan stage checks only macros and channels.
     - Made: ``scripts/check_floorplan_top.py`` (``make check-floorplan-top`` in make signoff, a
       self-test on a bad layout in CI), which passes on the routed top.
     - ``check-floorplan-top``, ``check-floorplan-top-selftest``
   * - R3-12
     - none
     - TopMetal2 spacing of the 10 um straps over the column and the keep-out.
     - Held: 57 lines, the closest pair 40.00 um apart.
     - None.
     - ``tm2-spacing-top``
   * - R3-13
     - none
     - Macro orientation and lane channel widths.
     - Held: lanes R0, banks R0 and MX with their pins facing the pin channels, channels 29.40,
       29.40 and 29.82 um.
     - None.
     - floorplan stage, ``check-floorplan-top``
   * - R3-14
     - none
     - Drain, FIFO and packetizer under the keep-out, and the ``pkt_clk`` domain.
     - Held. Their cells lie between the banks (top at 1,708.5 um) and the keep-out (2,309.6 um)
       beside the east edge, with the stack pins at 1,778 to 2,068 um. ``pkt_clk`` arrives at
       0.767 ns (slow) with 0.023 ns of skew over its 91 port registers. ``scan_in[16]``, which
       the interface puts on the west edge, runs 4.7 mm to the FIFO.
     - None.
     - sign-off clocks and slack

Fourth review: the release 1.1 floorplan
----------------------------------------

The lane was made flatter and the top repacked around it, with strips sized from measured figures
(top packing 2 in runs/). The plan was reviewed from the requirements and the specification alone,
on its text of that day, which gave a lane of 1,768.80 x 642.60 um. Each case was worked with the
plan's figures and the kit's views. The results were then checked on the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 8 24 30 24 18

   * - id
     - severity
     - case
     - result
     - fix
     - covered by
   * - R4-1
     - medium
     - The lane's utilization after the tree and repair. The plan sized the core for the placed
       cells at 52%, but its routed cells, 453,600 um2, cover 54.0% of the core less the SRAMs,
       over the specification's 53%, which the lane's outline goal also counts on routed cells.
     - Confirmed on the layout (453,605 um2 of routed cells).
     - Made: 159 rows and a core of 1,747.68 um, so the lane is 1,788.00 x 646.38 um (1,155,727
       um2) and its routed cells cover 52.7% (runs/lane_route_2.rst). The top grew from 9.78 to
       9.88 mm2.
     - lane floorplan check (placed, 50.9%), lane sign-off goals
   * - R4-2
     - low
     - Hold on the lanes' ports with the lanes 94 to 98 ps early at fast: the lane's port budgets
       bound only the maximum delay, and a lane's scan output into the first top flip-flop has
       about 0.12 ns of clock to output and wire.
     - The plan's layout was not timed flat. After R4-1, with the lanes 49 to 53 ps early at
       fast, flat timing passed with hold +0.155 ns into the lanes and +0.167 ns out of them.
     - Made anyway with the lane clock balance below: the lanes are now 14 to 18 ps early at
       fast, and flat hold is +0.119 ns into the lanes and +0.199 ns out of them at fast.
     - flat timing (both modes and corners)
   * - R4-3
     - low
     - The lane clock balance did not keep the choice with the smallest skew, or its measure was
       not defined.
     - The plan's text was loose: the search chose on the estimate of the lane's view, which
       flat timing found 17 ps early at slow. On the final layout the lanes were 49 to 59 ps
       early at slow by flat timing, over the 50 ps aim.
     - Made: the measure is defined in the specification (Clocks), the estimate is corrected by
       the offset flat timing measured, and the branch's own buffers join the search. Flat
       timing now puts the lanes -1 to +9 ps from the top's registers at slow and 15 to 19 ps
       early at fast.
     - route stage balance, flat timing
   * - R4-4
     - low
     - The lane channels carry more than the mapper's and dispatch's nets: ``buffer_release``,
       ``drop_valid``, the clock trunk, resets and the scan enable and test mode trees must
       cross there too, and the channels were the one region without a track budget.
     - Held: 160 nets cross the column on the final layout, against 342 tracks on Metal3 and
       Metal5 in the three channels, and the router left no violation.
     - The specification now lists what crosses and gives the track budget.
     - sign-off routing, drc
   * - R4-5
     - low
     - Text: chains "of about 1,200 flip-flops" where the lane has 4,216 in four chains;
       7,312 and 7,309 flip-flops for the top in two places; which side of the column each top
       scan segment stands on; no TopMetal2 or lane TopMetal1 width and pitch.
     - The plan was stale or silent.
     - Made: 1,053 to 1,055 a chain, 34,693 cells with 7,312 flip-flops (the synthesis of the
       frozen RTL), the segments on both sides of the column, and the straps' widths and pitches.
     - None.


Findings of release 1.2
-----------------------

Release 1.2 changes the base layers (spare cells, planned control trees, fill and the top's
TopMetal2 pitch) and closes tests that release 1.1 left open. The plan of these changes was not
put to a separate review. The cases below were found by the mutant draws, the kit's extra rules,
the density deck and the timing of the filled layouts, and each was worked through on the layout
or the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 8 24 30 24 18

   * - id
     - severity
     - case
     - result
     - fix
     - covered by
   * - R5-1
     - low
     - A start or drop of a waiting beam in the cycle that the next beam's last sample is written:
       the buffer must keep counting the new beam.
     - No bench run made the two meet (the sample came at least 11 cycles after the start), so
       the lane's mutant 98 survived release 1.1.
     - Made: bench run ``start_sweep`` sweeps that last sample across the start of a beam waiting
       for a drain. The lane's mutants 10, 27 and 5 are proved (tests/mutants, Range lane). The
       lane's second draw reaches 27 of 30 and 17 of 20. Of its survivors, 4, 102 and 103 change
       the ports only in cases that the top never makes and are caught by the lane's unit tests,
       not by the top's testbench, and 0, 14 and 104 are proved, 104 in parts.
     - lane mutants check, ``lane_mutants.py``, ``lane_seed2.py``, runs/mutants_3.rst,
       runs/mutants_6.rst
   * - R5-2
     - medium
     - The second mutant draw reached 25 of 30. A dispatch that held lane 3's starts to a
       256-cycle grid, and a core reset synchronizer without its test-mode bypass, both passed
       every run.
     - No run looked at the rate of dropped beams or at the reset in test mode.
     - Made: the limits runs check a stream of dropped beams at 192.5 cycles a group at most, and
       the core reset run checks that ``beam_ready`` rises two edges earlier in test mode.
       Mutants 10, 17 and 21 of that draw are proved equal, 21 under a scheduler rule that is
       not proved. Its control survivors are proved equal too: 103 under the stacker's contract,
       whose bank order rules are not proved, and 109 for packetizer resets over one ``pkt_clk``
       edge.
     - limits and core_reset runs, second-draw proofs, runs/mutants_4.rst, runs/mutants_6.rst
   * - R5-3
     - low
     - The proofs of mutants 7 and 27 assume the stacker's queue rules.
     - The lane queue rules are now proved on the top (``top_contract_queue_lanes``). The bank
       order rules still are not: their induction gave no answer in 1,000 s.
     - Made for the lane queues. The bank order rules stay assumed, and the RTL asserts them in
       every bench run.
     - ``make mutant-proofs``, runs/mutants_5.rst
   * - R5-4
     - medium
     - The lane must meet the kit's TopMetal2 density on its own, under the top's TopMetal2 straps.
     - At a 50 um strap pitch each of the four lanes saw the straps at another offset, only 4.32 um
       bands were free across all four, and the lane alone had 0% TopMetal2 against 25%.
     - Made: the top's strap pitch is 95.76 um, a seventh of the lane pitch, so every lane sees
       the same bands and fills TopMetal2 between them.
     - sign-off drc with ``density = true`` at both levels
   * - R5-5
     - medium
     - Fill boxes of two neighbouring free areas of one layer, each laid on its own grid.
     - They stood as close as 0.285 um against MnFil.b's 0.42 um, 110 times in the lane, and only
       the kit's extra rules hold the fill-shape rules.
     - Made: boxes that stand closer than the fill spacing to another are dropped after fill.
     - sign-off drc with ``extra_rules = true`` at both levels, runs/extra_rules_1.rst
   * - R5-6
     - medium
     - Fill beside the top's long nets from the west strip across the lane column.
     - Extracted as a grounded net, the fill took the top's slow setup in the functional mode
       from +0.752 to -0.219 ns, on mapper paths that drive 1.8 mm wires.
     - Made: the top's fill keeps 1 um from its own wires on Metal2 and Metal3 and 2 um on
       Metal4 to TopMetal1 (2 um on every layer broke two density windows), and 2 um from the nets
       of every path under 1.0 ns of setup or 0.1 ns of hold slack on their metals and the metals
       above and below. The bound is +0.650 ns. A floating fill couples less, which was not
       extracted.
     - ``make fill-timing-top``, which fails on any negative slack, runs/fill_1.rst and
       runs/fill_2.rst


Findings of release 1.3
-----------------------

Release 1.3 wires the reserved-bit rule into spare cells in metal alone (specification, Release 1.3
change). The change plan, with the rule, the gates, the clusters, the new paths and their slack and
the behaviour in scan shift, test mode and across a core reset, was given to one reviewer with no
part in it, working from the requirements, the interface and the plan. The reviewer traced the
release 1.2 netlist and DEF by script and ran one timing session of its own at the slow corner. The
plan was then changed as below before the database patch was run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 24 30 24 18

   * - id
     - severity
     - case
     - result
     - fix
     - covered by
   * - R6-1
     - medium
     - The plan's ``accept`` (net ``_05517_``) with ``config_pending`` high, a pending kind of
       ``EVENT_BEAM`` and a look-limit word with bit 6 set at the head.
     - ``_05517_`` is ``in_group``'s set term, ``command_valid && command_kind == EVENT_BEAM``,
       not the beam branch. The netlist would set ``beam_error`` where the patched RTL does not.
       Reset never reaches the state, but a register-by-register proof from any start can fail.
     - Made: the change takes the west-strip term ``net8858`` and gates it with
       ``config_pending`` low through the inverter beside that flip-flop, which is exactly the beam
       branch. The RTL patch stays as the rule is written.
     - sign-off equiv and rtl on the release 1.3 configuration
   * - R6-2
     - medium
     - ``make spare-maps`` on the changed top.
     - The map fails every spare whose output drives a net, so it would fail the 29 taken spares.
     - Made: the map reads the change stage's list of rewired pins, marks those spares as taken,
       checks that each drives a net and takes no other cluster's tie, and counts what each
       cluster has left.
     - ``make spare-maps``, ``make spare-map-selftest``
   * - R6-3
     - low
     - The path through ``beam_error``'s release 1.2 data input ``D_1.2``.
     - The plan left it out. It had 1.33 ns and gains the mux2 and about 450 um of wire, so it
       becomes the thinnest of the new paths. "Five or more gates on every new path" was false.
     - Made: the plan gives its slack, and the change stage reports every path into
       ``beam_error``. Hold on it only grows.
     - ``change.timing.rpt``, sign-off slack, runs/change_1.rst
   * - R6-4
     - low
     - Where the group pop is decoded.
     - Its main term is decoded in the west strip, 60 um from cluster 29, so the plan's
       ``accept`` crossed the lane column twice (1.85 mm east, 2.05 mm back).
     - Made with R6-1: the pop is taken in the west strip and the east cluster is not used.
     - runs/change_1.rst
   * - R6-5
     - low
     - The north-south runs of 300 to 880 um held to Metal5 and TopMetal1.
     - Metal5 runs east to west in the technology LEF, so only TopMetal1 serves them.
     - Made: those three nets are held to TopMetal1.
     - ``change.changes.rpt``, sign-off routing
   * - R6-6
     - low
     - Finding a ``head_data`` net by its fan-in.
     - Bits 6, 7, 8, 10 and 11 also have buffered copies with the same fan-in, and the fan-in
       says nothing of polarity. The reviewer evaluated the 24 multiplexer outputs and found each
       in true polarity.
     - Made in part: the patch takes the first such net after ``pin_data[i]``, which is the
       multiplexer's output. Polarity and function rest on equivalence, not on the patch.
     - sign-off equiv and rtl
   * - R6-7
     - low
     - The specification's Changes after routing.
     - It still said that neither level places spare cells.
     - Made: the sentence is gone.
     - None.
   * - R6-8
     - low
     - Bits 9 and 10 lie 45 um from cluster 11.
     - They go to cluster 18, about 300 um away, since cluster 11 takes eight of the ten bits
       near it. Their nets keep 3.5 ns or more.
     - Made: the plan says so.
     - change stage timing


Review of the 125 MHz grade
---------------------------

The plan of the 125 MHz grade (specification, Speed grade 125 MHz) was reviewed by one reviewer
with no part in it, from the requirements, the interface and the plan, with the RTL and flow
changes that the plan describes and release 1.3's timing at 8.0 ns (runs/speed_125_baseline.rst).
The reviewer ran the unit tests, the top-level testbench at 8.0 ns, a synthesis of the top at
8.0 ns and a timing session on its netlist. Each fix was then made as the last two columns say.

.. list-table::
   :header-rows: 1
   :widths: 6 8 24 30 24 18

   * - id
     - severity
     - case
     - result
     - fix
     - covered by
   * - R7-1
     - medium
     - Bank 6's read bit 8 on release 1.3's layout at 8.0 ns. Its flip-flop stood away from
       ``A_DOUT[8]``, and repair put two buffers between them.
     - The derated read and the early branch leave 0.398 ns for the wire from pin to flip-flop,
       and the two buffers take 0.667 ns, so the bit reads -0.269 ns. On that layout 53 of the
       512 read bits passed buffers. The plan gives the fix as flip-flops at their pins with no
       buffer between, but no stage of the flow places them there or keeps repair off those
       nets, so the new layout can repeat the miss.
     - After global placement each read data flip-flop is moved to its pin and held through the
       detail stage with the port registers, and its net is kept from every repair
       (``flow/top/place.tcl``). The top's floorplan check fails a read bit that passes another
       cell or whose flip-flop stands over 60 um from its bank.
     - Top floorplan check (512 bits straight into flip-flops on the grade's layout) and its
       self-test (a buffered bit and a flip-flop 296 um away fail); top sign-off setup
       (runs/speed_125_pass_1.rst).
   * - R7-2
     - medium
     - The figures that decided two of the RTL changes: the lane's and the top's synthesis
       estimates at 8.0 ns, the top's miss on the mapper (-0.242 ns routed) and on its reset into
       the lanes (-2.07 ns at placement), and the figures that the aims at placement promise.
     - Each is cited to runs/speed_125_place_1.rst, which no branch of the repository holds.
       The lane reset register and the two-stage product rest on figures that cannot be
       checked, and the -2.07 ns path is not named.
     - The record of those layouts is committed, with the failing paths, the changes tried and
       the figures before and after each.
     - runs/speed_125_place_1.rst
   * - R7-3
     - low
     - The worst paths of two classes in the plan's table, on release 1.3's layout:
       ``u_mapper.stage3_quadratic[5]`` to ``u_mapper.mapped_delay[14]`` (-0.443 ns) and
       ``u_dispatch.head_value[1]`` to ``u_scheduler.lookup_behind`` (-0.185 ns).
     - The first is stage 4's sum, not the 16 by 11 bit product that the table gives as its
       cause. The second runs from dispatch's head register across the lane column into the
       table lookup and the footprint compare. None of the three RTL changes touches either
       path, and both stay in one cycle. Synthesized at 8.0 ns and timed without wires, they
       keep +3.14 and +3.88 ns, so both failed on slow adders and wire, which the table's fixes
       for them do not address.
     - Both paths have their own rows in the plan's table. On the grade's placed layout the sum
       has +0.964 ns and the scheduler path +0.033 ns, the top's thinnest placed path; a copy of
       the head beside the scheduler is named in the plan for a miss after routing.
     - Specification, Speed grade 125 MHz; runs/speed_125_place_1.rst; top sign-off setup.
   * - R7-4
     - low
     - The 300 um of rows north of the lane column, with the lane of 1,788.00 x 646.38 um.
     - The core grows to 2,958.4 um in height, the die falls below the aspect's lower end of
       1.25, and the floorplan widens the crossbar strip from 146 to 249.4 um. The die goes from
       3,651.36 x 2,706.48 um (9.88 mm2) to 3,755.04 x 3,005.10 um (11.28 mm2), with an aspect
       of 1.2496 after snapping. The free area grows from about 2.5 to about 3.8 mm2, so with
       release 1.3's cells the top's utilization falls from about 33% to about 22%. The plan derives none of this, and
       the specification's Floorplan still gives release 1.3's outline.
     - The plan derives the outline (3,756.48 x 3,005.10 um) and the utilization (about 23%),
       the pending row gives the measured figure, and the floorplan adds a site of width where
       snapping leaves the aspect under 1.25.
     - Specification, Speed grade 125 MHz; top floorplan report; signoff/pending
       (``top_utilization``).
   * - R7-5
     - low
     - A testbench written from the interface for the 125 MHz grade.
     - The interface gives ``clk`` as 9.6 ns in ``func`` and calls 89.2 cycles a beam the
       18.2 kHz burst rate, and the specification's opening and its Levels and clocks give
       9.6 ns. Make builds the grade and the bench runs it at 8.0 ns, where 89.2 cycles a beam
       is a 21.9 kHz burst rate. The specification's Clocks still leaves about 2.5 ns of the bank
       read for wire and setup, which is 0.75 ns at 8.0 ns.
     - Both grades' core periods stand in the interface's clock table and in Levels and clocks,
       89.2 cycles is given as a count kept from 9.6 ns (21.9 kHz at 8.0 ns), and Clocks gives
       the bank read's time for wire and setup at each period.
     - Interface, Clocks and resets and Throughput; specification, Levels and clocks and
       Clocks.

The RTL changes were worked through without a finding. A configuration is accepted only while
the mapper is empty and is loaded one edge after it is accepted. The mapper's copy follows one
edge later, and a group that follows at once reaches stage 2 three edges after the load, so the
copy is current for every beam and look limit. The copy has no reset but follows the reset values
within the reset's four edges, for a reset in any cycle of a coefficients packet (new link unit
test ``config_reset``, which fails when the copy holds its old value across a reset). The
registered space flags equal their compares in every cycle, reset included, at a full queue and
at credits of 0 and 2. The low 20 bits of the two-stage product equal those of ``c2*d*d``. After
a core reset a lane leaves reset one edge after the core, and the earliest sample reaches its
ports three edges later. In test mode and in scan shift the lanes' resets follow ``rst_n``
through one gate each, whatever the reset registers hold. ``LANE_LATENCY`` (282, even), the
five-cycle path from lane to bank, the port budgets (3.8 and 4.2 ns, 4.8 and 3.2 ns, 2.0 ns) and
the bank read's arithmetic were recomputed and hold. The unit tests and the top-level testbench
at 8.0 ns pass, with 63.63 and 71.25 cycles a beam.

Review of the core-reset announcement mend
------------------------------------------

The mend (interface, Stack link and Resets; runs/announce_reset_1.rst) was reviewed by one
reviewer with no part in it, from the requirements, the plan, the interface, the specification,
the protocol document and the changed RTL. The reviewer worked each case in scratch simulations
of the drain, the FIFO and the packetizer, and ran the top-level testbench at 8.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 8 24 30 24 18

   * - id
     - severity
     - case
     - result
     - fix
     - covered by
   * - R8-1
     - medium
     - ``clk`` at 8.0 ns and ``pkt_clk`` at 8.5 ns, which the interface allowed. ``pkt_rst_n``
       rises 4.04 ``pkt_clk`` periods before ``rst_n``, and the crossing from the packetizer's
       synchronized reset to the drain takes 1.5 ns.
     - ``packet_rst_n`` reaches the drain's synchronizer just after its last sample, so the flag
       records the packetizer in reset and no empty cut stack is sent. The receiver's last stack
       had number 0, so it discards the new stack 0. The rule holds only while the crossing's
       delay and setup stay below twice the difference of the periods.
     - The constraints bound the crossing by half the core period and the reset ports by a
       quarter of it in functional use, and the interface asks for ``pkt_clk`` at 1.5 times the
       period of ``clk`` or more, which leaves 2.0 ns less the skew at the grade.
     - Interface, Clocks and resets; specification, Clocks (derivation); testbench runs at
       8.0 and 16 ns.
   * - R8-2
     - medium
     - ``pkt_clk`` at 9.6 ns against ``clk`` at 8.0 ns, with the stack link stalling and the read
       pointer's bit 0 arriving 2.5 ns ahead of the others.
     - The FIFO's write side returns one credit a ``clk`` cycle, and two pointer steps that land
       in one cycle lose a credit for good; after 12 stacks the drain held 1 of its 16 credits.
       Older than the mend. At 16 ns against 8.0 ns nothing was lost with 7.8 ns of spread.
     - The write side returns as many credits as the synchronized pointer has moved. Every
       release before the mend carries the fault (release notes).
     - Specification, Clocks; stack FIFO unit test (``make -C tests/unit/stack fifo``).
   * - R8-3
     - low
     - The reset check, whose testbench is locked, releases both resets together with
       ``stack_ready`` unknown.
     - That order breaks the joint-reset rule, so the core owes no announcement and the check
       never meets it. In the legal order an unknown ``stack_ready`` makes the announcement's
       handshake, and ``stack_sop``, unknown.
     - None, since the check is locked. Listed as a weakness.
     - README, open items.
   * - R8-4
     - low
     - The texts of the reset crossing.
     - The sign-off configuration's reason and the specification's Resets called the other
       domain's synchronized reset a synchronous clear alone, and the interface said that
       ``rst_n`` clears every register of the ``clk`` domain, though the drain's flag is loaded
       while the core is in reset.
     - Each text names the drain's flag.
     - Specification, Resets; interface, Resets; ``signoff/rcmc_125.toml``.

The reviewer found sound, at 8.0 and 16 ns (and 24 ns where it applies): the sample point of the
flag (one to two ``clk`` periods before ``rst_n`` rises, one more where the core's reset
synchronizer resolves late), a packetizer reset at every offset from inside the core reset to
3 us after it, two core resets close together, a core reset at random points of a stack followed
by a packetizer reset during the cut completion, with and without stalls, words held across a core
reset, the handshake after a minimum-length core reset, the discard rule against every sequence
above, scan and test mode, and the crossing rules. Real metastability and gate-level four-state
runs were not covered.
