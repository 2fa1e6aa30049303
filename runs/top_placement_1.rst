First top placement
===================

The top was taken from a synthesized netlist to detailed placement with the stages of
``tools/top.mk`` (flow at c92254d), in about 20 s at 4 threads:

::

   make -f Makefile -f tools/top.mk TOP_NETLIST=build/top_standin/synth.v timing-top

The netlist is not yet the design's own. ``rcmc_scheduler`` was not written, so we synthesized
the top's RTL with a stand-in scheduler, kept outside the repository, which holds a 64-entry
table of the planned size (location, look count, state and generation a slot) and drives the
same ports. Every other unit is the RTL of the working copy, and the lanes are the views of the
routed lane (``build/rcmc_lane/views``, 890.40 x 1,349.46 um). The figures below are estimates
until the top is synthesized whole, and every path through ``u_scheduler`` is left out of the
conclusions.

Results
-------

Timing is at the slow corner with ideal clocks, estimated wires, 5% derates and the setup
uncertainty of 0.3 ns. The stage reports time the flow mode of the constraints with ``scan_en``
held low. The last two rows time the sign-off modes ``func`` and ``shift`` on the placed design.
Until the tree is built, each bank's clock pin is taken 0.9 ns early (its planned branch) and
each lane's 1.216 ns early (the lane's insertion delay from its view).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - cell area (um2)
   * - global placement and repair
     - -3.864
     - -5,846.7
     - +0.199
     - 810,151
   * - scan stitching
     - -3.864
     - -5,846.6
     - +0.199
     - 809,696
   * - detailed placement and setup repair
     - +1.308
     - 0
     - +0.199
     - 798,269
   * - mode func
     - +1.537
     - 0
     - +0.199
     - 798,269
   * - mode shift
     - +3.170
     - 0
     - +0.199
     - 798,269

Global placement ended at an overflow of 0.099 and 3.89 m of wire (HPWL). Without the early
macro clocks the placed design reads +0.864 ns of setup in ``func`` (a bank read) and -0.678 ns of
hold at the banks' data inputs, which the early branch is there to cover.

The floorplan and the placed design:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3,732.00 x 2,778.30 um (1.343:1)
   * - core
     - 3,691.68 x 2,732.94 um
   * - free area (core less lanes, banks and keep-out)
     - 2.784 mm2
   * - utilization after synthesis
     - 22.3%
   * - utilization after placement (798,269 um2)
     - 28.7%, target 52%
   * - lane channels
     - 29.82 um and 29.76 um
   * - cells in the keep-out or in a bank halo
     - 0
   * - cells in the channel between the lane rows
     - 1,052, of them 817 buffers
   * - scan chains
     - 16 of 1,502 to 1,504 flip-flops on ``clk``, and chain 16 of 152 on ``pkt_clk``

``scripts/scan_chains.py`` traced all 17 chains through the top's placed netlist and the routed
lane's netlist (24,193 of 24,193 flip-flops). Each core chain starts with about 56 flip-flops of
the west strip, runs through its lane chain of 1,054 and ends with about 393 east of the lanes.
The grid passes ``check_power_grid`` on both nets, has no shape below TopMetal2 in the keep-out,
and its closest TopMetal2 neighbours over 50 um of run stand 8.18 um apart.

Worst paths
-----------

After repair the worst paths in ``func`` are RTL paths of the bank pipe, with margin:

::

   u_stacker.g_bank[3].u_pipe.store_sum[10]$_DFF_P_/D     slack +1.537   accumulate
   u_stacker.g_bank[6].u_pipe.read_word[6]$_DFF_P_/D      slack +1.764   bank read data
   u_stacker.g_bank[5].u_pipe.fetch_data[25]$_DFF_P_/D    slack +1.781   lane word into the pipe
   u_dispatch.head_footprint[15]$_DFFE_PP_/D              slack +1.698
   u_mapper.stage3_quadratic[19]$_DFF_P_/D                slack +1.642

The accumulate (``access_data`` to ``store_sum``, the saturated 32-bit sums of the bank pipe)
runs through 48 gates in one cycle, 7.0 ns of logic, against the team's rule of about 25 levels
a stage. It meets here, but it is the path that the clock tree and routing will squeeze first.
The lane word path runs from a lane's ``out_valid`` over up to 2 mm to the pipe's input
register, and ``out_valid`` also steers the crossbar select of 64 bits in all eight pipes in the
same cycle. Before timing repair it missed by 1.29 ns. A select taken from the queue head a cycle
ahead, which the fixed lane latency allows, would take ``out_valid`` off that path.

What failed, and the fixes
--------------------------

**Nets that cross the lanes.** In the first run every row stopped 20 um short of the lanes, so
the 30 um channel between the lane rows held no cells. The credit logic of ``rcmc_dispatch`` was
split between the west strip and the crossbar strip, pulled east by the lanes' ``buffer_release``
outputs, and its nets crossed the lane block unbuffered: ``u_dispatch.credit[1]`` missed by
2.15 ns behind an ``sg13g2_a22oi_1`` driving 0.35 pF at a slew of 4.5 ns. Rows now stop 4 um from
the lanes' top and bottom edges, so the channel holds repeaters, and the banks keep their 20 um
halos as blockages.

**Buffer chains of placement repair.** Repair after global placement built chains of small
buffers on the synchronized reset and on the lane words, and the reset reached the lanes up to
17.9 ns after the clock edge. Setup repair after detailed placement removes about 2,000 of these buffers and resizes the
rest.

**The scan enable's tree.** With the test pins free, the flow mode timed ``scan_en`` to all
7,300 scan enables at 9.6 ns from its 2.4 ns input delay, and the reset bypass of test mode to
every reset pin. Placement chased these paths (-11.4 ns at global placement). Holding both test
pins low instead left the reset paths of the shift mode unplaced, and they failed by 1.22 ns.
Holding ``scan_en`` alone low, which both sign-off modes do, fixed both.

.. list-table::
   :header-rows: 1

   * - run
     - func WNS (ns)
     - shift WNS (ns)
     - hold WNS (ns)
   * - rows 20 um from the lanes, no setup repair
     - -2.153
     - +3.769
     - -0.675
   * - repeater rows in the lane channel, setup repair, test pins free
     - +1.900
     - +2.998
     - +0.199
   * - both test pins held low
     - +0.405
     - -1.222
     - +0.199
   * - ``scan_en`` held low, lane views of the routed lane
     - +1.537
     - +3.170
     - +0.199

The first three rows ran on a lane view written from the lane's placed database before its tree
was built, so their lane paths lack the lane's insertion delay. The first row also ran without
the early bank clocks.

Not checked
-----------

The top was not synthesized whole, and no clock tree, routing, IR drop or sign-off timing was
run. ``signoff run --early`` on ``detail.def`` needs a ``[[macro]]`` entry for ``rcmc_lane`` in
``signoff/rcmc.toml`` with the lane's views. With a scratch copy of the configuration that has
one, it passed lock, sdc, constrained and exceptions (PARTIAL). The floorplan and scan check of
the placed lane has no top settings yet.
