Specification
=============

Salzwedel-RCMC corrects range migration and stacks looks for a Ku-band SAR altimeter processor.
It takes groups of four Doppler beams from the azimuth processor on a 128-bit link, shifts each
beam in range by a fractional delay, transforms it to 256 range gates, detects power and adds the
gates of every beam into the stack of the surface location that the beam looks at. Completed
stacks leave on a 64-bit link in the packetizer's clock domain. The block is built on IHP SG13G2
with the approved cell subset, at 9.6 ns in the core domain and 16 ns in the packetizer domain
(releases 1.0 to 1.3), and in a 125 MHz grade at 8.0 ns in the core domain, which this line builds
(Speed grade 125 MHz).

What is seen at the ports, the packet and stack formats and the stacking rules are in the
interface document. This document describes how the block is built.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - notes
   * - top level
     - ``rcmc``
     - link receiver, mapper, dispatch, scheduler, stacker with eight banks, drain, FIFO, packetizer
   * - partition
     - ``rcmc_lane``
     - hardened once, placed four times as ``u_lane0`` to ``u_lane3``
   * - core clock
     - ``clk``
     - 8.0 ns in mode ``func`` in the 125 MHz grade (9.6 ns in releases 1.0 to 1.3), 40 ns in mode
       ``shift``
   * - packetizer clock
     - ``pkt_clk``
     - 16 ns in ``func``, 40 ns in ``shift``, asynchronous to ``clk``
   * - modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` and ``test_mode`` at 1, ``func`` holds them at 0
   * - FFT word width
     - ``FFT_WIDTH``
     - 12, in ``rcmc_pkg``

Arithmetic
----------

The reference model and the RTL follow this section bit for bit. ``W`` is ``FFT_WIDTH``. All
values are two's complement integers, ``>>>`` is an arithmetic shift (rounding towards minus
infinity) and no intermediate value is truncated unless stated.

Sine table
~~~~~~~~~~

For ``a`` from 0 to 1023, ``COS(a) = round(2047*cos(2*pi*a/1024))`` and
``SIN(a) = round(2047*sin(2*pi*a/1024))``, rounded to the nearest integer (no value lies on a
tie). The phase ramp and the FFT twiddles both use these 12-bit values.

Phase ramp
~~~~~~~~~~

Sample ``n`` (0 to 127) of a beam with delay ``delta`` has phase ``p(n) = (n*delta) mod 2^16``
and table index ``a = p(n) >> 6``. With ``C = COS(a)`` and ``S = SIN(a)``, the sample
``(I, Q)`` becomes

- ``re = (I*C + Q*S + 2^(s-1)) >>> s``
- ``im = (Q*C - I*S + 2^(s-1)) >>> s``

with ``s = 28 - W``. Both results fit in ``W`` bits. Samples 128 to 255 of the transform input
are zero.

FFT
~~~

A 256-point decimation-in-frequency FFT, in four radix-2^2 stages ``p = 0`` to 3 on blocks of
``M = 256 >> 2p`` points. ``x`` is the array of 256 complex values in pipeline order, starting as
the transform input. ``R(v) = (v + 1) >>> 1`` halves with rounding. For each stage and each block
starting at ``b``:

1. For ``i`` from 0 to ``M/2-1``: with ``u = x[b+i]`` and ``v = x[b+i+M/2]``, set
   ``x[b+i] = R(u+v)`` and ``x[b+i+M/2] = R(u-v)``, real and imaginary parts alike.
2. For ``i`` from ``3M/4`` to ``M-1``: multiply ``x[b+i]`` by ``-j``, so ``(re, im)`` becomes
   ``(im, -re)``.
3. For each half ``h`` in ``{0, M/2}`` and ``i`` from 0 to ``M/4-1``: with ``u = x[b+h+i]`` and
   ``v = x[b+h+i+M/4]``, set ``x[b+h+i] = R(u+v)`` and ``x[b+h+i+M/4] = R(u-v)``.
4. For stages 0 to 2 only: for quarter ``t`` (0 to 3) and ``n`` from 0 to ``M/4-1``, take
   ``e = n * (t>>1 + 2*(t&1))`` and ``a = e * 1024/M``, and multiply ``x[b+t*M/4+n] = (xr, xi)``
   by ``COS(a) - j*SIN(a)``:

   - ``xr' = (xr*COS(a) + xi*SIN(a) + 1024) >>> 11``
   - ``xi' = (xi*COS(a) - xr*SIN(a) + 1024) >>> 11``

   The multiply is applied for ``e = 0`` too.

After stage 3, ``x[n]`` holds bin ``bitrev8(n)``. Every value stays within ``W`` bits, because
the ramp output has a magnitude below ``2^(W-1.5)`` and no step increases it by more than
rounding.

Power
~~~~~

``P(n) = re^2 + im^2`` of ``x[n]``, unsigned, ``2W`` bits. Lane output word ``k`` is
``{P(2k+1), P(2k)}``, each zero-extended to 32 bits, so it holds gate ``b = bitrev7(k)`` in bits
31:0 and gate ``b+128`` in bits 63:32.

Stacking
~~~~~~~~

Bank word ``128*(s div 8) + b`` of slot ``s`` holds gate ``b`` in bits 31:0 and gate ``b+128`` in
bits 63:32. A first look writes the powers; a later look writes ``min(acc + P, 2^32-1)`` for each
half.

Lane
----

``LANE_LATENCY``, the cycles from ``start_valid`` to the first ``out_valid`` at the lane's ports,
is a constant of ``rcmc_pkg`` and must be even. It is 282 cycles:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - input register and start pad register
     - 2
   * - beam buffer read, SRAM and its data register
     - 4
   * - phase ramp (table, products, rounding)
     - 5
   * - FFT (255 cycles of feedback delay, 8 butterfly registers, 3 twiddle registers, input
       register)
     - 267
   * - power and word packing
     - 4

The FFT is a radix-2^2 single-path delay feedback pipeline. Its 128-word feedback delay is the
second two-port SRAM, and the delays of 64 words down to 1 are flip-flops behind clock gates that
run only while a frame is in flight. A stage's position counter advances only on valid input, and
an idle stage behaves as in the first half of a block, so the feedback delay shifts the previous
frame out whatever the gap before the next frame. The output of a frame therefore appears a fixed
267 cycles after its first sample.

Data flow
---------

A beam group is one header word and 128 sample words. The link can deliver a group in 129 cycles,
but a lane needs 256 cycles a beam (128 samples and 128 zeros), so the lanes set the rate: four
beams every 256 cycles, one beam every 64 cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``lane_buffer``
     - lane
     - ping-pong beam buffer on one two-port SRAM; a started beam is read as 128 samples and
       128 zeros
   * - ``lane_ramp``
     - lane
     - phase accumulator, sine and cosine table, complex multiply to ``FFT_WIDTH`` bits
   * - ``lane_fft``
     - lane
     - 256-point radix-2^2 SDF FFT with its 128-word delay in the second SRAM
   * - ``lane_power``
     - lane
     - power of each bin, two bins a word
   * - ``rcmc_link_rx``
     - top
     - pin registers, skid FIFO, packet parser, configuration registers, ``beam_error``
   * - ``rcmc_mapper``
     - top
     - location, delay and footprint of each beam, in link order with the configuration
   * - ``rcmc_dispatch``
     - top
     - lane credits, sample routing, the ordered event queue, lane starts and drops
   * - ``rcmc_scheduler``
     - top
     - 64-entry location table, grants and drops, closes, drain requests
   * - ``rcmc_stacker``
     - top
     - crossbar from lanes to banks, window order per bank, eight ``rcmc_bank_rmw`` pipes
   * - ``rcmc_drain``
     - top
     - reads a closed slot into the FIFO, sequence numbers, restart after a packetizer reset, the
       empty cut stack after a core reset
   * - ``rcmc_async_fifo``
     - top
     - 16 x 65-bit FIFO from ``clk`` to ``pkt_clk``
   * - ``rcmc_packetizer``
     - top
     - stack link registers, completion of cut stacks, acknowledge of the trailer

The units of the top talk through a few narrow interfaces. Dispatch hands the scheduler one event
at a time in link order: a beam (lane and location), a new burst (the footprint's low end), a
flush, a configuration change or a look limit. Dispatch shows a beam only when its 128 samples
are in the lane's buffer and the lane may take a start. The scheduler takes a beam in the cycle
in which it decides it, with a grant (slot, and whether it is the location's first look) or a
drop. The stacker takes each grant as the destination of that lane's next window and reports
the window's last write with ``window_done``. The scheduler asks the drain for one closed slot at
a time, with the stack's header fields, once no window of that slot is running, and the drain
reports the packetizer's acknowledge of the trailer with ``drain_done``.

Scheduling
----------

The scheduler handles beams, burst changes and configuration in link order, one event at a time.
Start grants are given on even cycles. A window that opens at cycle ``W`` (the lane's first
output word) reads its bank on the even cycles ``W+2`` to ``W+256`` and writes on the odd cycles
``W+5`` to ``W+259``. A start is granted when the new window opens at least 256 cycles after the
last window of the same bank, so windows of one bank may abut. The drain takes no window. It reads
a bank only in cycles that no window uses, and only while the FIFO has room.

Each ``rcmc_bank_rmw`` pipe registers a lane word at ``t+1``, reads the bank at ``t+2``, registers
the read data at ``t+3``, registers the two saturated sums at ``t+4`` and writes at ``t+5``. The
requirements allow six cycles. Because windows of one bank are serialized, a word is read again at
least 253 cycles after it was written, and the pipe has no forwarding path. This departs from the
requirements' description of the loop, which forwards a pending write to the same word. An
assertion in the RTL checks that no read meets a write in flight and that no bank cycle has two
users.

Resets
------

``rst_n`` and ``pkt_rst_n`` each pass through an ``rcmc_reset_sync`` in their own domain, which
asserts at once and releases on the second clock edge. The lanes get the synchronized core reset
at their ``rst_n`` port. Each synchronized reset also reaches the other domain through a two-flop
``rcmc_sync`` and is used there as a synchronous clear, on the FIFO side and on the logic
that follows a reset of the other domain (the packetizer's cut-stack completion, the drain's
restart). The drain also follows the packetizer's reset through a synchronizer of its own that the
core reset leaves running, and one more stage. While the core is in reset it copies that stage into
the flag that owes the empty cut stack, so the flag records whether the packetizer was out of reset
about two ``clk`` periods before ``rst_n`` rose. No reset of one domain changes a register of the
other domain asynchronously. The FIFO's
pointer synchronizers have three stages, one more than the reset's, so a cleared pointer arrives
after the clear that it belongs to.

The minimum reset length of the interface, 4 periods of each clock, covers the two-flop
synchronizer of the other domain with one period of margin. Every pipeline of the resetting domain
is cleared asynchronously, so no pipeline has to empty first. In ``test_mode`` the internal resets
follow the reset ports directly, so the synchronizers cannot reset the design while a chain
shifts.

Clocks
------

``clk`` and ``pkt_clk`` are asynchronous. Only three things cross: the FIFO's Gray pointers, the
drain's request and the packetizer's acknowledge (level signals behind two-flop synchronizers),
and the two synchronized resets. Each crossing path is bounded in the constraints by a maximum
delay of half the core period, 4.0 ns at the grade, with the hold check removed. In functional use
each reset port reaches only its own synchronizer, and that path is bounded by a quarter of the
core period, 2.0 ns.

The interface's limits on the ratio of the periods come from these crossings. Below, ``T`` is the
``clk`` period, ``P`` the ``pkt_clk`` period and ``T0`` the core period that the constraints were
laid out for (8.0 ns), with ``T`` no shorter than ``T0``.

The FIFO's write side returns as many credits at a ``clk`` edge as the synchronized read pointer
has moved since the last edge, so two steps of the read pointer that land in one ``clk`` period both
come back. This holds at any ratio as long as each synchronized pointer is a value that the pointer
really held. The read pointer steps at most once a ``pkt_clk`` period and the write pointer at
most once a ``clk`` period, and each bit's delay is at most ``T0 / 2``, so the bits of one pointer
arrive less than ``T0 / 2`` plus the skew among the flip-flops at either end apart, well within
one period of either clock. Under the lower limit below, at most two steps of the read pointer land in
one ``clk`` period, which the FIFO's assertion checks.

The lower limit comes from the drain's record of the packetizer's reset. In the joint-reset order
``pkt_rst_n`` rises at least 4 ``pkt_clk`` periods before ``rst_n``. The packetizer's reset
synchronizer sees the rise up to ``T0 / 4`` after the port and releases two ``pkt_clk`` edges later,
and the release reaches the drain's synchronizer up to ``T0 / 2`` after that, setup included. So it
is there no later than ``2 P - 0.75 T0`` before ``rst_n`` rises. The record is taken at the
``clk`` edge one to two periods before ``rst_n`` reaches the core's reset synchronizer, so it sees the
packetizer running when ``2 P - 0.75 T0 - s > 2 T``, where ``s`` is the skew between the clock pins
of the two synchronizers. At ``P = 1.5 T`` the left side exceeds the right by ``T - 0.75 T0 - s``,
at least 2.0 ns less the skew at the grade, and at 16 and 9.6 ns by 6.8 ns less the skew (10.0 ns
at 16 and 8.0 ns). The interface therefore asks for ``pkt_clk`` at 1.5 times the period of ``clk``
or more. On the layout of runs/lane_clock_1.rst the skew is at most 0.30 ns, the crossings take
at most 3.29 ns and the reset ports 0.77 ns at the slow corner.

At the other end the drain writes at most one FIFO entry every second ``clk`` edge, and two in a
row only at a trailer, so the read side's bound of two writes a ``pkt_clk`` period holds up to
three times the period.

Every SRAM clock pin is fed from an early branch of the tree, about 0.9 ns ahead of the
flip-flops around it at the slow corner. The macros sample their inputs about 1 ns after their
clock pin (the bank's data has a setup of -0.94 ns and a hold of 1.05 ns at slow), so the early
branch moves the sampling point back to the edge and covers the hold at both corners with few
buffers. It leaves about 2.5 ns of the bank's 7.27 ns read cycle for wire and setup at 9.6 ns and
about 0.75 ns at 8.0 ns (Speed grade 125 MHz), and the read data goes straight into flip-flops placed
at the pins.

The lane's clock pin is driven early by the lane's own insertion delay, so that lane and top
flip-flops see the same edge. The insertion delay is the mean clock arrival at the lane's registers
behind a sharp edge, which the session that writes the lane's view of each corner measures and
writes beside it, plus the growth of the view's longest clock tree path from a sharp edge to the
slew on the lane's clock pin (about 1.29 ns at slow and 0.59 ns at fast). The view itself gives only
the longest and shortest paths, and on the lane's extracted wires the longest path lies about 0.1 ns
after the mean, so a branch balanced on it would leave the lanes early.

The tree stage sets the lane branch on estimated wires, which leaves the lanes early once the wires
are extracted, because the long register tree slows down more than the short branch. The route
stage therefore balances the branch again on extracted wires at both corners (Extraction). It first
tries every size of the branch's root buffer, then buffers ahead of the root, and on the routed
wires every combination of sizes of the root, the last buffer ahead of it and the branch's own
buffers below it. These searches estimate each lane's registers as the arrival at the lane's clock
pin on the router's extraction plus the lane's insertion delay at that pin's slew. The estimate's
gap to flat timing of both levels is not fixed: it depends on the wires at the lanes' pins, on the
extraction and on the lanes' spread, and on the grade's last two layouts the estimate put the lanes
13 to 20 ps later than flat timing at slow. So
the route stage then times the routed top flat, with the lanes' netlists and extraction as the flat
timing check reads them, in sessions of its own. Where flat timing puts a lane more than 25 ps from
the registers at slow, each lane's estimate is corrected by the gap that flat timing measured on this
layout, the search runs again and flat timing follows, for up to three rounds. Among the choices that
leave every lane within 50 ps of the registers at slow, it prefers those within 25 ps, then the one
whose largest skew at either corner is smallest. The stage stops if flat timing puts a lane more
than 50 ps from the registers at slow, and the flat timing check fails on the same terms. The sizes
step by 0.03 to 0.15 ns, and a buffer moves the slow corner by about 0.1 ns and the fast one by
about half as much, so the two corners cannot both be exact. The lanes' own spread comes from the
branch's two leaf buffers, each of which drives two lanes' pins (lanes 0 and 1, lanes 2 and 3), so
the search cannot move one lane against its neighbour. On the layout handed over, flat timing puts
the lanes 19 ps early to 19 ps late against the top's registers at slow and 22 to 41 ps early at
fast (runs/lane_clock_1.rst). Hold on the lanes' ports is timed flat across both levels at both corners (flat timing).

Every lane port is registered on the lane side, and the lane's port budgets give the top 60% of the
period on each side.

Scan
----

Every flip-flop becomes ``sg13g2_sdfrbpq``. The lane has four chains of 1,053 to 1,055
flip-flops, stitched by location after the first global placement. At the top, each of the 16 lane
chains gets a segment of the top's core flip-flops west of the lane column ahead of it and one
east of the column after it, so that every chain crosses the column once, through its lane. The
segments are split on legal positions, and the scan check counts each chain's crossings. The
packetizer domain has its own chain, east of the column, so no chain crosses clocks and no lockup
latch is needed. No chain ends on a synchronizer's first stage.
Every chain ends on a flip-flop with a reset, so ``scan_out`` is known in functional mode after
reset. The stitching moves the last such flip-flop of a chain's order to its end. At the top, a
band of east segment flip-flops can hold only bank pipe data registers, which have no reset, and
then trades one of them for a flip-flop with a reset from another band.
Clock gates are instantiated in the RTL (``rcmc_clock_gate``, whose test enable is ``scan_en``) on
the FFT's delay lines, the buffer's write side, each bank pipe, the drain and the packetizer.

``scan_en`` is built as a planned tree at both levels (Reset and test control trees).

Neither sign-off mode times the switch of ``scan_en``, since both hold it constant, so
``make scan-enable-top`` bounds it. In scan shift the tester drives ``scan_en`` as it drives every
port, with a quarter of the 40 ns period outside, that is 10 ns after the clock edge counted from the
registers' mean clock arrival. The switch must reach every scan enable before the next edge, less
the 0.3 ns setup uncertainty and the enable's own setup (about 0.4 ns at the slow corner), so the
delay from the port to any enable may be at most 40 - 10 - 0.3 - 0.4, about 29.3 ns. The check times
this flat, at the slow corner with max RC, from the port to every enable of the top and the lanes,
with ideal clocks, because a register's own clock arrival differs from the mean only by its skew. It
fails on a negative slack and on an enable that ``scan_en`` does not reach. On the layout of
runs/top_ports_1.rst the delay is 3.2 to 4.9 ns to the top's enables and 4.3 to 5.8 ns to the
lanes', with 23.5 ns of slack. The chain before took up to 17.2 ns, which the bound also passes, so
the bound guards against a broken or unbuffered enable net rather than measuring the tree.

Reset and test control trees
----------------------------

The reset and test control nets reach most flip-flops of a level, and repair gives such a net only
what its fanout and slew ask for. In release 1.1 it strung 18 buffers along the lane's ``rst_n``,
and the lane's worst paths were the recovery checks behind them (+0.145 ns). Each of these nets is
therefore built from a plan right after global placement. The buffers and inverters that synthesis
and placement left on the net are removed, and the clock tree builder gives it a tree of equal
depth from data buffers, with at most 8 loads a buffer (the library's fanout limit) and a slew aim
of 0.4 ns. The tree's nets and buffers are then held, so that no later repair resizes, moves out of
the tree or strings buffers along them. The lane's reset and enable trees may take drives 1 to 4,
and the top's resets drives 2 and 4, since the lane must keep its area (Spare cells).

.. list-table:: Control trees (release 1.2 layout of make signoff 4, slow corner, flow extraction with max RC)
   :header-rows: 1

   * - level
     - net
     - sinks
     - buffers
     - levels
     - insertion delay
     - clock at the registers
   * - lane
     - ``rst_n``
     - 168
     - 29
     - 3
     - 0.95 to 1.18 ns after the pin
     - 1.48 ns
   * - lane
     - ``scan_en``
     - 4,229
     - 626
     - 5
     - 1.66 to 2.15 ns after the pin
     - 1.48 ns
   * - top
     - ``rst_n`` after its synchronizer
     - 2,519
     - 390
     - 5
     - 1.60 to 3.11 ns after the synchronizer's gate
     - 2.27 ns
   * - top
     - ``pkt_rst_n`` after its synchronizer
     - 112
     - 21
     - 3
     - 0.75 to 0.93 ns after the synchronizer's gate
     - 2.27 ns (``clk``)
   * - top
     - ``scan_en``
     - 7,326
     - 1,118
     - 6
     - held constant in both modes
     - 2.27 ns
   * - top
     - ``test_mode``
     - 6
     - 6
     - 2
     - held constant in both modes
     - 2.27 ns

The lane reads no ``test_mode`` and has no ``pkt_rst_n``, so it has no tree for either. The
insertion delays are the aims of the plan, and ``make finish-lane`` and ``make finish-top``
write them again for each layout (``reports/final.trees.rpt``). Each reset tree starts after its
source, so its delay adds to the clock's. The lane's reset arrives at the pin within the top's 60%
of the period, counted from the registers' mean clock arrival, and its tree then spends 0.95 to
1.18 ns of the 3.84 ns that remain, which leaves the recovery checks about 1.9 ns. The top's core
reset leaves its synchronizer's second stage one clock-to-output after the registers' clock (2.27
ns) and spends 1.6 to 3.1 ns in the tree, so it reaches every flip-flop and lane pin about 4.3 to
5.8 ns after the edge, and its worst recovery check keeps 3.835 ns (make signoff 4). In test
mode the top bounds both reset ports by one core period, which covers the path from each port
through its synchronizer's gate and the whole tree, and in functional use by a quarter of it, which
covers the path to the synchronizer (Clocks). ``scan_en`` and ``test_mode``
are held constant in both sign-off modes, so their trees have no timed aim. The bound of ``make
scan-enable-top`` covers the enable tree (Scan).

Spare cells
-----------

The next release is meant to be a change in metal alone, so both levels carry spare cells in their
base layers. A cluster holds what a small logic fix needs: a state bit, a gate or two of decode,
an inversion, a select and a buffer for a long new wire.

.. list-table:: One spare cluster (63.4 um of row, 239 um2)
   :header-rows: 1

   * - cell
     - count
     - use in a fix
   * - ``sg13g2_dfrbp_1``
     - 2
     - a new state bit or a retimed signal, with reset, ``Q`` and ``Q_N``
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - an extra term or qualifier
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - a small and-or term in one cell
   * - ``sg13g2_inv_1``
     - 1
     - a polarity change
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a bypass
   * - ``sg13g2_xor2_1``
     - 1
     - a parity or compare bit
   * - ``sg13g2_buf_2``
     - 1
     - a repeater on a rerouted net
   * - ``sg13g2_tielo``
     - 4
     - ties every input low, 8 inputs a tie cell at most

Every input of a cluster is tied low through the cluster's own tie cells and every output is left
open, so the spares carry no timing path and draw only leakage. A flip-flop's clock and reset are
tied low as well, which holds it cleared. A fix cuts the tie in metal and wires the inputs to the
clock tree, the reset tree and the logic nearby. Each spare is named
``spare_CLUSTER_CELL_INDEX`` (``spare_3_nand2_1_0``) and each tie cell ``spare_CLUSTER_tie_INDEX``,
so a script finds every spare by type and place. The spares are placed after the scan chains are
stitched and stay off them, and their gates and tie nets are held from repair and removal. The
spare flip-flops alone are not held, since a held flip-flop stops the clock tree builder.

The clusters stand on a grid of about 300 um over the core. Each grid point moves to the nearest
row stretch that holds a whole cluster outside the placement blockages, so at the top they also
fill the west and crossbar strips and the rows above the banks, and a point that lands within half
a pitch of an earlier cluster is dropped. ``make spare-maps`` writes each level's map (instance,
cell, cluster and place) for the hand-off, and fails on a cluster whose mix differs from the plan,
on a spare output that drives a net and on a tie net that reaches other logic.

.. list-table:: Spares of release 1.2
   :header-rows: 1

   * - level
     - clusters
     - spare cells and tie cells
     - area
     - farthest flip-flop from a cluster
   * - lane
     - 16
     - 208 and 64
     - 3,832 um2
     - 194 um
   * - top
     - 48
     - 624 and 192
     - 11,496 um2
     - 258 um

The spares count in the lane's utilization, which must stay under 53% of its core less the SRAMs
with the same outline. The room comes from three recoveries: the planned trees replace the
buffers that repair laid on ``rst_n`` and ``scan_en`` (108 and 767 buffers and inverters, for 29
and 626), the tree and routing stages give back area on paths with slack to spare after setup
repair (``repair_timing -recover_power``), and the cluster pitch was set so that the lane's routed
cells stay under the target (runs/, base layers 1).

Floorplan
---------

A lane has 4,216 flip-flops, mostly the FFT's delay lines, and about 16,000 other cells. After
placement its cells cover 436,800 um2, and about 452,200 um2 after the clock tree and repair (fill
left out). The specification's 53% counts these routed cells over the core less the two SRAMs
(702.8 x 137.0 um, 192,500 um2 together), as the lane's outline goal does. With 159 rows the core
is 1,747.68 x 601.02 um, which the routed cells cover at 52.7% and the placed ones at 50.9%, inside
the floorplan check's room of ten points below 53%. With the core margins of 20.16 and 22.68 um the
lane is 1,788.00 x 646.38 um (1,155,727 um2, against the outline goal of 1,157,000). Between the
goal and the 53% the core's width has a window of about 10 um at this height.
Both SRAMs stand at the lane's west end, the beam buffer on the south edge (mirrored) and the FFT
delay on the north edge, with their pins facing the logic between them. The 59 inputs enter on
the west edge between the SRAMs' halos, at 4.2 um, which needs 243.6 of the 287 um there. The 70
outputs leave anywhere along the east edge, which no SRAM reaches. The data flows from west to
east through buffer, ramp, FFT and power.

At the top, the four lanes stand in one column on the west, with channels of 23.94 um. West of
them a strip of 96 um holds the link's port registers, the receiver and most of the mapper and
dispatch. East of them a strip of 146 um holds the crossbar and the bank pipes' input registers.
The eight banks (784.5 x 336.5 um) stand in two columns of four against the east edge, 10 um
apart, paired so that the pin edges of each pair face one horizontal channel of 141 um with that
pair's four bank pipes, and back to back 10 um apart between the pairs. The scheduler, drain, FIFO
and packetizer fill the area above the banks and beside the keep-out, which covers the north-east
fifth of the width and of the height, rounded outward to the row grid, with no cells and no routing
below TopMetal2. Macros and lanes are placed R0 or MX, since their supply pins must cross the
straps above them.

Each strip and channel is sized from what it used in the routed layout of release 1.0 (runs/,
area figures 1): its cells at their 90th-percentile bin density with 10% more area, and its wires
at 70% of the free tracks at its worst cut, whichever is wider. The crossbar strip is set by
Metal4, where the lanes' words turn south to the pin channels: 212 of 298 tracks were used in
142.7 um. The lane channels carry every net between the west strip and the rest of the top: the
nets of the mapper and dispatch where their logic lies on both sides of the column, the lanes'
``buffer_release`` and ``drop_valid``, the clock trunk, the resets, and the scan enable and test
mode trees. Release 1.0's channels carried 130 such nets on 15 to 41 of 70 Metal5 tracks each.
Three channels of 23.94 um give 57 tracks a channel on each of Metal3 and Metal5, 342 together. On
the release 1.1 layout 160 nets cross them (runs/, top route 3).

The outline follows from these widths. The width is the west strip, a lane, the crossbar strip and
the bank block with the core margins, 3,651.36 um, and the height is the width over the aspect
ratio's upper end of 1.35, 2,706.48 um, which the lane column fills to within its channels. The
lane's height of 646.38 um is the one at which the lane column and the aspect ratio meet: a flatter
lane widens the die and a taller one heightens it. The top is 9.88 mm2 against the outline goal of
8.87 mm2, and its free area (core less lanes, banks and keep-out) is 2.50 mm2. The routed top's
cells cover about 32% of it against the 52% target.

Three packings were placed and globally routed before this one was chosen (runs/, top packing
2): the release 1.0 lane in one column (10.02 mm2, held at the aspect's lower end of 1.25 by the
taller lane column), this flat lane (9.88 mm2), and the flat lane with the banks turned in four
columns of two, with vertical pin channels (10.21 mm2). The banks' LEF allows R90, and the kit's
datasheet of RM_IHPSG13_1P_1024x64_c2_bm_bist (section Physical Layout) names no restriction on
orientation; it says only that the macro uses metal up to Metal4 and has its pins on one edge. Turned, their
Metal4 supply pins run east to west and are joined by TopMetal1 straps, but two pin channels side
by side make the bank block 59 um wider than two columns of four. Release 1.0 was 10.42 mm2
(runs/, top route 2).

No packing reaches 52%, because the fixed parts leave too little to fill. At the goal's 8.87 mm2
the four lanes (4.55 mm2), the banks (2.11 mm2), the keep-out (0.35 mm2) and the core margins would
leave about 1.6 mm2 for the top's 0.82 mm2 of cells, every strip, halo and channel included. In the
one column the die's width is set by a lane beside the bank block (1,788 + 1,579 um) plus the two
strips, and the aspect ratio then sets the height. That leaves 1.23 mm2 of rows above the banks
and beside the keep-out, which the scheduler, drain and packetizer fill at 36%, while the west
strip and the pin channels are filled at 48 to 61% (runs/, top route 3). The utilization target and the outline goal are
therefore listed as pending with their measured figures, and the top is SIGNOFF OPEN on the
outline goal alone.

The floorplan places the pins from a trial placement. After global placement they are placed
again, each on its own edge, where its register now stands: the beam link, ``clk``, ``rst_n`` and
the test inputs on the west edge, the stack link, ``pkt_clk``, ``pkt_rst_n`` and the scan outputs
on the east edge below the keep-out, at least 4.2 um apart. Then every flip-flop that takes a link
input or drives a link output is moved beside its pin, with the whole tree of buffers between
them, and detailed placement legalizes it there. Detailed placement's improvement holds these cells
in place, since it once pulled ``stack_valid``'s register 60 um inwards towards its other loads.
The top's floorplan check holds each register within 80 um of its pin, measured along both wire
directions to the register's centre. That allows the 20.16 um core margin, the register and its
port buffer side by side (about 21 um) and ten rows (37.8 um) along the edge. ``stack_ready`` has
no register, since it goes straight into the load enable of the stack link's output registers.

Power grid
----------

The lane has Metal1 rails, Metal5 straps running east to west, which also cross the SRAMs' Metal4
supply pins, and TopMetal1 straps running north to south, which are its supply pins. The top adds
TopMetal2 straps for power only, joined to the lanes' TopMetal1 pins, Metal5 straps over the banks,
and its own rails and straps for its cells. The lane's TopMetal1 straps are 2.2 um wide at a 60 um
pitch, and the top's TopMetal2 straps 10 um wide at a 95.76 um pitch, a seventh of the lane
pitch, so that neighbours of the two nets stand 37.88 um apart and every lane sees the straps at
the same place (Fill). TopMetal2 lines keep 5 um apart where one is wider than 5 um and they run
side by side for more than 50 um. The static IR-drop limit of 2.5% a rail is
split as 1.25% in the lane and 1.25% at the top, since the drops add.

Supply current density
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's IR run writes the current of every segment and via of each supply net, and judges
none of them. ``scripts/current_density.py`` holds them to the kit's DC limits (``make
current-density-lane``, ``make current-density-top``, both run by ``make signoff``). It takes each
segment's width from the shapes under both of its ends in the routed DEF (special wires, via
enclosures and supply pins) and in the LEF pins of the cells, SRAMs and lane, and holds a segment
that spans two shapes to the narrower one. Each via row goes to the nearest via of the DEF on its
cut layer within 10 um, and its cut count and cut size come from that via's definition. Where the
solver splits a via into pieces, the worst piece is taken to carry its share of the cuts. The check
fails on any excess, on a layer with no limit, on a missing or empty current file, on a line it
cannot read and on a segment whose ends lie on no drawn shape.

The kit gives its limits for 0.01% failures in 11 years at 105 C (SG13G2 Process Specification,
Rev. 1.2, section 2.15 and note A.v), and repeats the same figures as DCCURRENTDENSITY in its
technology LEF. On lines we hold to the stricter of the two. On vias we hold to the process
specification's figure a cut. The LEF format would count a cut layer's figure in mA per um2 of cut
(LEF/DEF Language Reference, cut layer DCCURRENTDENSITY), which would let a Via1 carry 14 uA, a
fortieth of the narrowest Metal2 line that it joins, so we take the LEF's cut figures as the
specification's copied over. Read per um2, the top's Via1 to Via4 stacks on the west edge would be
15% over (runs/current_density_1.rst). The block is signed off at 125 C, for which the kit has no figure. We carry the
105 C limits to 125 C at the same lifetime with Black's equation, taking an activation energy of
0.9 eV and a current exponent of 2, which multiplies every limit by 0.500. A lower activation
energy would derate less, so this errs on the safe side.

.. list-table:: DC current limits
   :header-rows: 1

   * - layer
     - process specification, 105 C
     - technology LEF, 105 C
     - held at 125 C
   * - Metal1
     - 1 mA/um, 0.36 mA up to 0.36 um wide
     - 1 mA/um
     - 0.50 mA/um
   * - Metal2 to Metal5
     - 2 mA/um, 0.6 mA up to 0.3 um wide
     - 2 mA/um
     - 1.00 mA/um
   * - TopMetal1
     - 15 mA/um
     - 15 mA/um
     - 7.50 mA/um
   * - TopMetal2
     - 16 mA/um
     - 16 mA/um
     - 8.00 mA/um
   * - Via1 to Via4 (0.19 um cut)
     - 0.4 mA a cut
     - 0.4
     - 0.20 mA a cut
   * - TopVia1 (0.42 um cut)
     - 1.4 mA a cut
     - 1.4
     - 0.70 mA a cut
   * - TopVia2 (0.9 um cut)
     - 10 mA a cut
     - 10
     - 5.00 mA a cut

Sign-off feeds each level at its supply pins over their whole length, so in its solution the
lane's TopMetal1 straps and the top's TopMetal2 straps carry no current of their own. Everything
that leaves such a pin passes the vias on it, so the check bounds the pin's current by their sum.

At the top the lanes' current does enter the grid. The top's IR run gives each lane the power of
the lane's own sign-off run (28.98 mW at 1.2 V in release 1.1), since ``signoff/rcmc.toml`` sets
no power for it, and the solver draws that current through the lane's TopMetal1 pins. The check
adds up the vias onto each lane's pins and reports it, 24.15 mA a lane on each net, which is
28.98 mW at 1.2 V. The solver joins all pins of one lane at a single node, so how the current
shares out among a lane's straps follows the top's grid rather than the lane's. Inside the lane the
straps are bounded instead by the lane's own run, where each strap feeds exactly the vias below it.
The figures of release 1.1 are in runs/, current density 1.

Extraction
----------

Every routed layout is extracted once, with the platform's nominal rules and the cut resistances
of the kit's technology LEF (22 ohm on contacts, 20 ohm on Via1 to Via4, 4.0 and 2.2 ohm on the
top vias). The wire settings of placement and routing give each cut a tenth of that, so the kit's
values stand in only while the extraction runs. The max and min corners are copies of the
extraction with every capacitance scaled by 1.12 and 0.88 and the resistance kept, which is the
spread that sign-off puts on the same rules. The slow scene reads the max copy and the fast scene the
min copy, in the top's lane balance, in the change stage and in the final stage. The final stage
keeps all three as ``final.spef``, ``final_max.spef`` and ``final_min.spef``, and the lane's slow,
typical and fast views are timed on the max, typical and min extraction, one corner a session.
These are the extractions of the hand-off (integration notes, Views handed over). The flat timing
check takes its cut resistances from the same place, ``flow/extraction.tcl``, and keeps its own
spread, taken from the kit's corner rules on each layout.

On the same layout and settings the router's extraction reads about 7% more capacitance than the
one that sign-off runs (111.3 against 104.0 pF on the lane), so the flow's figures are a little
pessimistic against sign-off's. With the kit's cuts the lane's wires have 3.85 MOhm in all, against
0.69 MOhm with the flow's (runs/, extraction 1).

Changes after routing
---------------------

Each level is laid out by one script a stage, and every stage reads the database of the stage
before it. After routing (``route.odb``) comes a change stage, ``flow/eco.tcl``, which writes
``eco.odb``, and fill, the DEF, the netlist and the SPEF are made from that. In a normal build
the stage finds nothing to do and writes the routed database as it is, so the final layout is the
same as without the stage (runs/, ECO stage 1).

The stage extracts the routed database as the final stage does (Extraction), and writes two
reports, which it then reads back with the router's check from the route stage:

.. list-table::
   :header-rows: 1

   * - report (``build/LEVEL/reports``)
     - contents
   * - ``route.check.rpt``
     - routing violations left by the route stage
   * - ``eco_start.corners.rpt``
     - WNS, TNS and failing ends of setup and hold at the slow and fast corners
   * - ``eco_start.limits.rpt``
     - worst slew, capacitance and fanout against their limits at each corner, and every pin
       over a limit

A missing report, or a line that it cannot read, stops the flow. The log gives every figure that
was read. A negative slack, a pin over a limit or a routing violation is something to repair.

If there is something to repair, or a patch, the stage opens an incremental global route, runs
the patch, then ``repair_design`` and ``repair_timing`` for setup and hold. The setup margin is
0.02 ns. The hold margin is -0.001 ns, because with any margin of zero or more the repair also pads
ends that already meet hold, and a change should add buffers only where hold fails. The repair
cannot buffer a routed net along a stretch where no cell fits, such as a bank address that runs over
two banks, so an input pin that it leaves over its slew limit gets a ``sg13g2_buf_2`` of its own
beside it, just outside the macro where the pin lies on a macro's edge (runs/, extraction 1). Every
cell that kept its master and place is then locked while the new and resized cells are legalized.
Comparing the design with a snapshot taken before the edits gives the nets on the pins of new,
removed, resized or moved cells and on pins that changed net. Only those nets lose their wires
before the incremental global route closes and detailed routing runs. ``eco.changes.rpt`` lists
each changed cell and rerouted net. Any routing or antenna violation, or any setup, hold or limit
miss after a second extraction, stops the flow, and ``eco.odb`` is written only when all of them
pass.

A patch for this stage is a list of plain database edits, ``eco/rcmc_lane.tcl`` for the lane, or
the same name in the folder that ``ECO_DIR`` gives, run in the stage's session after the start
reports with ``$block`` as the database block, for example::

    replace_cell load_slew3712 sg13g2_buf_4
    insert_buffer -net {u_buffer.write_data[13]} -buffer_name eco_din13 -net_name eco_din13 \
      -buffer_cell sg13g2_buf_2

The top's stage runs with no patch, as in release 1.2, because ``eco/rcmc.tcl`` now holds the
release 1.3 change, which needs release 1.2's final database and a stage of its own (below).

An ECO asked for after sign-off keeps the frozen RTL, constraints and scripts as they are, so make
rebuilds the frozen design to its final database exactly as before (at 8 threads). No tool computes
a functional patch here, so for an RTL change the database patch copies the changed logic into the
database by hand. The RTL and testbench changes themselves are kept as patches in eco/ that
``make eco-sources`` applies to a copy of the sources in ``build/eco/src``, and synthesis of that
copy (``make synth-eco``) gives the netlist against which the final netlist must prove equal. The
ECO's own sign-off configuration includes the same limits, names that netlist as the synthesized
one and adds a ``[frozen]`` table whose start is the frozen final DEF.

Release 1.3 change
~~~~~~~~~~~~~~~~~~

Release 1.3 added one rule at the beam link (interface, Errors): a group whose four beam headers
carry a one in any of their reserved bits 11:6 sets ``beam_error``, as a wrong header type does.
It was made in metal alone on release 1.2's base layers, by a change stage that wired 29 of the
top's spare cells into the link receiver's logic. That stage, its patch and its sign-off
configuration stay at release 1.3's commit, a421095, which builds release 1.3 with ``make signoff``.
From the 125 MHz grade on, the rule is part of the link receiver's RTL
(``error_found = header_type_error | header_reserved_error``), and synthesis places it with the
rest of the link receiver.

Fill
----

The kit's density rules ask for 35% to 60% of Activ and of Metal1 to Metal5 over the whole die,
25% to 70% of TopMetal1 and TopMetal2, at least 15% of GatPoly, and 25% to 65% (Activ) or 25% to
75% (metals) in every window of 800 x 800 um. A routed lane has only 9.5% to 13% of Metal2 to
Metal5 and no TopMetal2, so both levels draw fill into their GDS after the merge.
``scripts/fill.py`` takes the merged GDS (``merged.gds``) and the final DEF, and writes
``final.gds`` with the fill as plain rectangles in the level's own top cell, on each layer's filler
datatype (22). The fill is in neither the database, the netlist nor the SPEF. The script reads the
kit's rule values from the kit's own JSON files at run time, the technology's over the defaults,
as the kit's decks do, and takes every keep-out from the DEF, so it follows a changed layout
without hand work.

.. list-table::
   :header-rows: 1

   * - layers
     - shapes
     - kept from the level's own shapes
   * - Activ with GatPoly
     - 3.4 um Activ squares on a 4.64 x 5.0 um grid, each crossed by a 1.4 um GatPoly bar that
       overhangs it by 0.18 um
     - 1.5 um from every cell and macro outline, the widest of AFil.c, AFil.d, AFil.i, GFil.d and
       GFil.e, so clear of every well, implant and transistor
   * - Metal1 to Metal5
     - 5 x 2 um rectangles along the layer's routing direction, then 2 um and 1 um squares in what
       is left, all 0.6 um apart (MFil.b)
     - 0.42 um (MFil.c), and 1 um from the clock nets and from the buffer tree of the lane's
       ``rst_n``
   * - TopMetal1, TopMetal2
     - 5 x 10 um rectangles along the routing direction, then 5 um squares, 3 um apart
     - 3 um (TM1Fil.c, TM2Fil.c)

Every layer also keeps its distance from the die edge and from the outlines of the blocks below
the level. The two SRAMs in the lane and the four lanes at the top keep fill out on every layer,
since each lane carries its own fill. The eight banks keep it out on the front end and on Metal1
to Metal4, the layers of the kit's layout, and take the top's fill above, where the top's own
Metal5 straps already run. With the banks empty on every layer, the 800 um windows over the bank
block held only 21.8% to 24.8% of Metal5. The kit's filler script was tried first and
could not serve (runs/, fill 1). It fills only inside a seal ring, which a block does not have,
and with a seal ring drawn into a copy it left Metal1 to Metal5 of the lane at 21% to 31%. The
router's density fill left Metal1 to Metal4 at 18% to 32% and draws no Activ. Our script gets
more metal in because its 1 um and 2 um squares fit between the wires, where the larger shapes of
both do not.

The top's supply straps on TopMetal2 cross every lane, 10 um wide, with ``VDD`` and ``VSS``
alternating every 47.88 um. Each net's pitch, 95.76 um, is a seventh of the lane pitch (670.32 um),
so every lane sees the straps at the same place, centred 23.52
um above its origin and then every 47.88 um, and the lane fills TopMetal2 only outside those
straps and the 3 um around them (TM2Fil.c). One setting of the top holds that centre: the top's
power grid takes its strap offset from it and the lanes' places, and stops if a lane would see the
straps elsewhere or a strap lies elsewhere, and the lane's fill reads the same setting. The kit's
main and extra DRC decks judge the meeting of the two levels' shapes on windows cut out of the
filled top across every lane's west and east edges (``make drc-cut-top``), since the sign-off's run
of the whole top does not judge shapes inside the lanes against the top's. With a 50 um strap pitch each lane saw the straps at
another offset, only bands of 4.32 um were left free across all four lanes, narrower than the fill's
5 um, and the lane alone missed TM2.c (0% against 25%). The lane's fill also covers its two SRAMs
on the layers that their layout does not draw.

The monitor keep-out at the top is filled on every layer. The keep-out holds no cells and no wires
below TopMetal2 (Floorplan), and fill is neither. The density windows at the north-east corner
(2,851.36 to 3,651.36 um by 1,906.48 to 2,706.48 um) lie 62% over the keep-out, so with the corner
empty the rest of such a window would need 66% of every layer to reach 25%, more than the Activ
grid gives (50%). The integration notes say how the chip takes the corner's fill out.

The fill adds coupling to every net beside it. Every clock net and the lane's ``rst_n`` tree keep
1 um from it, and at the top every wire keeps 1 um on Metal2 and Metal3 and 2 um on Metal4 to
TopMetal1, which the top's free area can spare. Every path with less than 1.0 ns of setup slack
or 0.1 ns of hold slack in the final layout without fill, at either corner and in either mode,
keeps fill 2 um from some of its nets, on their own metal and on the metals above and below: a
setup path its data nets, a hold path the clock branches that its launch and capture registers do
not share. No path lost more than 0.81 ns of setup or 0.08 ns of hold to the fill without that
rule, so a path above those limits keeps positive slack. Make lists the nets from the final
database of each build (963 in the lane and 272 at the top on the release 1.2 layouts). Where
these zones would leave an 800 um window of Metal2 to Metal5 under 25.5%, that window is filled
as before. Drawn into the final database as a grounded net and extracted with the flow's rules,
the fill takes the functional mode's slow setup from +0.544 to +0.533 ns in the lane and from
+0.752 to +0.650 ns at the top. The fast hold stays at +0.070 ns in the lane and goes from +0.070
to +0.064 ns at the top. Grounded fill couples more than floating fill, so these are upper bounds,
and sign-off reads +1.041 and +0.967 ns on the same layouts without fill. ``make
fill-timing-lane`` and ``make fill-timing-top`` time both modes, write
``reports/unfilled.MODE.corners.rpt`` and ``reports/filled.MODE.corners.rpt`` of each level, and
fail on any negative filled slack (runs/, fill 2).

.. list-table:: Density of the filled release 1.2 layouts (the kit's density deck, runs/, fill 2)
   :header-rows: 1

   * - layer
     - rule
     - lane before fill (release 1.1)
     - lane
     - top
   * - Activ
     - 35 to 55%
     - 32.55%
     - 37.09%
     - 36.03%
   * - GatPoly
     - at least 15%
     - 20.47%
     - 22.48%
     - 22.52%
   * - Metal1
     - 35 to 60%
     - 26.35%
     - 45.53%
     - 45.58%
   * - Metal2
     - 35 to 60%
     - 11.75%
     - 35.67%
     - 37.84%
   * - Metal3
     - 35 to 60%
     - 13.17%
     - 38.95%
     - 39.74%
   * - Metal4
     - 35 to 60%
     - 9.66%
     - 46.85%
     - 43.68%
   * - Metal5
     - 35 to 60%
     - 9.51%
     - 53.36%
     - 45.11%
   * - TopMetal1
     - 25 to 70%
     - 7.14%
     - 41.32%
     - 38.32%
   * - TopMetal2
     - 25 to 70%
     - 0.00%
     - 31.41%
     - 51.76%

Every 800 x 800 um window meets its own minimum at both levels too. The windows over the crossbar
strip are the tightest. With 2 um from every wire the top's Metal2 and Metal3 fell under 25% there,
so the top keeps 1 um from its wires on those two layers, and its Metal4 window at (2,000, 1,600)
um holds 25.05%, since the kept zones there are filled as before.

Speed grade 125 MHz
-------------------

The 125 MHz grade is the same block, with release 1.3's function and interface, on a new layout
with ``clk`` at 8.0 ns in ``func``. ``pkt_clk`` stays at 16 ns, scan shift at 40 ns, and every other
target stays as it is. Its levels are ``rcmc_lane_125`` and ``rcmc_125`` (signoff/, one configuration
each), and ``make`` builds the grade. The beam link's far side keeps its 3.8 ns, so 4.2 ns of the
core period is left inside for the port register and its pin. The lane's port budget stays 60% of the
period for the top, now 4.8 ns, which leaves the lane 3.2 ns. The scan ports get a quarter of the
period in ``func``, 2.0 ns. The stack link is unchanged. No timing exception is added, and none of
the existing ones (Clocks) is widened: their bounds follow the core period down to 8.0 ns.

Where 8.0 ns fails
~~~~~~~~~~~~~~~~~~

Release 1.3's routed layout was timed at 8.0 ns before anything was changed (runs/
speed_125_baseline.rst, with the approved library, which is slower than the one that sign-off
reads). It fails in ``func`` by up to 0.911 ns at each level and passes in ``shift``. The classes,
with the fix that each got:

.. list-table:: Release 1.3 at 8.0 ns, slow corner with OCV, worst path of each class
   :header-rows: 1

   * - class
     - worst (ns)
     - depth, net share
     - cause
     - fix
   * - FFT twiddle products (lane)
     - -0.911
     - 35 cells, 0%
     - ripple-carry final adders, chosen by synthesis for 9.6 ns
     - synthesis for 8.0 ns
   * - phase ramp multiplier (lane)
     - -0.873
     - 33 cells, 0%
     - as above
     - synthesis for 8.0 ns
   * - ``beam_error`` (top)
     - -0.901
     - 10 cells and 14 buffers, 41% repeaters
     - release 1.3's spare cells, 1.1 mm from the link receiver
     - the rule in the RTL, placed with the link receiver
   * - configuration into the mapper (top)
     - -0.796
     - 8 cells, 29% net and 27% repeaters
     - the mapper's stage 2 placed 1.9 mm from the configuration registers
     - a copy of the configuration inside the mapper, and rows north of the lane column
   * - mapper arithmetic, stage 4's sum into ``mapped_delay`` (top)
     - -0.443
     - 27 cells
     - ripple-carry adders chosen for 9.6 ns, and the stage's registers spread over 1.9 mm
     - synthesis for 8.0 ns, the mapper held together
   * - mapper arithmetic, the quadratic product (top; estimate of a synthesis at 8.0 ns)
     - -0.97
     - 25 cells
     - a 16 by 11 bit product in one cycle
     - the product in two stages
   * - bank read (top)
     - -0.269
     - two repair buffers on one bit
     - the flip-flop not at the pin
     - read data straight into flip-flops at the pins (below)
   * - accumulate (top)
     - -0.215
     - 33 cells
     - ripple-carry adders chosen for 9.6 ns
     - synthesis for 8.0 ns
   * - scheduler's lookup of dispatch's head (top)
     - -0.185
     - 14 cells, 38% repeaters
     - dispatch's head register across the lane column from the table lookup
     - the rows north of the lane column
   * - dispatch (top)
     - -0.136
     - 18 cells, 23% repeaters
     - the link receiver's accept decision through dispatch's adders, and its footprint formed at
       the queue's read port
     - dispatch's space flags registered, footprint formed in the mapper, its accounting held
       beside the link receiver

The lane's SRAM reads (+2.54 ns), the lanes' words and valid into the bank pipes (+0.870 ns flat),
the power detector (+1.25 ns), the FFT's butterflies and its address fanout and the beam link's ports
(+2.56 ns with 4.2 ns inside) pass at 8.0 ns as they stand.

On the grade's placed layout the stage 4 sum has +0.964 ns and the scheduler's lookup of
dispatch's head +0.033 ns, the top's thinnest placed path (runs/speed_125_place_1.rst). Should the
lookup miss after routing, a copy of the head's location beside the scheduler would take it.

A new synthesis for 8.0 ns of release 1.3's RTL gives the lane an estimate 0.14 ns inside the
period (20,464 cells, 96 more than at 9.6 ns) and the top an estimate 0.97 ns outside it, on the
mapper's product. Laid out (runs/speed_125_place_1.rst), that lane closed in the flow but for the
scan enable into its clock gates, and the top missed on the mapper (-0.242 ns routed) and, at
placement, on its reset into the lanes (-2.07 ns) and on wire across the lane column.

The bank read
~~~~~~~~~~~~~

A bank read has the bank's 7.27 ns from clock to output at the slow corner (7.34 ns at the load and
slew of a read bit, 7.71 ns after the 5% derate). The bank's clock pin is fed about 0.9 ns ahead of
the flip-flops around it (Clocks), which after the derates gives 0.76 ns. At 8.0 ns that leaves

8.000 - 0.300 (uncertainty) - 7.708 (clock to output) + 0.756 (early branch) - 0.350 (setup)
= 0.398 ns

for the wire from the pin to the flip-flop, on release 1.3's layout (bank 6, bit 8, whose clock
arrives 2.060 ns late at the flip-flop and 1.304 ns at the bank after the derates). Every read bit whose flip-flop
stands at its pin met (+0.285 ns at worst, +0.394 ns in the median); the one bit that failed had
two buffers that repair put in because its flip-flop stood away from the pin. The loop keeps its
one-cycle read into flip-flops at the pins and its one-cycle accumulate. The fix is in the layout:
after global placement each read data flip-flop is moved to its pin, its net is kept from every
repair, and the top's floorplan check fails any read bit that passes another cell or whose
flip-flop stands over 60 um from its bank.

Changes in the RTL
~~~~~~~~~~~~~~~~~~

Three changes, each a cause above, none of them changes a latency, the lane's ``LANE_LATENCY``
(282, even), the lane-to-bank path of 5 cycles, or a rule of the interface:

- The mapper forms ``c2*d`` in stage 2 and multiplies it by ``d`` in stage 3. The low 20 bits equal
  those of ``c2*d*d``, which are all that the delay uses. It also keeps a copy of the configuration
  (origin, step, direction, ``c0``, ``c1``, ``c2``, look limit) one cycle behind the link receiver's
  registers. A configuration changes only while the mapper is empty and the first beam after it
  reaches stage 2 at least two cycles later, so the copy is current for every beam (asserted for
  every beam in stages 1 to 3, and for the look limit of every entry at stage 3).
- Dispatch registers ``group_space`` and ``event_space`` from the next promised count and the next
  credits. They are the same compares on the present values in every cycle (asserted), but the link
  receiver's accept decision no longer runs through dispatch's adders in the cycle that it reads
  them. Dispatch's queue keeps each entry's footprint from the mapper, which has it as a register,
  instead of forming location minus offset at the queue's read port.
- Each lane leaves reset one cycle after the core, from a register beside the lane's reset pin. The
  core reset's wire down the lane column ends on that register's recovery check, and the lane's own
  reset tree gets a cycle of its own. In test mode the lanes' resets follow ``rst_n`` as the core's
  do. Dispatch gives a lane nothing in the first cycles after the core's reset ends (the link
  receiver's input register, parser and dispatch's registers lie between the pins and a lane), which
  an assertion checks for every lane.

Changes in the layout
~~~~~~~~~~~~~~~~~~~~~

- The lane's clock gates take ``scan_en`` through a branch of their own (runs/lane_gate_enable_1.rst),
  since they are clocked about 1 ns before the flip-flops.
- The lane's ``start_valid``, ``start_delay`` and ``drop_valid`` enter on its east edge, which faces
  dispatch's start registers and the scheduler; the lane's input and pad registers carry them to the
  beam buffer. All other inputs stay on the west edge.
- The top gets 150 um of rows north of the lane column. The lanes hold no buffer, so every net
  between the west strip and the crossbar strip runs round one end of the column, and the rows past
  its north end are the short way. The first pass had 300 um there; the layouts judged at global
  route for closure (runs/top_outline_1.rst) showed that about 190 nets between the link receiver and
  the mapper and accounting need more than a 30 um channel if they cross the column, and that 100 um
  or 125 um of rows jam the mapper's corner. The crossbar strip is 200 um, since at 146 um the lane
  words jam where they turn into the pin channel of banks 4 to 7. The die is 3,705.60 x 2,853.90 um
  (10.58 mm2 at an aspect ratio of 1.30, 7% more than release 1.3's 9.88 mm2 and 0.71 mm2 less than
  the first pass). The free area then holds the top's cells at about 27%, against the
  specification's 52%, and the outline misses the grade's goal of 9.016 mm2. Both stay listed misses.
- The mapper, and dispatch's accounting of promised entries and credits, which the link receiver's
  accept decision reads in the same cycle, are each held together at the west end of those rows,
  with every gate that feeds only them. Left free, the placer spread the mapper over 1.7 mm.
- Each bank's read data flip-flops stand at their pins, with nothing between (The bank read).
- Each reset synchronizer's flip-flops and output gate stand beside the root buffer of the tree
  that the gate drives, and each lane's reset register and its test-mode gate beside the lane's
  reset pin.
- The route and change stages give nets that still break the antenna rules after detailed routing
  diodes and route them again.

Aims at placement
~~~~~~~~~~~~~~~~~

With scan flip-flops, clock gates, OCV and uncertainty in and before the clock tree is built, each
level's placed timing at the slow corner should be within 5% of the period (-0.40 ns) in both sign-off
modes, and so should flat timing of the placed top with the routed lanes. Placement's own repairs
only buffer for slew and load and size against timing, so a long net across the die is timed there
with wires of up to 1.3 mm between buffers, which the later stages break up. The figures reached
are in runs/speed_125_place_1.rst.

Closure
~~~~~~~

The grade is signed off with the approved library at all three corners, so sign-off times the cells
that the netlists hold (runs/approved_library_1.rst). Earlier releases were signed off with the flow
platform's copy of the kit's Liberty, which is faster: release 1.3's lane had about a third less
setup margin with the approved library than it was signed off with.

The grade closes without an RTL change after the freeze. Each class within 0.15 ns of its bound was
taken at its cause (runs/speed_125_closure_1.rst):

- The lane's twiddle products and ramp multiplier are 29 to 32 cells deep. Synthesis now estimates
  the layout with sign-off's 5% derate on cells and wires, with skew between branches behind clock
  gates of 0.3 of the tree's estimated latency, and with an aim of 97.5% of the period, which keeps
  about 0.2 ns for the scan flip-flops' longer setup. The lane's timing repair keeps 0.2 ns of setup
  margin, since extraction and the grounded fill took up to 0.05 ns from paths that it had left at
  0.05 ns.
- The scheduler's lookup of dispatch's head is a 64-way multiplexer spread over the table, whose
  select and leaves drive wire across it. Holding the head registers at the table's middle gained
  nothing (runs/top_outline_1.rst); the lookup keeps its margin on the closed outline with the rows
  and the wider crossbar strip. A registered one-hot select, loaded with the head, is the RTL change
  that would take the select's spread out of the cycle, should it be needed.
- In shift mode the core reset runs from its port through the test-mode gate at the tree's root and
  down the tree within the 8.0 ns bound. With ``sg13g2_buf_2`` in the tree, its branches had 0.6 ns
  of slew and it took 3.4 ns, so the control trees are built of ``sg13g2_buf_4`` alone, the
  strongest buffer that a data net may have.
- After routing, the lane clock balance repeats its search on the rerouted wires (up to three
  rounds), since routing the resized buffers moved the lanes by 0.035 ns.
- The clock tree stage holds every port net other than the clocks and supplies from the repairs that
  follow, which had taken the buffer off ``pkt_rst_n``.

Sizes
-----

The first synthesis of the whole RTL (runs/, first top synthesis) gives each lane 20,368 cells
(4,216 flip-flops) at ``FFT_WIDTH`` 12, which is nearest the plan's 20,000. Each bit of the FFT
word costs about 1,170 cells, and widths 10 to 14 give 18,065 to 22,710 cells a lane.

The top's own logic is 34,693 cells with 7,312 flip-flops, against the plan's 14,000 cells and
3,900 flip-flops, and the whole block is about 116,000 cells against the requirements' 94,000. The
difference is in registers that the plan's estimate left out or undercounted. The eight bank pipes
and the crossbar hold 2,457 flip-flops, because each pipe registers a lane word, the read data and
the sums of both halves. The location table holds 1,971, since every one of its 64 entries keeps
state, location, look count, generation and close reason in flip-flops. The stack FIFO holds
1,100, as 16 words of 65 bits with its synchronizers. None of these can be removed without losing
a function that the interface states, so the top stays at this size. It lies within the
specification's ceiling of 28,000 cells a level with the allowed margin of half as much again for
synthesis (42,000).
