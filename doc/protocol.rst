Protocol models
===============

The location scheduler, the bank pipes and the drain share the location table and the banks, and
their rules decide what ends up in every stack. We checked that protocol in two small Murphi models
before writing the scheduler RTL. Model A (``protocol/scheduler.m``) has the scheduler, the lanes'
windows, one bank, the drain, the packetizer and a receiver as processes that exchange messages.
Model B (``protocol/bank_pipe.m``) follows one bank and its read-modify-write pipe cycle by cycle.
Both are checked with Rumur by ``protocol/run.sh``, which compiles each generated checker with
``cc -O2 -mcx16 -pthread`` and fails on any error, deadlock, uncovered ``cover`` or a run over five
minutes. ``protocol/run.sh mutants`` removes one rule at a time and expects each check below to
fail.

Model A: messages
-----------------

The model is the smallest system in which requests collide: two lanes, two slots that share one
bank, three locations (0 and 2 share slot 0), a look limit of 2 after reset that a look limit
event can lower to 1, and one drain. The link sends a stream of four items in link order, chosen
freely from beams (either lane, any location), flushes, a new burst (footprint 1 or 2), a
configuration packet, a look limit, a core reset and a packetizer reset, the last five at most once
each. The stream always ends with one more flush, so that every stack leaves.

.. list-table:: Processes and messages
   :header-rows: 1

   * - process
     - takes
     - sends
   * - link
     - event ready
     - beam, new burst, flush, configuration, look limit
   * - scheduler
     - events, window done, drain done
     - grant or drop, drain request
   * - lane windows
     - grants
     - bank writes, window done
   * - drain
     - drain request, acknowledge
     - header, gate words and trailer into the FIFO, request, drain done
   * - packetizer
     - FIFO words, request
     - stack words on the link, acknowledge
   * - receiver
     - stack words
     -

A stack is three words in the model (header, one gate word that carries the set of looks in the
slot, trailer) and the FIFO holds two. A message that a process does not expect in its state stops
the check, for example a window done for a lane with no window, a drain done for a slot that is not
being drained, a trailer before its header or an acknowledge that the drain is not waiting for.
Idle fields are undefined, so that a read of one is also an error.

The model keeps a second table that applies the stacking rules of the interface document
atomically, one event at a time in link order. The scheduler's own table, with an entry that still
carries a new burst's mark read as closed behind the footprint, must equal it in every state.

.. list-table:: Properties of model A
   :header-rows: 1

   * - group
     - property
   * - ownership
     - a slot's bank words hold looks of its own location only
   * - ownership
     - no window writes a slot that is being drained
   * - ownership
     - a drain is requested and reads only when every window of its slot is done
   * - data
     - every granted look reaches its location's stack exactly once (counted at the receiver, which
       discards a stack whose number equals that of the last stack it received complete, unless a
       cut trailer came after that stack, and keeps that number through a packetizer reset)
   * - data
     - a dropped look reaches no stack, and a look of a slot lost to a core reset reaches none
   * - data
     - the drained gate word holds exactly the looks granted to that stack
   * - order
     - the scheduler's table equals the link-order table in every state, so a flush or footprint
       close never overtakes an earlier beam and no later beam overtakes it
   * - order
     - two stacks of one location reach the receiver in the order in which they were opened
   * - deadlock
     - no state without a successor before the end, and from every state the run can finish with
       every event taken and every stack acknowledged (Rumur ``liveness``)

The covers confirm that the interesting cases are reached: a beam waiting for the drain of its
slot, a beam that needs the slot of another open location, the grant path meeting an entry behind
the footprint before the sweep, a drop at a limit record, two windows on one slot, a stack sent
again after a packetizer reset, the empty cut stack sent again after a packetizer reset and a stack
cut by a core reset.

Decisions taken in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stacking rules leave the scheduler's own mechanism open. These are the choices that the model
checks and that the RTL follows.

- A new burst marks every open entry and is then done. A sweep visits one entry a cycle and
  closes a marked entry behind the footprint with reason 1. Until the sweep reaches it, the grant
  path treats a marked entry behind the footprint as closed with reason 1 and closes it itself. An
  entry that opens after the new burst carries no mark. A following new burst, flush or
  configuration packet waits until the sweep has finished.
- The grant path looks up the beam's slot and decides in the next cycle. In the model a decision
  is taken only on a lookup that no write to that slot (grant, close, sweep, drain done) has
  touched since, however old it is. The RTL's lookup is one cycle old, so it retries only after a
  decision or a close of all entries. A drain done in that cycle leaves a lookup of a closed slot,
  which only waits, and a sweep write leaves a marked entry whose decision equals the sweep's
  result. The stale lookup case below needs both of those writes between lookup and decision.
- The RTL registers the decision's entry write and lands it one cycle later. Until then a lookup
  of that slot counts as stale and a new burst, flush or configuration packet waits, so no one
  sees the table between the two.
- Any closed slot without a running window may be drained next. The model leaves the choice free,
  so any arbiter is covered.
- The drain and the packetizer use a four-phase request and acknowledge. The drain raises the
  request with a stack's header. The packetizer raises the acknowledge once it has sent a trailer
  that it read from the FIFO while the request is high, and lowers it when the request falls. The
  drain reports drain done when it sees the acknowledge, and takes the next request only after the
  acknowledge has fallen. Both resets clear both signals.
- After a core reset the drain sends an empty cut stack before any other (header with location 0
  and sequence number 0, zero gate words, trailer with the cut bit). It takes no sequence number,
  so the first stack after it also has number 0. The packetizer acknowledges it like every stack
  that it read from the FIFO, and a packetizer reset before the acknowledge makes the drain send it
  again. A stack whose header the packetizer has sent when the core reset reaches it is completed
  by the packetizer with zero gate words and a cut trailer, which it never acknowledges, and the
  empty cut stack follows. The packetizer makes no empty cut stack of its own.
- A location that closes at its limit leaves a limit record from that look on. A flush or
  configuration packet that arrives while its stack is still being drained removes the record, so
  the slot is free after the drain. The scheduler keeps one bit per entry for this.
- Windows of one bank write it in grant order. That stands for the 256-cycle bank rule, which
  model B checks at cycle level.

What model A leaves out
~~~~~~~~~~~~~~~~~~~~~~~

Time is not modelled: even cycles, the 256-cycle bank and lane spacing and the drain's free cycles
are in model B. Each reset is one step that clears both of its domains' sides at once, which the
minimum reset length of four periods of each clock allows. The packetizer is therefore always
running when a core reset ends, and the empty cut stack is always owed. The RTL owes it only when
the packetizer was out of reset as the core reset ended, which the interface's rule for joint
resets makes the case. A word that waits on a stalled link counts as sent, since the receiver takes
it later unchanged, so a trailer held across a core reset is a trailer sent before it. The
acknowledge reaches the ``clk`` domain one step late, while the request is seen at once. Sequence
numbers count modulo 8, the footprint test is ``L < F`` on small locations instead of the signed
16-bit difference, a lane holds at most two granted windows and generations count modulo 2.
Streams are four items long because five items take more than five minutes (43 million states).

Model B: bank pipe
------------------

Model B runs one bank clock by clock with the pipe of the specification: the lane word is
registered at ``t+1``, read at ``t+2``, the read data registered at ``t+3``, the saturated sums at
``t+4`` and written at ``t+5``, with no forwarding and no stall. The design's sizes are scaled down
so that the phases stay the same.

.. list-table:: Scaling in model B
   :header-rows: 1

   * - item
     - design
     - model
   * - words in a window, one every second cycle
     - 128
     - 4
   * - grant spacing on one bank
     - 256
     - 8
   * - grant to first lane word
     - ``LANE_LATENCY`` (even)
     - 2
   * - accumulator
     - 32 bits, saturating
     - 3 bits, saturating at 7
   * - drain reads a stack
     - 256 (every word twice)
     - 8
   * - FIFO
     - 16 words
     - 2 words

Two lanes each get one beam, which reaches the scheduler at any cycle up to 12. Grants are given on
even cycles, in link order, at least 8 cycles after the bank's last grant, so windows may abut. In
the first scenario both beams are looks of one location in slot 0, and slot 1 holds a closed stack
from before whose drain runs while the windows do. In the second the first beam's location closes
at a look limit of 1 and drains while the second beam opens slot 1. A flush arrives at any cycle
after the second grant, up to cycle 24. The drain reads a closed slot without a window, only in a
cycle in which no pipe stage reads or writes the bank, and only while the FIFO has room. The
packetizer may hold back a FIFO word for up to six cycles in all.

The model checks that no read meets a write in flight to the same word, that no bank cycle has two
users and no pipe gets two lane words in one cycle, that the drain never reads a slot with a window
or a write in flight, that every drained word is the sum of its looks (the first look writing
instead of adding) and that every window and drain has finished by cycle 60. It covers abutting
windows, a drain read between two windows, a drain waiting for FIFO room and a drain running while
a window writes.

What model B leaves out: the other seven banks, the crossbar, the header and trailer words and the
handshake (the slot is freed at the drain's last read).

Note that a window uses every cycle of its bank, reading on the even and writing on the odd
cycles, so a drain makes progress on a bank only between its windows. With the mapper's
consecutive locations, consecutive beams go to consecutive banks and each bank gets a window at
most every 512 cycles in steady state, which leaves it about half of its cycles free.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
   * - A, messages
     - 5,018,264
     - 16,244,775
     - 93 s
   * - B, bank pipe
     - 16,164
     - 26,567
     - below 1 s

Both pass, and ``run.sh mutants`` reports every mutant caught.

Counterexamples and bench cases
-------------------------------

The first counterexample came from the model as first written, whose drain started numbering at 0
after a core reset and sent nothing else. The second was not found by the models at first: their
reference kept the limit record of a stack that was still being drained when a flush came, the
same misreading as the scheduler RTL, and the top-level testbench found it. The reference now
follows the stacking rules, and removing the rule from the table gives the trace below. The others
come from removing one rule of the design. Each is a bench case for the scheduler unit test or the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - case
     - trace
     - bench case
   * - core reset between stacks
     - A stack with number 0 is sent complete. A core reset comes while the link is idle, and the
       next stack again has number 0. The last stack that the receiver took complete had number 0
       and no cut trailer came after it, so it discards the new stack and its looks are lost.
     - Send one stack, assert ``rst_n`` for the minimum length between stacks, then send beams of
       another location and flush. Expect a cut stack first, then the new stack, and check that
       the receiver keeps it.
   * - flush during a limit drain
     - A configuration packet, then a beam of location 2 closes at a look limit of 1. A flush
       arrives while its stack is being drained, and a scheduler that keeps the limit record drops
       the next beam of location 2.
     - Look limit 1, a beam, a flush before its stack has left, then two beams of the same
       location. Expect the first granted as a first look and the second dropped.
   * - acknowledge still high
     - The drain goes idle at drain done without waiting for the acknowledge to fall. It takes the
       next request, and the acknowledge of the first stack frees the second slot before its
       trailer has been sent.
     - Drain two stacks back to back with a slow stack link. Check that ``drain_done`` of the second
       comes after its trailer has been taken.
   * - drain during a window
     - Look limit 1. The first look closes its location at the grant, and a drain requested at once
       reads the slot before the window has written it.
     - Look limit 1, one beam. Check that ``drain_valid`` rises only after ``window_done`` of that
       lane.
   * - sweep without marks
     - A new burst with footprint 1 is followed by a beam of location 0, which opens slot 0. A
       sweep that closes every open entry behind the footprint closes it with reason 1, though it
       opened after the burst.
     - New burst with footprint 1, then a beam of location 0. Check that the slot stays open and a
       later flush closes it with reason 3.
   * - flush overtakes the sweep
     - A beam opens location 0, a new burst with footprint 1 follows, and a flush is taken before
       the sweep reaches slot 0, which then closes with reason 3 instead of 1.
     - Open a location, then send a new burst that puts it behind and a flush at once. Check reason
       1 on the drain request.
   * - limit record lost
     - Look limit 1. Location 0 closes at its limit and drains. Freeing the slot instead of keeping
       a limit record lets the next beam of location 0 open a second stack.
     - Look limit 1, two beams of one location. Check that the second is dropped, and that a flush
       or a configuration packet removes the record.
   * - stale lookup
     - Slot 0 holds location 0, marked by a new burst with footprint 2. A beam of location 2 looks
       up slot 0. The sweep closes slot 0, the drain sends it and frees it, and a decision from the
       old lookup would close the free slot again.
     - New burst that puts an open location behind, then a beam that needs its slot. Check that the
       beam opens the slot in the first decision after ``drain_done`` and that no second drain of
       the slot is requested.
   * - grant on an odd cycle
     - A window that opens on an odd cycle reads in the write cycles of the window before it.
     - Check in every run that ``grant_valid`` is high only on even cycles.
   * - windows closer than 256 cycles
     - Two windows on one bank at a spacing below the window length give the pipe two lane words in
       one cycle.
     - Two beams on slots of one bank, presented together. Check that the grants are at least 256
       cycles apart.
   * - read during a write in flight
     - With the second window's words in another order, its first read meets the first window's
       last write in flight.
     - Covered by the stacker's assertion in every run with abutting windows on one bank.
   * - drain in a window cycle
     - A drain that reads in any cycle shares a cycle with a window's read or write.
     - Drain a slot of a bank while another slot of that bank has back-to-back windows.
   * - first look adds
     - A first look that adds to the old bank contents leaves the previous stack's sums in the new
       one.
     - Reuse a slot for a new location and compare its first stack gate by gate.

The scheduler's unit test (``tests/unit/scheduler``) runs seven of these cases against the RTL:
``flush_in_drain``, ``sweep_marks``, ``flush_after_burst``, ``limit_record``, ``stale_lookup``,
``drain_after_window`` and ``bank_spacing``. Its ``generation`` case adds one that model A reaches but that no directed
case had: a location closes at its limit, a configuration packet arrives before its drain is
done, and the limit record left by the drain is of the old generation, so the next beam of that
location opens a new stack. The other cases need the drain, the packetizer or the stacker and
belong to the top-level testbench.
