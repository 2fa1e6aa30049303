Interface
=========

This document gives everything that can be seen at the ports of ``rcmc`` and of its partition
``rcmc_lane``. It is the reference for the testbench and for the reference model. Numbers that
verification needs are given here once. The arithmetic of the data path is in the specification
(section Arithmetic), and the stack contents follow from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock, 8.0 ns in mode ``func`` in the 125 MHz grade and 9.6 ns in releases 1.0 to 1.3,
       40 ns in mode ``shift``
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``pkt_clk``
     - in
     - packetizer clock, 16 ns in ``func``, 40 ns in ``shift``, asynchronous to ``clk``
   * - ``pkt_rst_n``
     - in
     - packetizer reset, as ``rst_n`` in the ``pkt_clk`` domain
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - test mode, 0 in functional use; internal resets then follow the reset ports directly
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - chains 0 to 15 in the ``clk`` domain, chain 16 in the ``pkt_clk`` domain

In ``func``, the period of ``pkt_clk`` must be at least 1.5 times that of ``clk`` and at most three
times as long.

Both links use a valid/ready handshake. A word is transferred at a rising clock edge at which
valid and ready are both high. While valid is high and ready is low, the sender holds the word
and its sideband steady.

Beam link (west, ``clk``)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``beam_valid``
     - in
     - 1
     - a word is offered
   * - ``beam_ready``
     - out
     - 1
     - the block takes the word; low during ``rst_n`` and until the block can take words
   * - ``beam_sop``
     - in
     - 1
     - the word is the first word of a packet
   * - ``beam_data``
     - in
     - 128
     - packet word
   * - ``beam_error``
     - out
     - 1
     - sticky framing or configuration error, cleared only by ``rst_n``

Every packet starts with a word that has ``beam_sop`` high. Its type is in bits 127:124 of that
word and fixes the packet's length.

.. list-table:: Packet types
   :header-rows: 1

   * - type
     - name
     - words
     - effect
   * - 1
     - beam group
     - 129
     - four beams, one for each lane
   * - 2
     - grid
     - 1
     - closes every open location, then sets the location grid
   * - 3
     - coefficients
     - 1
     - closes every open location, then sets the migration coefficients
   * - 4
     - look limit
     - 1
     - sets the look limit
   * - 5
     - flush
     - 1
     - closes every open location

Beam group
~~~~~~~~~~

The first word holds four 32-bit beam headers. Beam header ``i``, for lane ``i``, is bits
``32*i+31:32*i``:

.. list-table:: Beam header
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - type, 1 (in header 3 these are the packet type)
   * - 27:12
     - burst number ``k``, unsigned
   * - 11:6
     - reserved, zero (release 1.2 ignores them, release 1.3 checks them, see Errors)
   * - 5:0
     - beam index ``j``, 0 to 63

Words 1 to 128 are samples 0 to 127. Lane ``i`` takes bits ``32*i+31:32*i`` of each sample word,
with I in the low 16 bits and Q in the high 16 bits, both signed. The four beams are treated in
lane order, beam 0 first, and every beam is handled on its own (a group may mix bursts).

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - type
     - bits
     - field
     - reset value
   * - 2
     - 15:0
     - ``origin``, location of beam 0 of burst 0
     - 0
   * - 2
     - 19:16
     - ``step``, locations per burst, 0 to 15
     - 1
   * - 2
     - 20
     - ``reverse``, beams look at the footprint in falling order
     - 0
   * - 3
     - 15:0
     - ``c0``, unsigned, in 1/256 gate
     - 0
   * - 3
     - 31:16
     - ``c1``, signed, in 1/4096 gate a beam
     - 0
   * - 3
     - 47:32
     - ``c2``, signed, in 1/4096 gate a beam squared
     - 0
   * - 4
     - 7:0
     - ``look_limit``, 1 to 255
     - 64

All other bits of a configuration word are ignored. A look limit of 0 is rejected: the old limit
stays and ``beam_error`` is set.

Mapping
~~~~~~~

For beam ``j`` of burst ``k`` (all arithmetic modulo 2^16 unless stated):

- footprint low end ``F(k) = origin + k*step``; the footprint is locations ``F(k)`` to ``F(k)+63``
- location ``L = F(k) + j``, or ``L = F(k) + 63 - j`` with ``reverse``
- slot ``s = L mod 64``, bank ``s mod 8``, bank words ``128*(s div 8)`` to ``128*(s div 8)+127``
- delay ``delta = c0 + ((c1*d + c2*d*d) >>> 4)`` with ``d = j - 32``; products and the sum are
  exact signed integers, ``>>>`` rounds towards minus infinity, and the result is taken modulo
  2^16 as an unsigned 8.8 number of range gates

Errors
~~~~~~

``beam_error`` is set, and stays set until ``rst_n``, on each of these:

.. list-table::
   :header-rows: 1

   * - event
     - what the block does with the word
   * - a word with ``beam_sop`` low where a packet must start
     - drops it
   * - a word with ``beam_sop`` high inside a packet
     - takes it as the packet's next word
   * - a packet type other than 1 to 5
     - drops the word; the packet counts as one word long
   * - a beam header of a group whose type field is not 1
     - handles the group normally
   * - a look limit of 0
     - keeps the old limit
   * - from release 1.3: a one in the reserved bits 11:6 of any of the group's four beam headers,
       header 3 included (bits 11:6, 43:38, 75:70 and 107:102 of the header word)
     - handles the group normally

Release 1.2 ignores the reserved bits. In release 1.3 a group with a reserved bit set is handled
exactly as one with a wrong header type: its four beams are mapped, transformed and stacked as if
the bits were zero, so the stacks that leave the block are the same in both releases, and only
``beam_error`` differs. Configuration packets are not affected, since their bits 11:6 are fields
or ignored bits of the packet.

``beam_error`` rises at the clock edge at which the parser takes the offending word. When the
parser is waiting for that word and, for a beam group, the mapper and dispatch have room for four
beams, that is the first edge after the one at which the word is taken at the pins (``beam_valid``
and ``beam_ready`` high). A word taken at edge ``n`` is thus taken by the parser at edge ``n+1``, and
``beam_error`` is high after that edge. A word that has to wait behind earlier words, or a group
header that waits for room in the mapper, is taken later, but the block holds at most three words
ahead of the parser, so ``beam_error`` is high, at the latest, after the edge at which the third
word after the offending word is taken at the pins (for a group header, the group's sample 2).
``beam_error`` is still low after the edge that takes the offending word at the pins, since the
parser takes a word one edge later at the earliest. The parser is waiting, and the mapper and
dispatch have room for four beams, on the first word after a core reset and once every stack of the
traffic ahead has been sent.

Stack link (east, ``pkt_clk``)
------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``stack_valid``
     - out
     - 1
     - a stack word is offered; low during ``pkt_rst_n``
   * - ``stack_ready``
     - in
     - 1
     - the receiver takes the word
   * - ``stack_sop``
     - out
     - 1
     - high with the header word of a stack
   * - ``stack_data``
     - out
     - 64
     - stack word

A stack is always 130 words: a header, 128 gate words and a trailer.

.. list-table:: Header (word 0)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - location
   * - 31:16
     - sequence number
   * - 39:32
     - look count, 1 to 255
   * - 41:40
     - grid generation
   * - 55:42
     - zero
   * - 63:56
     - 0x5A

Gate word ``m`` (word ``m+1``, ``m`` from 0 to 127) holds gate ``2m`` in bits 31:0 and gate
``2m+1`` in bits 63:32. A gate is a 32-bit unsigned sum of the looks' powers that saturates at
2^32-1.

.. list-table:: Trailer (word 129)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - location
   * - 31:16
     - sequence number
   * - 39:32
     - look count
   * - 41:40
     - grid generation
   * - 44:42
     - close reason: 0 look limit, 1 behind the footprint, 2 slot needed, 3 flush, 4 configuration
   * - 47:45
     - zero
   * - 48
     - cut: the stack was cut by a core reset and its missing words are zero
   * - 55:49
     - zero
   * - 63:56
     - 0xA5

The sequence number counts the stacks in the order in which they are sent, from 0 after
``rst_n``, modulo 2^16. A stack that is sent again after a packetizer reset keeps its number. A
receiver discards a stack whose number equals that of the last stack it received complete, unless
a cut trailer came after that stack. It keeps that number when it is restarted with ``pkt_rst_n``.
A cut trailer copies location, sequence number, look count and generation from the header of its
stack, and has reason 0.

Every core reset reaches the receiver as a cut trailer, so that the numbering that restarts at 0
is never taken for a repeat. After a core reset in the order that Resets asks for, once ``rst_n``
has risen, the core sends an empty cut stack before any other stack: a header with 0x5A in bits
63:56 and every other bit zero, 128 zero gate words and a cut trailer. The sequence number does not count it. A stack in progress
is still completed by the packetizer as a cut stack, which the empty cut stack then follows. A
receiver tells the empty cut stack from a real stack by its look count of 0. One cut trailer may
announce several core resets, and one core reset may be announced by more than one cut trailer.

Stacking rules
--------------

Every decision below is taken in link order, so the contents of every stack follow from the beam
link's words alone, whatever the timing.

Each of the 64 slots is free, open (a location is stacking there), closed (its stack is being
sent) or a limit record (a location that closed at its look limit; the slot is free for other
locations). Entries carry the grid generation that they were opened under. Generation counts
grid and coefficient packets modulo 4, from 0 after ``rst_n``.

A beam of location ``L`` and slot ``s``:

.. list-table::
   :header-rows: 1

   * - slot ``s`` holds
     - outcome
   * - ``L`` open, same generation
     - the beam is one more look of ``L``
   * - a limit record of ``L``, same generation
     - the beam is dropped without being transformed
   * - nothing, or a limit record of another location or generation
     - ``L`` opens in ``s`` with this beam as its first look
   * - another location, or ``L`` of another generation, open
     - that location closes (reason 2); the beam waits for its stack to be sent, then opens ``L``
   * - any closed location
     - the beam waits for its stack to be sent, then is handled again

A location closes:

- at the look after which its look count is at least the look limit (reason 0); its slot then
  keeps a limit record;
- when a beam of a new burst arrives, that is of a burst number other than the previous beam's
  (dropped beams count), or the first beam after reset, and the location lies behind the new
  footprint, that is ``(L - F(k))`` taken as a signed 16-bit number is negative (reason 1);
- when a beam needs its slot (reason 2);
- on a flush (reason 3) or a grid or coefficients packet (reason 4), each of which also removes
  every limit record.

A limit record lasts until another location takes the slot, the generation changes or a flush
arrives. A change of the look limit closes nothing by itself and is applied from the next look in
link order. A location whose count is already at or above a lowered limit therefore closes at its
next look, with that count. A raised limit does not remove a limit record. Every grid or
coefficients packet counts as a new generation, even one that changes no value.

The close of a new burst's footprint is applied before the first beam of that burst. In the
receding case of the throughput section, the location that the burst's first beam displaces has
therefore already closed with reason 1 when the beam arrives.

A flush, grid, coefficients or look limit packet takes effect after every beam ahead of it on the
link has been granted or dropped, and before any beam behind it. The same holds for the
footprint close of a new burst.

The first look of a location writes its powers; later looks add to them. With ``FFT_WIDTH`` at
12 a power is below 2^23, so 255 looks stay below 2^32 and the saturation of the sums cannot be
reached from the ports. It is tested in the bank pipe's own unit test. The order of stacks of
different locations on the stack link is free. Two stacks of one location leave in the order in
which they were opened, since a location opens again only after its stack has been sent.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - ports while low
     - after release
   * - ``rst_n``
     - every register of the ``clk`` domain but the drain's record of the packetizer's reset (see
       below), the location table (all slots free), configuration
       (to the reset values above), ``beam_error``, the sequence number, and, through a
       synchronizer in the ``pkt_clk`` domain, the read side of the stack FIFO
     - ``beam_ready`` low
     - ``beam_ready`` rises at the earliest on the third ``clk`` edge after ``rst_n`` rises
   * - ``pkt_rst_n``
     - every register of the ``pkt_clk`` domain, and, through a synchronizer in the ``clk`` domain,
       the write side of the stack FIFO
     - ``stack_valid`` low
     - ``stack_valid`` rises at the earliest on the third ``pkt_clk`` edge after ``pkt_rst_n``
       rises, and a stack that was cut is sent again from its header, with the same sequence number

Each reset must be held low for at least 4 periods of ``clk`` and 4 periods of ``pkt_clk``
(64 ns at the functional periods), so that the other domain's synchronizer sees it. When both
resets are applied together, ``pkt_rst_n`` must rise at least 4 periods of ``pkt_clk`` before
``rst_n``, so that the core reset is announced. While ``rst_n`` is low the drain records whether the
packetizer is out of reset, and it owes the empty cut stack only if its last record, taken one to
two ``clk`` periods before ``rst_n`` rises, found the packetizer running.

A core reset in the middle of a stack (after its header has been offered and before its trailer
has been taken) loses the rest of the stack. The packetizer sees the core reset through a two-flop
synchronizer. It may still offer the stack's own words and a normal trailer on the first two
``pkt_clk`` edges after ``rst_n`` falls, or on the first three where the synchronizer resolves late.
From the next edge on it offers only zero gate words and the cut trailer, and so completes the
stack to 130 words without waiting for the core. A trailer already offered when the packetizer sees
the core reset is sent as it is, and an empty cut stack follows it. A stack that the packetizer
completes itself is never acknowledged to the core. A core reset between stacks gives only the
empty cut stack (Stack link). A packetizer reset in the middle of a stack, the empty cut stack
included, makes the core send the whole stack again after release. Bank contents are not cleared
by either reset; a slot's first look overwrites them.

Throughput
----------

The lanes take four beams every 256 cycles of ``clk``. With the footprint advancing
(``reverse`` 0, ``step`` 1) a sustained stream is taken at one beam every 64 cycles or less.
With ``reverse`` 1, the first beam of each burst waits for the drain of the location that the
previous burst's last beam looked at, about 570 cycles a burst, so the stream is taken at about
73 cycles a beam, within 89.2 cycles. That bound is the 18.2 kHz burst rate at 9.6 ns; the 125 MHz
grade keeps it as a count of cycles, which at 8.0 ns is a burst rate of 21.9 kHz.

Lane partition ``rcmc_lane``
----------------------------

The lane has a ``clk`` domain only. Every input is registered inside the lane and every output
comes from a flip-flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and synchronized core reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the lane's four scan chains
   * - ``sample_valid``, ``sample_data``
     - in
     - 1, 32
     - next sample of the beam being written (I in 15:0, Q in 31:16); 128 a beam
   * - ``start_valid``, ``start_delay``
     - in
     - 1, 16
     - transform the oldest written beam with this delay
   * - ``drop_valid``
     - in
     - 1
     - release the oldest written beam without transforming it
   * - ``buffer_release``
     - out
     - 1
     - one-cycle pulse: a buffer half is free again
   * - ``out_valid``, ``out_data``
     - out
     - 1, 64
     - power word ``k``: high on every second cycle for 256 cycles

The buffer has two halves. After reset both are free. The top counts them as credits: it writes
a beam's 128 samples only into a free half, and each ``buffer_release`` returns one. A half is
released when its last sample has been read for a transform or when it is dropped. At the
ports, ``buffer_release`` follows ``start_valid`` by 131 cycles and ``drop_valid`` by 3 cycles. A
``start_valid`` or ``drop_valid`` must name a beam whose 128 samples have all been written, and a
``start_valid`` may follow the previous one by no less than 256 cycles, and may come in the
cycle after the beam's last ``sample_valid``. ``start_valid`` and
``drop_valid`` are never high together.

``out_valid`` is first high exactly ``LANE_LATENCY`` cycles after the cycle in which
``start_valid`` is high (the value is in the specification, section Lane), and then on every
second cycle. Word ``k`` holds the power of bin ``bitrev7(k)`` in bits 31:0 and of bin
``bitrev7(k)+128`` in bits 63:32, zero-extended.
