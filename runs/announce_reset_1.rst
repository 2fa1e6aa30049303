Lost core-reset announcements
=============================

Every core reset must reach the stack link's receiver as a cut trailer, so that the numbering that
restarts at 0 is never taken for a repeat (interface, Stack link). In every release up to 2.0 two
legal sequences let a core reset pass without one:

- a packetizer reset while the empty cut stack that announces the core reset is on the link, in
  the two ``pkt_clk`` cycles after ``rst_n`` rises before it starts, during the cut completion of a
  stack that the core reset cut, or during the power-up announcement;
- a trailer offered on a stalled link when the core reset comes, and taken after it.

A receiver then keeps the number of the last stack before the reset and discards a new stack of
that number, so its looks are lost with nothing to flag it.

Cause
-----

The packetizer made the empty cut stack itself and acted on a core reset only while its
synchronized view of it (``core_clear``) was high. Nothing recorded that an announcement was still
owed. Its own reset cleared the flags of a cut or announcement in progress, and for three cycles
after that reset it ignored ``core_clear``, by which time a minimum-length core reset was over. A
held trailer leaves ``word_index`` at 0 and ``load`` low, so neither flag was set before
``core_clear`` fell. Model A checked a different mechanism, in which the drain sends the empty cut
stack through the FIFO and the packetizer acknowledges it, so it could not find the fault.

Mend
----

The RTL now has model A's mechanism.

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 2b7628f
     - The drain owes an empty cut stack after a core reset and sends it through the FIFO before
       any slot: a header with 0x5A and every other bit zero, 128 zero gate words at every second
       ``clk`` edge, as gate words come, and a cut trailer. It raises its request as for any stack,
       takes no slot until the trailer is acknowledged, and sends it again after a packetizer
       reset. It takes no sequence number. The packetizer only completes a stack whose header it
       has offered; its own empty cut stack, its one-announcement flag and its settle counter are
       gone.
   * - 72d010c
     - The record of the packetizer's reset is loaded while a register cleared by the core reset
       (``core_running``) is low. The first version used the reset as a select, synthesis merged
       it with the reset synchronizer's output gate, and the planned reset tree stopped on an
       inverted root (``trees: ... window_ended ... takes _01609_ inverted``).

The announcement is owed only when the packetizer was out of reset as the core reset ended. The
drain follows ``packet_rst_n`` through a synchronizer that the core reset leaves running and two
more stages, and loads the last stage into its flag while the core is in reset, so the flag holds
a sample taken one to two ``clk`` periods before ``rst_n`` rises. A packetizer reset that starts as
``rst_n`` rises or later still finds the announcement owed. When both resets are released together,
against the joint-reset rule, the packetizer has seen no core reset and nothing is announced, as in
every release before. The reset check (``make xprop-top``, which releases both resets together with
``stack_ready`` unknown) therefore passes. In the legal order with ``stack_ready`` unknown the
announcement's handshake is itself unknown, and that check would fail on ``stack_sop``; the check
is locked and runs only the order above, so it does not exercise the announcement.

Tests
-----

The top-level testbench's receiver now forgets numbers only at a cut trailer and applies the
interface's discard rule; the exemption for a packetizer reset after the core reset has ended is
gone; ``pkt_clk`` drifts against ``clk`` (a period 2 to 10 ppm off 16 ns and a first edge drawn
from the seed and test). The run ``announcements`` holds six tests, one for each case above, each
triggered on link events. The two seed-2 runs became one run of both tests to stay within the
sign-off command's twelve runs. On the RTL of d37e09c, the six tests gave 35 errors and
``both_resets`` one (a joint reset in which the old ``announced`` check had passed because the next
reset met a stack)::

    ERROR at 23559.4 ns: stack of location 0 (sequence 0) came before any cut trailer after the core reset at 16695.8 ns
    ERROR at 208264.7 ns: stack of location 0 (expected stack 0 of case short) is discarded as a repeat of sequence number 0, so its looks are lost
    ERROR at 58342.1 ns: stack of location 58373 (sequence 0) came before any cut trailer after the core reset at 52470.6 ns

On the mended RTL every run passes (``signoff run --only lock,design,bench``: 16 of 16, and the
sign-off runs below). The stack link unit test counts empty cut stacks apart from cut real stacks,
keeps the joint-reset order, and gains ``empty_reset`` (a packetizer reset 40 words into the empty
cut stack and one just after its trailer) and ``held_words`` (a trailer and a header held across a
core reset). Each changed or new check failed on a drain with the announcement disabled and on
d37e09c's RTL; ``make unit`` passes (5 suites). The mutant proof patches of mutant 109 were rebased
and the two drain harnesses connect the new ``packet_rst_n`` port.

``make model``: model A passes with 5,018,264 states in 93 s, with its receiver on the interface's
discard rule, the empty cut stack without a number, and a new cover for a packetizer reset that
meets it; ``run.sh mutants`` catches every mutant.

A review of the mechanism worked the allowed reset orders, packetizer resets at every offset, two
core resets close together and words held across a core reset at 8.0 and 16 ns and found them
sound. At the interface's ratio limits it found two faults, which the interface's ratio now
excludes (specification, Clocks): with ``pkt_clk`` at 8.5 ns a joint reset lost its announcement
once the crossing took 1.5 ns, and below twice the period two read-pointer steps in one ``clk``
cycle lose a FIFO credit under the constraints' crossing bound. The second is older than the mend
and holds for release 1.3's 9.6 and 16 ns if the pointer's bits are spread by more than 6.4 ns.

Layout and sign-off
-------------------

The lane's RTL did not change. The top was synthesized and laid out again from the mended RTL with
the closure pass's scripts and settings, in a working build that started empty on this machine:
``make THREADS=4 handoff`` at 1129565 (lane and top), then ``make THREADS=4 signoff`` at 93ba229,
which found every layout stage up to date and ran the sign-off command on each level and the own
checks. The top's sign-off then ran again with ``--record`` on the tree of 7a0088a, since the record
check held the run to the closure pass's figures (``setup_slack_ns: 0.5105, recorded as 0.29463``;
``excepted_endpoints: 5788, recorded as 5786``, two more for the drain's new synchronizer). A clean
checkout of a3a47b2 with an empty build folder built the 26 hand-off views byte for byte the same as
the working build (``make THREADS=4 handoff``, 40 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - closure pass (47a9781)
     - mended
   * - synthesized cells, top
     - 35,300
     - 35,409
   * - cell area, top (um2)
     - 860,365
     - 863,992
   * - utilization, top free area
     - 27.2%
     - 27.3%
   * - sign-off setup, top (worst path)
     - +0.295 ns (bank 6 read)
     - +0.511 ns (bank 2 read into ``read_word[22]``)
   * - sign-off hold, top
     - +0.054 ns
     - +0.062 ns (scan data between bank pipes)
   * - sign-off shift setup on the core reset's bound
     - +0.607 ns
     - +3.837 ns
   * - flat timing, slow setup and fast hold
     - +0.207 ns, +0.039 ns
     - +0.207 ns, +0.063 ns
   * - lanes' clock against the top's registers, slow and fast
     - 8 to 18 ps late, 3 to 6 ps late
     - 11 to 16 ps late, 52 to 54 ps early
   * - filled timing, top, slow setup and fast hold
     - +0.174 ns, +0.054 ns
     - +0.274 ns, +0.047 ns
   * - static IR drop, top, and with the lane
     - 0.163%, 0.253%
     - 0.142%, 0.232%
   * - hold buffers, top
     - 3.39%
     - 3.51%
   * - supply current density, thinnest margin
     - 26.6%
     - 56.8% (a top Metal1 rail)
   * - power, top
     - 201.68 mW
     - 201.42 mW
   * - mutants, top (control)
     - 26 of 30 (19 of 20)
     - 26 of 30 (20 of 20)
   * - coverage, top lines and branches
     - 99.6%, 99.3%
     - 99.6%, 99.3%

``rcmc_lane_125``: SIGNOFF PASS, 30 checks, setup +0.340 ns and hold +0.064 ns, as in the closure
pass. ``rcmc_125`` at 93ba229 passed every check but the outline goal (open) and the record (the
figures above), and with ``--record`` on the tree of 7a0088a it gave (excerpt)::

    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed, 5242 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN rcmc_125 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    figures: ... cell_area_um2=8.6399e+05 ... power_mw=201.42 period_ns=8 setup_slack_ns=0.5105 hold_slack_ns=0.061864 ...

Every own check of ``make signoff`` passed: audit, abstracts, both floorplans, hold area, scan
shift, reset check on both netlists, layout checks (flat timing, TopMetal2 spacing, IR-drop sum),
scan enable bound, current density, spare maps, fill timing and timing classes. No setup class
lies within 0.15 ns at either level, flat or filled, in either mode (top filled +0.275 ns, flat
+0.208 ns, flat filled +0.157 ns at the slow corner in ``func``).
The kit's extra DRC rules (``signoff run signoff/rcmc_125.extra.toml --only drc``) pass on the new
top's filled layout (4,476 s, beside other runs); the lane's layout did not change and they were not
run on it again.

The top's survivors are 7, 17, 21 and 28, as before; 21 (``u_fifo.u_write_reset_sync.stage2`` never
reset) is proved again on the mended RTL (``prove.py m20_write_reset_sync``, 236 s), and so is
mutant 109 of the second draw (``seed2_acknowledge_reset``, 265 s). The control draw moved with the
drain's new logic and the benches catch all 20. The second draws were not drawn again. Their proof
``seed2_read_reset_sync`` (mutant 21 of the second draw) no longer holds: with the first stage of
the FIFO write side's synchronizer of the packetizer's reset left without a reset, the drain's FIFO
clear ends one ``clk`` edge early after a core reset and the empty cut stack starts that much
earlier. The unit test passes with the mutant, and no interface rule fixes that time.

Not run
-------

No ``make signoff`` from a clean checkout and no ``signoff run --release`` were made of the mended
grade. Release 1.3's layout was not made again and keeps the fault. ``make mutant-proofs`` was not
run in full; only the proofs whose files include the drain or the packetizer ran. The reset check
(locked testbench) releases both resets together and so does not exercise the announcement.
