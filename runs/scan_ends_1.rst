Scan chains that end on a flip-flop with a reset
================================================

Every chain leaves its level through the flip-flop that drives ``scan_out``. The stitching took
the chains in serpentine order by location and ended each one wherever its order ended, which at
both levels is mostly a data register without reset. Every approved flip-flop has a reset pin, and
on those registers it is tied high, so after reset their output stays unknown until data is loaded,
which in the reset check, without traffic, never happens. The four-state reset check of the
routed top (``xprop-top-netlist``) therefore failed on ``scan_out``. The lane's check passed only
because it did not look at ``scan_out``: three of its four chains ended on such registers
(``u_power.odd_word``, ``u_fft.g_stage[2].u_quarter.out_re``), and so did 12 of the top's 17
chains (bank pipe ``read_word`` and ``store_sum``, and the stack FIFO's ``entries``).

Fix
---

We now pick the end on purpose. After the serpentine order is made, the last flip-flop in it that
has a reset and is no synchronizer's first stage moves to the end of the chain. A reset counts
when the reset pin, followed back through buffers and inverters, reaches a port or a logic cell
(the reset synchronizer or its test mode mux), never a tie cell or a supply. The chain lengths do
not change. The lane's chain report now also names the flip-flop that ends each chain
(``end CHAIN NAME``), and the top reads those lines with the lengths, so that a top chain with no
east segment would name the lane's end. The top's report gained a column with the last
flip-flop of each chain.

At the top the same rule applies to the east segments and the packetizer chain, which end at
``scan_out``. Two east bands (chains 1 and 3) hold only bank pipe data registers of the south bank
channel, and the nearest flip-flop with a reset lies about 800 um further north. Each of those
bands takes the flip-flop with a reset that adds the least wire between its serpentine end and
its ``scan_out`` pin, from a band that has two or more, and gives back its own flip-flop nearest
to it. Both came from chain 7::

   scan: chain 3 takes u_stacker.g_bank\[5\].u_pipe.store_valid$_DFF_PP0_ from chain 7 for u_stacker.g_bank\[1\].u_pipe.access_powers\[42\]$_DFFE_PP_
   scan: chain 1 takes u_drain.read_index\[0\]$_DFFE_PP0P_ from chain 7 for u_stacker.g_bank\[2\].u_pipe.store_sum\[61\]$_DFF_P_

The reset testbench now checks ``scan_out[3:0]`` at the lane as a third output, and the lane's
floorplan check in CI fails a chain that ends on a flip-flop whose reset pin no reset net drives.
On the placed lane of the old stitching that check gives three faults, such as
``chain 2: ends on u_fft.g_stage[2].u_quarter.out_re[3]$_DFF_P_, whose reset pin no reset net
drives``.

While doing this we found that an incremental ``make handoff`` left the top's hand-off DEF
(``build/rcmc/final.def``) and the GDS merged from it at the previous layout, while the netlist,
SDC and SPEF beside it were new. The stage outputs were targets without a recipe, so make kept the
date that it had read before the stage ran. The first top sign-off of this run read that old DEF
and gave the old slack to the last digit. Those rules now have an empty recipe, and the figures
below come from a fresh copy. A build from a clean folder, such as make signoff 1, was not
affected.

Runs
----

Both levels were built to GDS at d7e0b10 in an empty folder, the old ``final.v`` of both levels
were copied aside, and after the change ``make THREADS=8 handoff`` redid the lane from its
stitching and the top from its floorplan, since the lane's views were new. The top then ran once
more from its floorplan after the make fix and came out identical (``final.v`` and ``final.def``
equal byte for byte).

::

   make THREADS=8 handoff
   make XPROP_LANE_NETLIST=... XPROP_TOP_NETLIST=... xprop-lane-netlist xprop-top-netlist
   make LANE_SCAN_NETLIST=... TOP_SCAN_NETLIST=... scan-shift-lane scan-shift-top
   make xprop-lane xprop-top checks-selftest check-floorplan-lane check-floorplan-selftest
   make THREADS=8 flat-timing hold-area-lane hold-area-top
   signoff run signoff/rcmc_lane.toml --only crossings,slack,structure --out build/signoff/scan_lane -j 4
   signoff run signoff/rcmc.toml --only crossings,slack,structure --out build/signoff/scan_top -j 4

The reset check on the old netlists, with the new testbench::

   xprop: scan_out unknown in 1000 of 1000 samples, first 0xxx at 38.4 ns (0.0 ns after release)
   xprop rcmc_lane_netlist: FAIL, unknown after reset: scan_out
   xprop: scan_out unknown in 1601 of 1601 samples, first 0x000xxxxxxxxxxxx at 67.2 ns (3.2 ns after release)
   xprop rcmc_netlist: FAIL, unknown after reset: scan_out

The runs with unknown scan and data inputs failed in the same way. On the new netlists::

   xprop rcmc_lane_netlist: PASS, 3 outputs known in 1000 samples over 1000 cycles after reset
   xprop rcmc_lane_netlist_unknown: PASS, 3 outputs known in 1000 samples over 1000 cycles after reset
   xprop rcmc_netlist: PASS, 5 outputs known in 1601 samples over 1000 cycles after reset
   xprop rcmc_netlist_unknown: PASS, 5 outputs known in 1601 samples over 1000 cycles after reset

The RTL runs of both levels and the check's self-test passed. The scan shift checks passed on both
final netlists (4 chains of 1,054 and 17 chains of up to 1,502 flip-flops, every flip-flop on a
chain, traced lengths equal to the lane's report). The lane's equivalence target, at 8 threads,
proved the stitched and placed lane equal to its RTL in functional mode. The sign-off command
passed crossings (2 of 2 and 7 of 7), structure and slack at both levels.

Chain ends
----------

Names without the synthesis suffix. The top's chains 0 to 15 end in its east segment, 16 is the
packetizer chain.

.. list-table::
   :header-rows: 1

   * - chain
     - old end
     - new end
   * - lane 0
     - ``u_power.odd_word[23]``
     - ``u_power.odd_position``
   * - lane 1
     - ``u_power.odd_word[8]``
     - ``u_fft.g_stage[2].g_twiddle.u_twiddle.out_position[1]``
   * - lane 2
     - ``u_fft.g_stage[2].u_quarter.out_re[3]``
     - ``u_fft.g_stage[2].u_quarter.out_position[2]``
   * - lane 3
     - ``u_power.power_valid``
     - ``u_power.power_valid``
   * - top 0
     - ``u_stacker.g_bank[5].u_pipe.read_word[61]``
     - ``u_stacker.g_bank[2].u_pipe.add_valid``
   * - top 1
     - ``u_stacker.g_bank[3].u_pipe.read_word[62]``
     - ``u_drain.read_index[0]``
   * - top 2
     - ``u_stacker.g_bank[5].u_pipe.read_word[58]``
     - ``u_stacker.g_bank[5].u_pipe.access_valid``
   * - top 3
     - ``u_stacker.g_bank[1].u_pipe.read_word[58]``
     - ``u_stacker.g_bank[5].u_pipe.store_valid``
   * - top 4, 5
     - ``u_fifo.entries[179]``, ``u_fifo.entries[54]``
     - ``u_drain.sequence_number[4]``, ``u_drain.sequence_number[8]``
   * - top 6, 7
     - ``u_fifo.entries[248]``, ``u_stacker.g_bank[7].u_pipe.store_sum[63]``
     - ``u_fifo.write_binary[3]``, ``u_stacker.g_bank[1].u_pipe.drain_access``
   * - top 8, 9
     - ``u_fifo.entries[69]``, ``u_fifo.entries[91]``
     - ``u_scheduler.drain_location[9]``, ``u_scheduler.drain_location[14]``
   * - top 10, 11
     - ``u_fifo.entries[222]``, ``u_fifo.entries[33]``
     - ``u_scheduler.entry_high[22]``, ``u_scheduler.drain_reason[1]``
   * - top 12, 13
     - ``u_scheduler.entry_generation[29]``, ``u_scheduler.entry_high[67]``
     - ``u_scheduler.entry_generation[30]``, ``u_scheduler.entry_generation[17]``
   * - top 14, 15
     - ``u_scheduler.entry_high[138]``, ``u_fifo.entries[116]``
     - ``u_scheduler.entry_high[134]``, ``u_scheduler.entry_high[53]``
   * - top 16
     - ``u_packetizer.stack_data[18]``
     - ``u_packetizer.stack_data[21]``

Figures
-------

Slacks in ns from the sign-off command, worst of each mode. The old flat timing and hold buffer
figures are those of flat timing 2 and the hold area check at c8bf09f, whose layout gave the same
sign-off slack as the old build here. Cell area is the top's own cells in its area report.

.. list-table::
   :header-rows: 1

   * - figure
     - old (d7e0b10)
     - new
   * - lane setup, slow (recovery of ``u_power.out_valid``)
     - +0.838
     - +0.852
   * - lane hold, fast
     - +0.111
     - +0.097
   * - lane ``scan_out``, functional, slow
     - +2.360 (``scan_out[2]``)
     - +2.673 (``scan_out[1]``)
   * - top setup, slow
     - +1.822
     - +1.829
   * - top hold, fast
     - +0.099
     - +0.074
   * - top ``scan_out``, functional, slow
     - over +4.525
     - +3.661 (``scan_out[1]``)
   * - top scan shift, slow
     - +3.601
     - +4.293
   * - flat timing, setup and hold
     - +0.704, +0.021
     - +0.616, +0.009
   * - hold buffers, lane and top
     - 0.40%, 3.15%
     - 0.27%, 2.91%
   * - top cell area (um2)
     - 810,099
     - 812,436
   * - detailed routing violations, lane and top
     - 0, 0
     - 0, 0

The top's hold loss is a scan shift path between bank pipe registers
(``u_stacker.g_bank[3].u_pipe.fetch_powers[32]`` to ``g_bank[2].u_pipe.store_sum[55]``), and the
flat hold figure is the beam link input ``beam_data[39]`` into ``u_link_rx.pin_data[39]``.
Neither path touches a moved or traded flip-flop, and both came with the top's new placement, but
both margins are thinner than before. The two traded ends cost wire. Chains 1 and 3 each run about
3.6 mm from their serpentine end to the new last flip-flop and on to ``scan_out``, which is why
``scan_out[1]`` is now the top's worst output in functional mode, with 3.66 ns of slack. Chain 7
makes two detours of about 900 um to the flip-flops that it got back. Global routing of the top
ended with 202 gcell edges over their adjusted capacity, all with free tracks, and detailed
routing with none. The old build's routing log was not kept.

Not run here: the whole sign-off of either level, its drc, lvs, gatesim and electrical groups,
the IR and TopMetal2 checks, and equivalence of the top.
