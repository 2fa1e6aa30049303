Release 1.3 timed at 8.0 ns
===========================

Before any change for the 125 MHz grade we timed release 1.3's routed layout at the new core
period of 8.0 ns, to know which paths fail and why. The lane, the top with the lane's abstract and
the flat design with four routed lanes were timed at the slow corner (1.08 V, 125 C) with the
constraints' 5% derates and 0.3 ns setup uncertainty, in both modes. Functional mode fails at
every level by up to 0.911 ns, in nine classes of paths. Scan shift passes.

How we ran it
-------------

Every level reads the netlists and slow parasitics that the sign-off command wrote for release
1.3, in ``build/signoff/rcmc_lane_full`` (exported from ``build/rcmc_lane/final.def``) and
``build/signoff/rcmc_change`` (from ``build/rcmc/final.def``, which is the same file as
``build/top_change/final.def``). The top alone reads the lane's slow view
``build/rcmc_lane/views/rcmc_lane_slow.lib``. The flat design links both netlists, as flat timing
does, and reads the lane's parasitics under each of ``u_lane0`` to ``u_lane3`` with
``read_spef -path``. Cells come from the approved slow library
``build/lib/sg13g2_stdcell_slow_1p08V_125C.lib`` and the SRAMs from the kit's slow Liberty.

The constraints are copies of ``constraints/rcmc_lane.sdc`` and ``constraints/rcmc.sdc`` in which
every 9.6 became 8.0. That changes the func core period, the three ``set_max_delay`` bounds (both
crossings and the reset ports) and the func scan port budget of a quarter period, now 2.0 ns. The
lane's port budgets follow the period (60%, 4.8 ns), the beam link keeps 3.8 ns outside, the stack
link keeps 7.2 ns of its 16 ns and shift stays at 40 ns. The ``set_max_delay`` bounds hold in
both modes, so the reset ports get 8.0 ns in shift too.

``scripts/timing_classes.tcl`` runs in ``sta``. It sets ``::clock_tree_built`` before the SDC,
takes on-chip variation, recovery and gated clock checks as sign-off does, and writes the timer's
failing endpoint count, WNS and TNS, followed by the worst path of every endpoint below
``TIMING_MARGIN`` (``full_clock_expanded``, with input pins and nets). We used a margin of 3.0 ns,
so that passing classes show their figure too. ``scripts/timing_classes.py`` reads that report,
checks the failing endpoints it parsed against the timer's count and total, and groups the
endpoints by start and end name. An endpoint of no class is listed as ``other`` with its register
name. None came up within 3.0 ns at any level.

Depth counts the cells between the launching and capturing element as logic, buffers and
inverters. The net share is the sum of net delays over the data path delay, which runs from the
launching clock pin (or the port's input delay) to the capture pin. It misses the cell delay that a
long wire's load adds, so the buffer and inverter delay share is given beside it (repeaters), and
the large loads are named in the paths below.

To check the set-up we timed the release at 9.6 ns with the same scripts and sign-off's own cell
library. The lane read +1.041 ns and the top +0.873 ns, sign-off's figures to the picosecond. Sign-off
reads the flow platform's copy of the cell Liberty (revision 0.1.3), while the approved library is
cut from the kit's Liberty (revision 0.1.4), which is slower. The lane's worst path reads +0.689 ns
at 9.6 ns with the approved library, and so does the flat design with sign-off's parasitics (the
release's +0.548 ns came from flat timing's own extraction). The tables use the approved library,
and give sign-off's library beside it for the failing classes.

Totals
------

.. list-table:: Setup at the slow corner, 8.0 ns in func
   :header-rows: 1

   * - level
     - mode
     - failing endpoints
     - WNS (ns)
     - TNS (ns)
     - with sign-off's library
   * - lane
     - func
     - 48
     - -0.911
     - -23.653
     - 31, -0.559, -8.588
   * - lane
     - shift
     - 0
     - +27.423
     - 0
     - not run
   * - top
     - func
     - 26
     - -0.901
     - -8.225
     - 13, -0.727, -4.219
   * - top
     - shift
     - 0
     - +2.861
     - 0
     - not run
   * - flat
     - func
     - 218
     - -0.911
     - -102.838
     - 137, -0.727, -38.571
   * - flat
     - shift
     - 0
     - +2.211
     - 0
     - not run

The flat design's 218 failing endpoints are the lane's 48 in each of the four lanes and the top's
26. No path between the lanes and the top fails. Each session took 14 s (lane), 41 s (top) and
106 s (flat), and wrote 5, 42 and 67 MB of report.

Lane, func
----------

.. list-table:: Classes of the lane at 8.0 ns, worst path of each
   :header-rows: 1

   * - class
     - worst slack (ns)
     - failing
     - within 3 ns
     - depth (logic, buffers, inverters)
     - net
     - repeaters
     - sign-off's library
   * - ``lane_fft_twiddle`` products
     - -0.911
     - 28
     - 72
     - 35, 2, 0
     - 0%
     - 6%
     - -0.559 (19)
   * - ``lane_ramp`` multiplier
     - -0.873
     - 20
     - 77
     - 33, 0, 3
     - 0%
     - 11%
     - -0.442 (12)
   * - ``lane_fft_twiddle`` lookup
     - +0.122
     - 0
     - 69
     - 14, 0, 9
     - 1%
     - 32%
     - met
   * - lane ports
     - +0.623
     - 0
     - 101
     - 1, 5, 2
     - 0%
     - 88%
     - met
   * - resets
     - +1.155
     - 0
     - 168
     - 0, 3, 0
     - 5%
     - 89%
     - met
   * - ``lane_power``
     - +1.252
     - 0
     - 23
     - 25, 0, 0
     - 0%
     - 0%
     - met
   * - ``lane_fft`` position and address fanout
     - +1.421
     - 0
     - 68
     - 24, 4, 1
     - 0%
     - 25%
     - met
   * - scan ports
     - +1.756
     - 0
     - 8
     - 0, 1, 0
     - 8%
     - 51%
     - met
   * - lane SRAM reads
     - +2.543
     - 0
     - 56
     - 0, 0, 0
     - 0%
     - 0%
     - met
   * - ``lane_ramp`` phase and table
     - +2.602
     - 0
     - 12
     - 23, 0, 1
     - 0%
     - 2%
     - met
   * - ``lane_fft`` butterflies
     - +2.924
     - 0
     - 3
     - 23, 1, 0
     - 0%
     - 6%
     - met

The lane's SRAM writes, ``lane_buffer`` and the lane's input registers have more than 3.0 ns of
slack. Both SRAM reads go straight into flip-flops, with 5.570 ns from clock to output after the
derate and their clock 0.741 ns ahead of the capturing register.

Top, func
---------

.. list-table:: Classes of the top at 8.0 ns, with the lane's abstract
   :header-rows: 1

   * - class
     - worst slack (ns)
     - failing
     - within 3 ns
     - depth (logic, buffers, inverters)
     - net
     - repeaters
     - sign-off's library
   * - link receiver (``beam_error``)
     - -0.901
     - 1
     - 266
     - 10, 12, 2
     - 2%
     - 41%
     - -0.727 (1)
   * - link receiver configuration into the mapper
     - -0.796
     - 10
     - 15
     - 8, 3, 3
     - 29%
     - 27%
     - -0.637 (9)
   * - mapper arithmetic
     - -0.443
     - 5
     - 139
     - 27, 1, 0
     - 4%
     - 11%
     - -0.169 (1)
   * - stacker bank read
     - -0.269
     - 1
     - 512
     - 0, 2, 0
     - 0%
     - 8%
     - -0.208 (1)
   * - stacker accumulate
     - -0.215
     - 5
     - 512
     - 33, 0, 2
     - 1%
     - 3%
     - met
   * - scheduler
     - -0.185
     - 2
     - 1240
     - 14, 8, 3
     - 1%
     - 38%
     - -0.025 (1)
   * - dispatch
     - -0.136
     - 2
     - 296
     - 18, 4, 4
     - 1%
     - 23%
     - met
   * - stacker crossbar and queues
     - +0.278
     - 0
     - 604
     - 3, 6, 4
     - 3%
     - 69%
     - met
   * - drain, FIFO and packetizer
     - +0.390
     - 0
     - 490
     - 6, 3, 3
     - 2%
     - 31%
     - met
   * - stacker bank address fanout
     - +0.731
     - 0
     - 114
     - 3, 9, 1
     - 2%
     - 66%
     - met
   * - lanes' words and valid into the bank pipes
     - +0.829
     - 0
     - 31
     - 3, 1, 2
     - 9%
     - 23%
     - met
   * - resets
     - +1.460
     - 0
     - 35
     - 1, 8, 0
     - 11%
     - 79%
     - met
   * - scan ports
     - +2.064
     - 0
     - 4
     - 0, 3, 0
     - 7%
     - 71%
     - met
   * - beam link ports (4.2 ns inside)
     - +2.563
     - 0
     - 130
     - 0, 5, 0
     - 0%
     - 99%
     - met
   * - dispatch into the lanes
     - +2.927
     - 0
     - 1
     - 0, 4, 0
     - 5%
     - 69%
     - met

The lane outputs into the dispatch have more than 3.0 ns of slack. The beam link's worst port path
is ``beam_data[53]`` through five hold buffers into ``u_link_rx.pin_data[53]``. The stacker's
bank address paths lose 1.239 ns to the banks' early clock, as planned.

Flat, func
----------

.. list-table:: Classes of the flat design at 8.0 ns, lane classes over all four lanes
   :header-rows: 1

   * - class
     - worst slack (ns)
     - failing
     - within 3 ns
     - depth (logic, buffers, inverters)
     - net
     - repeaters
     - sign-off's library
   * - ``lane_fft_twiddle`` products
     - -0.911
     - 112
     - 288
     - 35, 2, 0
     - 0%
     - 6%
     - -0.559 (76)
   * - link receiver (``beam_error``)
     - -0.901
     - 1
     - 266
     - 10, 12, 2
     - 2%
     - 41%
     - -0.727 (1)
   * - ``lane_ramp`` multiplier
     - -0.873
     - 80
     - 308
     - 33, 0, 3
     - 0%
     - 11%
     - -0.442 (48)
   * - link receiver configuration into the mapper
     - -0.796
     - 10
     - 15
     - 8, 3, 3
     - 29%
     - 27%
     - -0.637 (9)
   * - mapper arithmetic
     - -0.443
     - 5
     - 139
     - 27, 1, 0
     - 4%
     - 11%
     - -0.169 (1)
   * - stacker bank read
     - -0.269
     - 1
     - 512
     - 0, 2, 0
     - 0%
     - 8%
     - -0.208 (1)
   * - stacker accumulate
     - -0.215
     - 5
     - 512
     - 33, 0, 2
     - 1%
     - 3%
     - met
   * - scheduler
     - -0.185
     - 2
     - 1240
     - 14, 8, 3
     - 1%
     - 38%
     - -0.025 (1)
   * - dispatch
     - -0.136
     - 2
     - 296
     - 18, 4, 4
     - 1%
     - 23%
     - met
   * - ``lane_fft_twiddle`` lookup
     - +0.122
     - 0
     - 276
     - 14, 0, 9
     - 1%
     - 32%
     - met
   * - stacker crossbar and queues
     - +0.278
     - 0
     - 607
     - 3, 6, 4
     - 3%
     - 69%
     - met
   * - drain, FIFO and packetizer
     - +0.390
     - 0
     - 490
     - 6, 3, 3
     - 2%
     - 31%
     - met
   * - stacker bank address fanout
     - +0.731
     - 0
     - 114
     - 3, 9, 1
     - 2%
     - 66%
     - met
   * - lanes' words and valid into the bank pipes
     - +0.870
     - 0
     - 28
     - 3, 3, 2
     - 11%
     - 39%
     - met
   * - ``lane_power``
     - +1.252
     - 0
     - 92
     - 25, 0, 0
     - 0%
     - 0%
     - met
   * - ``lane_fft`` position and address fanout
     - +1.421
     - 0
     - 272
     - 24, 4, 1
     - 0%
     - 25%
     - met
   * - resets
     - +1.434
     - 0
     - 703
     - 1, 11, 0
     - 10%
     - 82%
     - met
   * - scan ports
     - +2.066
     - 0
     - 4
     - 0, 3, 0
     - 7%
     - 71%
     - met
   * - beam link ports (4.2 ns inside)
     - +2.561
     - 0
     - 130
     - 0, 5, 0
     - 0%
     - 99%
     - met
   * - lane SRAM reads
     - +2.574
     - 0
     - 224
     - 0, 0, 0
     - 0%
     - 0%
     - met
   * - ``lane_ramp`` phase and table
     - +2.602
     - 0
     - 48
     - 23, 0, 1
     - 0%
     - 2%
     - met
   * - dispatch into the lanes
     - +2.904
     - 0
     - 1
     - 0, 8, 0
     - 4%
     - 73%
     - met
   * - ``lane_fft`` butterflies
     - +2.924
     - 0
     - 12
     - 23, 1, 0
     - 0%
     - 6%
     - met

The lane outputs into the dispatch, ``lane_buffer``, the lane's input registers and SRAM writes
have more than 3.0 ns of slack.

Scan shift
----------

No endpoint fails in shift. The lane has none within 3.0 ns (its worst is +27.423 ns). At the top
and in the flat design every endpoint within 3.0 ns is a reset path under the reset ports' 8.0 ns
bound: one at the top (``rst_n`` to ``u_link_rx.config_step[0]``, +2.861 ns) and 673 in the flat
design (``rst_n`` to the lanes' flip-flops, worst +2.211 ns into ``u_lane3/u_ramp.valid_pipe[3]``).

.. list-table:: Scan shift at 40 ns
   :header-rows: 1

   * - level
     - failing
     - worst slack (ns)
     - class of the worst path
   * - lane
     - 0
     - +27.423
     - none within 3 ns
   * - top
     - 0
     - +2.861
     - resets
   * - flat
     - 0
     - +2.211
     - resets

The stacker's bank read
-----------------------

Bank 6's ``read_word[8]`` is the one failing bank read. Its data leaves ``A_DOUT[8]`` through two
buffers that repair placed for capacitance, because the flip-flop does not stand at the pin::

   Startpoint: u_stacker.g_bank[6].u_pipe.u_bank.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_stacker.g_bank[6].u_pipe.read_word[8]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                      0.135    0.041    1.304 ^ u_stacker.g_bank[6].u_pipe.u_bank.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
        1    0.006    0.071    7.708    9.012 ^ u_stacker.g_bank[6].u_pipe.u_bank.u_macro/A_DOUT[8] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
        1    0.047    0.306    0.306    9.318 ^ max_cap18758/X (sg13g2_buf_1)
        1    0.060    0.124    0.335    9.668 ^ max_cap12775/X (sg13g2_buf_4)
                      0.126    0.010    9.679 ^ u_stacker.g_bank[6].u_pipe.read_word[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                      0.041    0.001   10.060 ^ u_stacker.g_bank[6].u_pipe.read_word[8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              -0.300    9.760   clock uncertainty
                              -0.350    9.409   library setup time
                                       -0.269   slack (VIOLATED)

.. list-table:: Bank 6, bit 8, at 8.0 ns
   :header-rows: 1

   * - item
     - ns
   * - core period
     - 8.000
   * - capture clock at ``read_word[8]``, early (x0.95)
     - +2.060
   * - launch clock at the bank's ``A_CLK``, late (x1.05)
     - -1.304
   * - clock to ``A_DOUT[8]``, late (7.341 in the Liberty at this load and slew)
     - -7.708
   * - two buffers and their wires, late
     - -0.667
   * - setup of ``read_word[8]``
     - -0.350
   * - setup uncertainty
     - -0.300
   * - reconvergence pessimism given back
     - 0.000
   * - slack
     - -0.269

The early branch (about 0.9 ns in the specification, Clocks) gives 0.756 ns after the derates and
0.926 ns without them. The 5% derates cost this path 0.569 ns in all, 0.367 ns of it on the bank's
clock to output. With OCV a bank read at 8.0 ns therefore leaves 0.748 ns for wire and setup, and
0.398 ns for the wire from pin to flip-flop. Of the 512 read bits, 459 go straight into their
flip-flop and 53 pass one or two buffers. The straight bits have +0.285 ns at worst and +0.394 ns
in the median, and every bank but bank 6 has at least +0.129 ns. With sign-off's library the same
bit reads -0.208 ns.

Worst paths
-----------

Lines from the reports, the largest cell delays of each path and its end.

Twiddle product, lane (the ramp multiplier looks the same)::

   Startpoint: u_fft.g_stage[2].g_twiddle.u_twiddle.sine[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_fft.g_stage[2].g_twiddle.u_twiddle.out_im[11]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
        4    0.025    0.147    0.430    1.975 v u_fft.g_stage[2].g_twiddle.u_twiddle.sine[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        4    0.027    0.401    0.420    4.127 v _18292_/Y (sg13g2_nand3_1)
        2    0.011    0.181    0.198    9.011 ^ _19131_/Y (sg13g2_a21oi_1)
        1    0.007    0.112    0.169    9.596 v _19187_/Y (sg13g2_a21oi_1)
                      0.083    0.000    9.781 v u_fft.g_stage[2].g_twiddle.u_twiddle.out_im[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                       -0.911   slack (VIOLATED)

Link receiver, ``beam_error``, through the release 1.3 change's spare cells::

   Startpoint: u_link_rx.fifo_count[1]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_link_rx.beam_error$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
        3    0.146    1.352    1.120    7.785 v _29305_/Y (sg13g2_nand2_1)
        1    0.197    0.574    1.141    8.932 v remap14117/X (sg13g2_or4_2)
        1    0.030    0.180    0.427   10.437 v spare_29_mux2_1_0/X (sg13g2_mux2_1)
                      0.180    0.006   10.442 v u_link_rx.beam_error$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                       -0.901   slack (VIOLATED)

Link receiver configuration into the mapper::

   Startpoint: u_link_rx.config_step[2]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_mapper.stage2_burst_step[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
        5    0.637    0.760    0.580    4.680 v _52558_/Y (sg13g2_inv_4)
        4    0.514    0.733    0.455    7.206 ^ load_slew13636/X (sg13g2_buf_4)
        1    0.605    0.841    0.593    9.312 ^ rebuffer14503/X (sg13g2_buf_4)
                      1.634    0.763   10.075 ^ u_mapper.stage2_burst_step[6]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                              -0.642    9.279   library setup time
                                       -0.796   slack (VIOLATED)

Mapper arithmetic::

   Startpoint: u_mapper.stage3_quadratic[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_mapper.mapped_delay[14]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
        4    0.085    0.540    0.703    2.941 ^ u_mapper.stage3_quadratic[5]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1    0.412    1.064    0.802    9.407 v rebuffer13874/X (sg13g2_buf_2)
                      1.187    0.290    9.697 v u_mapper.mapped_delay[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                       -0.443   slack (VIOLATED)

Stacker accumulate::

   Startpoint: u_stacker.g_bank[6].u_pipe.access_powers[24]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_stacker.g_bank[6].u_pipe.store_sum[59]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
        5    0.127    0.420    0.666    3.028 ^ u_stacker.g_bank[6].u_pipe.access_powers[24]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
        1    0.147    0.964    0.795    9.668 ^ _40703_/Y (sg13g2_a21oi_2)
                      0.967    0.048    9.716 ^ u_stacker.g_bank[6].u_pipe.store_sum[59]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                       -0.215   slack (VIOLATED)

Scheduler::

   Startpoint: u_dispatch.head_value[1]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_scheduler.lookup_behind$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
        1    0.041    0.761    0.764    7.024 v _44463_/Y (sg13g2_nand4_1)
        1    0.012    0.433    0.592    7.623 ^ _44479_/Y (sg13g2_nor4_1)
        3    0.070    0.686    0.771    8.394 v _44527_/Y (sg13g2_nand2_1)
                      0.082    0.000    9.778 v u_scheduler.lookup_behind$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                       -0.185   slack (VIOLATED)

Dispatch::

   Startpoint: u_dispatch.queue_read_pointer[0]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dispatch.head_footprint[15]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
        3    0.049    0.916    0.902    5.729 v _29049_/Y (sg13g2_nand4_1)
                      0.050    0.000    9.735 ^ u_dispatch.head_footprint[15]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                       -0.136   slack (VIOLATED)

Lanes into the bank pipes, flat (passing)::

   Startpoint: u_lane0/u_power.out_valid$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_stacker.g_bank[0].u_pipe.u_clock_gate.u_cell (rising clock gating-check end-point clocked by clk)
        6    0.348    0.898    0.732    3.924 v rebuffer4538/X (sg13g2_buf_2)
        3    0.204    1.062    1.120    6.440 v _28771_/X (sg13g2_or4_1)
        1    0.166    0.836    1.012    7.572 v _28773_/Y (sg13g2_nand2b_2)
                      0.850    0.092    7.664 v u_stacker.g_bank[0].u_pipe.u_clock_gate.u_cell/GATE (sg13g2_slgcp_1)
                                        0.870   slack (MET)

What fails and why
------------------

Most of the failing endpoints are logic depth. The lane's twiddle products and ramp multiplier (35
and 33 cells, no net share) and the top's mapper arithmetic and accumulate (27 and 33 cells) all
end in ripple carry chains of ``a21oi``, ``a21o`` and ``o21ai`` cells: 12 to 14 cells and 2.2 to
2.7 ns in the multipliers' final adders, and 24 cells and 4.7 to 5.1 ns in the mapper's and the
accumulate's adders. Synthesis chose them at 9.6 ns. At 8.0 ns these need faster adders or a
further pipeline stage. The twiddle lookup (+0.122 ns) is next in line.

Wire sets the two worst top paths. The configuration into the mapper spends 29% of its delay in
nets and 27% in buffers and inverters, and three of its stages drive 0.51 to 0.64 pF, because
``u_mapper.stage2_burst_step[6]`` was placed at x = 1947 um, near the stacker, and
``u_link_rx.config_step[2]`` at x = 61 um beside the west pins. The ``beam_error`` path runs
through the reserved-bit logic that release 1.3 put into spare cells about 1.1 mm south of the link
receiver's registers, with two stages driving 146 and 197 fF at 1.1 ns each and 14 buffers and
inverters. A new layout places that logic with the link receiver. The bank read is wire too, on
one bit only. The scheduler and the dispatch mix a fanout tree (38% and 23% repeaters) with wide
``nand4`` and ``nor4`` compares.

The library matters as much as the layout here. With sign-off's library the failing endpoints
drop from 218 to 137 and the worst from -0.911 to -0.727 ns, and the accumulate and the dispatch
pass. Which library the 125 MHz levels are timed with should be settled before the new synthesis.

At the top, the lane's abstract also carries a minimum clock period of 9.056 ns on its ``clk``
pin, so ``report_check_types -min_period`` fails each lane by 1.056 ns at 8.0 ns. That check is
not an endpoint and is not in the tables. It clears only with a lane view made from a lane that
meets 8.0 ns. Hold, which the period does not move, reads +0.257 ns at the top and +0.215 ns flat
at the slow corner in the same sessions.

Not run
-------

Hold at the fast corner, the fast and typical corners, and the sign-off command itself were not
run at 8.0 ns. Nor were the parasitics with fill (``filled.func_max.spef``) or the flow's own
``final_max.spef``. Flat timing's own parasitics in ``build/flat_timing`` are older than release
1.3's top database, so they were not used either. Shift mode was timed with the approved library
only. Maximum slew, capacitance and fanout were not looked at.

Commands
--------

From the repository root, with ``OUT`` a scratch folder::

   sed 's/9\.6/8.0/g' constraints/rcmc_lane.sdc > $OUT/rcmc_lane.sdc
   sed 's/9\.6/8.0/g' constraints/rcmc.sdc > $OUT/rcmc.sdc

   SO=build/signoff
   CELLS=build/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
   LANE_SRAM=$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   BANK=$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
   LANE_SPEF=$SO/rcmc_lane_full/parasitics/slow_1p08V_125C.spef
   TOP_SPEF=$SO/rcmc_change/parasitics/slow_1p08V_125C.spef

   TIMING_LIBERTY="$CELLS $LANE_SRAM" TIMING_NETLISTS=$SO/rcmc_lane_full/layout/final.v \
   TIMING_TOP=rcmc_lane TIMING_SPEF=$LANE_SPEF TIMING_SDC=$OUT/rcmc_lane.sdc MODE=func \
   TIMING_MARGIN=3.0 TIMING_REPORT=$OUT/lane.func.rpt sta -no_splash -exit scripts/timing_classes.tcl

   TIMING_LIBERTY="$CELLS $BANK build/rcmc_lane/views/rcmc_lane_slow.lib" \
   TIMING_NETLISTS=$SO/rcmc_change/layout/final.v TIMING_TOP=rcmc TIMING_SPEF=$TOP_SPEF \
   TIMING_SDC=$OUT/rcmc.sdc MODE=func TIMING_MARGIN=3.0 TIMING_REPORT=$OUT/top.func.rpt \
   sta -no_splash -exit scripts/timing_classes.tcl

   TIMING_LIBERTY="$CELLS $BANK $LANE_SRAM" \
   TIMING_NETLISTS="$SO/rcmc_change/layout/final.v $SO/rcmc_lane_full/layout/final.v" \
   TIMING_TOP=rcmc TIMING_SPEF=$TOP_SPEF TIMING_LANE_SPEF=$LANE_SPEF TIMING_SDC=$OUT/rcmc.sdc \
   MODE=func TIMING_MARGIN=3.0 TIMING_REPORT=$OUT/flat.func.rpt sta -no_splash -exit scripts/timing_classes.tcl

   python3 scripts/timing_classes.py $OUT/flat.func.rpt

``MODE=shift`` gives the shift runs, and sign-off's library is
``/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib`` in place of
``CELLS``. A report that cannot be read makes the parser exit 1, as on the cut-off report in
``tests/cases/timing_classes``::

   $ python3 scripts/timing_classes.py tests/cases/timing_classes/cut_short.rpt
   timing classes: tests/cases/timing_classes/cut_short.rpt: line 100: path without a slack line
