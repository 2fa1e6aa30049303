Second top placement: the whole top RTL
=======================================

With ``rcmc_scheduler`` written, we synthesized the top's RTL of the working copy (the top level
and the scheduler not yet committed, the other units as at dd32d28) with the project's synthesis
script and the lane as a black box, and ran the top stages of dd32d28 on it:

::

   make -f Makefile -f tools/top.mk TOP=build/top_full TOP_NETLIST=build/top_synth/synth.v timing-top

Synthesis gave 38,960 cells with 7,459 registers and 647,978 um2 of standard cells, and the
layout took 43 s at 4 threads. The lanes are the views of the routed lane. Conditions are those
of the first placement (top_placement_1.rst): slow corner, ideal clocks, estimated wires, 5%
derates, 0.3 ns of setup uncertainty, banks' clocks 0.9 ns and lanes' clocks 1.216 ns early.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - cell area (um2)
   * - global placement and repair
     - -4.750
     - -7,368.6
     - +0.199
     - 838,875
   * - scan stitching
     - -4.750
     - -7,359.3
     - +0.199
     - 838,913
   * - detailed placement and setup repair
     - +0.463
     - 0
     - +0.199
     - 827,909
   * - mode func
     - +0.872
     - 0
     - +0.199
     - 827,909
   * - mode shift
     - +2.125
     - 0
     - +0.199
     - 827,909

The outline is that of the first placement (3,732.00 x 2,778.30 um, 2.784 mm2 of free area). The
placed cells fill 29.7% of the free area against the target of 52%. Global placement ended at an
overflow of 0.100, and 1,106 cells (875 buffers) stand in the channel between the lane rows. All
17 chains traced through the placed top and the routed lane (24,323 flip-flops), 16 of 1,510 to
1,512 flip-flops and chain 16 of 152. Without the early macro clocks, setup reads the same
+0.872 ns and hold -0.689 ns at the banks' data inputs.

``signoff run --early`` on ``detail.def``, with a scratch configuration that names the lane's
views, passed lock, sdc, constrained and exceptions (PARTIAL, 36,902 timed endpoints).

Worst paths
-----------

::

   u_link_rx.in_group$_DFFE_PP0P_/D                      +0.872  from u_link_rx.fifo_count[1]
   u_dispatch.lane_start_delay[13]$_DFFE_PP_/D           +0.924  from u_scheduler.bank_wait[40]
   u_stacker.g_bank[3].u_pipe.store_sum[54]$_DFF_P_/D    +1.069  accumulate
   u_scheduler.entry_state[22]$_DFFE_PP0P_/D             +1.627
   u_stacker.g_bank[1].u_pipe.fetch_data[58]$_DFF_P_/D   +1.584  lane word into the pipe

Placement pulls most of ``rcmc_dispatch`` (median x 2,001 um) into the crossbar strip beside the
scheduler, away from the link receiver and mapper on the west edge (median x 51 and 82 um). The
two worst paths are the two ends of that: the receiver's accept decision, which reads
dispatch's ``group_space`` and ``event_space``, was placed halfway, in the channel between the
lane rows, and its path runs out there and back to ``in_group`` (7.97 ns, about 3.5 ns of it in
wire buffers), and the
scheduler's grant decision reaches dispatch's start registers through 26 stages in the same
cycle. The lane's ``buffer_release`` output, which returns to dispatch, leaves from the lane's
east edge, and is one of the pulls east. Both paths meet with margin at placement. If they close
up after the tree and routing, a register on dispatch's space flags in the receiver, or the lane's
``buffer_release`` pin on its west edge, are the cheapest cures. The accumulate is unchanged from
the first placement.

Not checked
-----------

No clock tree, routing, IR drop or sign-off timing. The scheduler's and the top level's RTL may
still change before they are committed.
