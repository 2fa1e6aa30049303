Design review
=============

The plan was reviewed twice from the requirements and the plan alone. Each finding was worked as
a concrete case, and the plan now contains every fix below. The last column names the test, run,
model or script that covers the finding. Bench runs are the ``+test=`` runs of the top-level
testbench, and the protocol models are described in the protocol document.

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
       discards a stack whose number it already received complete.
     - bench ``pkt_reset``
   * - R2-4
     - high
     - A core reset cuts a stack while ``stack_ready`` is low. A new stack's request arrives before
       the cut trailer goes out, and the cut trailer acknowledges the new stack, which frees its
       slot with most of its words unread.
     - A cut stack is never acknowledged. The packetizer acknowledges only the trailer of a stack
       that it read from the FIFO.
     - bench ``both_resets`` (cut stack followed by a new stack)
   * - R2-5
     - medium
     - Look limit 1 and a returning footprint. The rule that drops beams of a location closed at
       its limit needs a record that the table loses when another location takes the slot.
     - A limit record lasts until another location takes the slot, the generation changes or a
       flush arrives. The same rule holds in the interface, the model and the scheduler.
     - bench ``limits`` (returning footprint)
