Lane clock balance on extracted wires
=====================================

At the first top sign-off the lanes' registers saw ``clk`` about 0.1 ns before the top's, and flat
timing of the routed levels read +0.021 ns of hold at the fast corner, the thinnest margin in the
design. This run finds why the lanes came out early and balances their branch again after
routing, on extracted wires at both corners.

Both states were built from the RTL at 8 threads and read the same way:

::

   make THREADS=8 handoff
   make THREADS=8 flat-timing
   signoff run signoff/rcmc.toml --only slack,clocks,electrical --out build/signoff/clock_top -j 4

The state before is d7e0b10, rebuilt in a folder of its own (``build/before``) and read with the
flat timing script of c3cd03e, which adds the clock arrival at each level's registers. The state
after is 24b027e. The lane came out identical in both (same DEF), and the top differs by one
``sg13g2_buf_4`` ahead of the lane branch. Flat timing times slow with max RC and fast with min
RC. Its clock figure is the mean arrival at every register of a level, midway between early and
late. The path reports are in ``build/before/flat_timing`` and ``build/flat_timing``.

Skew between the levels
-----------------------

Mean arrival of ``clk`` at the lanes' registers less that at the top's 7,165 registers, in ns.
Lanes 2 and 3 hang on the other leaf of the branch than lanes 0 and 1, and differ from them by 4 ps
at most.

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, before
     - lanes, before
     - top registers, after
     - lanes, after
   * - slow, max RC
     - 2.193
     - -0.122 to -0.126
     - 2.193
     - +0.029 to +0.033
   * - fast, min RC
     - 1.012
     - -0.083 to -0.084
     - 1.012
     - -0.018 to -0.020

The route stage reads the same layout as +0.012 to +0.015 ns at slow and -0.016 to -0.017 ns at
fast (``build/top/reports/route.lane_clock.rpt``). It takes the lanes from their views, which put
the lane's own tree 18 ps shorter at slow than the lane's netlist on max RC wires does.

Cause
-----

The tree stage balanced the lane branch at the slow corner on placement estimates, and nothing
looked at it again. Extraction slows the top's register tree, which spans the 3.6 x 2.9 mm die, far more
than the lane branch, which is four ``sg13g2_buf_16`` in a row. The flow's own extraction
moreover gives every cut 2 ohm, from the platform's wire settings, where the kit's technology LEF
and sign-off give 20 ohm (4.0 and 2.2 ohm on the top vias). On the layout of d7e0b10:

.. list-table:: Slow corner, ns
   :header-rows: 1

   * - wires
     - top registers
     - lane clock pin
     - top registers less lane pin
   * - placement estimate (tree stage)
     - 1.851
     - 0.733
     - 1.117
   * - extracted, platform rules, 2 ohm cuts (finish stage)
     - 1.992
     - 0.782
     - 1.210
   * - extracted, kit cut resistance, nominal RC
     - 2.099
     - 0.809
     - 1.290
   * - as above, max RC (flat timing)
     - 2.193
     - 0.835
     - 1.358

By its slow view the lane needs 1.218 ns between its pin and its registers. The tree stage aimed at
1.128 ns, the view's first table entry, which holds for a sharp edge, while the branch drives the
lane pin with a slew of 0.20 ns (0.11 ns at fast). That error made the lanes 0.09 ns late and hid
part of what extraction adds, so on extracted wires the lanes were 0.14 ns early by the views (0.12 ns in flat timing).
The fast corner was never aimed at, and came out 0.08 ns early.

Fix
---

The route stage (``flow/top/balance.tcl``, called from flow/route.tcl after detailed routing)
extracts the routed top with the kit's cut resistance, scales the platform's rules to each corner
(capacitance x1.114 and resistance x1.029 at slow, x0.887 and x0.971 at fast, the spread that flat
timing finds between the kit's corner rules and its nominal), and times each lane as the arrival
at its clock pin plus its view's insertion delay at the slew there. It then puts buffers ahead of
the lane branch's root one at a time, tries each of ``sg13g2_buf_16``, ``_8``, ``_4`` and ``_2``,
and keeps the size that leaves the smallest skew over both corners. The new cells are placed with
every other cell held, their nets are routed again, the layout is extracted again, and the last
buffer is sized once more on those wires. The stage fails if a lane is more than 50 ps off at slow.
On the routed layout of d7e0b10 with no buffer allowed it stopped as it should::

   balance: 0 buffers ahead of the lane branch:
   Error: ... balance: u_lane0 registers -0.140 ns from the top's at the slow corner, over 0.050

From ``build/top/logs/route.log``, worst lane skew at slow and at fast::

   route_before_balance slow u_lane0/clk arrival 0.835 slew 0.199 insertion 1.218 ... skew -0.140
   route_before_balance fast u_lane0/clk arrival 0.365 slew 0.109 insertion 0.568 ... skew -0.080
   balance: 1 buffers, the last sg13g2_buf_16, worst lane skew 0.049 ns at slow and 0.039 ns at fast
   balance: 1 buffers, the last sg13g2_buf_4, worst lane skew 0.002 ns at slow and 0.022 ns at fast
   balance: 2 buffers, the last sg13g2_buf_8, worst lane skew 0.076 ns at slow and 0.012 ns at fast
   balance: routed, the last buffer sg13g2_buf_2, worst lane skew 0.024 ns at slow and 0.014 ns at fast
   balance: routed, the last buffer sg13g2_buf_4, worst lane skew 0.014 ns at slow and 0.017 ns at fast
   route slow u_lane0/clk arrival 0.990 slew 0.199 insertion 1.218 ... skew +0.015
   route fast u_lane0/clk arrival 0.429 slew 0.109 insertion 0.568 ... skew -0.016

The two corners pull apart. The lanes were 0.14 ns early at slow but only 0.08 ns at fast, and a
buffer delays the slow corner about twice as much as the fast one, so no set of buffers balances
both. We chose the smallest worst skew over both corners, which leaves the lanes a little late at
slow and a little early at fast. Exact balance at slow would leave them 20 to 30 ps early at fast,
which narrows hold out of the lanes. By the trials, a second buffer would bring fast to within
12 ps, at 76 ps late at slow.

The tree stage keeps its aim of 1.128 ns on purpose. The hold repairs after it see the lanes at
that aim, and on estimated wires the lanes then stand about 0.1 ns late. A trial with the slew on
the lane pins in the aim (1.211 ns) balanced the lanes at the tree stage, but the repairs then put
69 hold buffers on the nets at the lane pins instead of 29, and 3,513 hold buffers in all instead
of 3,365. With the aim kept,
the layout up to detailed routing is the one of d7e0b10, and the hold buffers are unchanged (3,365
cells, 3.15% of the cell area).

Paths across the boundary
-------------------------

Worst flat paths through the lanes' pins, with the clock network delay of launch and capture in
ns. Hold in mode ``shift`` is the same as in ``func``, and its setup has 40 ns.

.. list-table::
   :header-rows: 1

   * - check
     - startpoint, endpoint
     - before: slack, launch, capture
     - after: slack, launch, capture
   * - setup, slow, func, into the lanes
     - ``u_dispatch.lane_drop_valid[0]``, ``u_lane0/drop_pipe[0]``
     - +4.007, 2.354, 1.949
     - +4.153, 2.354, 2.094
   * - recovery, slow, func, into the lanes
     - ``u_core_reset.stage2``, ``u_lane0/u_power.out_valid``
     - +2.210, 2.467, 1.902
     - +2.355, 2.468, 2.047
   * - setup, slow, func, out of the lanes
     - ``u_lane0/u_power.out_valid``, clock gate of bank pipe 3
     - +2.392, 2.160, 1.154
     - +2.227, 2.325, 1.154
   * - setup, slow, shift, into and out of the lanes
     - as in ``func``
     - +34.407, +32.792
     - +34.553, +32.627
   * - hold, fast, both modes, into the lanes
     - ``u_dispatch.lane_sample_data[32]``, ``u_lane1/sample_data_q[0]``
     - +0.351, 0.992, 0.979
     - +0.282, 0.992, 1.048
   * - hold, fast, both modes, out of the lanes
     - ``u_lane1/u_power.odd_word[8]``, ``u_link_rx.config_origin[0]``
     - +0.210, 0.862, 1.092
     - +0.270, 0.923, 1.092

Worst flat paths of the whole design, in ns:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - setup, slow (inside every lane)
     - +0.704
     - +0.704
   * - hold, slow
     - +0.256 (inside every lane, into the FFT's SRAM)
     - +0.154 (``store_sum[63]`` of bank pipe 7 to ``scan_out[7]``)
   * - hold, fast
     - +0.021 (``beam_data[99]`` to ``u_link_rx.pin_data[99]``)
     - +0.042 (``store_sum[63]`` of bank pipe 7 to ``scan_out[7]``)
   * - hold, fast, next
     - +0.027 (``beam_data[105]``)
     - +0.057 (``beam_data[99]``), +0.067 (between two bank pipes)

The thinnest margins before and after are ports of the top, not the lane boundary. Flat timing
counts the port budgets from the register nearest the mean arrival over every register, the
lanes' included, which sign-off at the top leaves out. Before, the early lanes pulled that mean
forward, so the beam inputs' launch came early. After, the register nearest the mean is a lane
register. Its clock path shares nothing with the top's output register, so the output hold of
``scan_out[7]`` gets no reconvergence credit::

   0.918    0.918   clock network delay (propagated)
   0.000    0.918 ^ u_stacker.g_bank[7].u_pipe.store_sum[63]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   ...
   1.077    1.077   clock network delay (propagated)
   0.050    1.127   clock uncertainty
   0.000    1.127   clock reconvergence pessimism
            1.127 ^ u_lane2/u_fft.g_stage[1].u_half.g_flop_delay.line[31][11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.000    1.127   output external delay
            0.042   slack (MET)

Timed at the top alone on the same wires, where the reference is a register of the top's own tree,
the same path has +0.114 ns with 0.103 ns of reconvergence credit.

Sign-off
--------

``signoff run ... --only slack,clocks,electrical`` passed before and after, each with the lane's
three views in place (``build/signoff/clock_top_before``, ``build/signoff/clock_top``):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - slack, clocks, electrical
     - 48, 16 and 19 items passed
     - 48, 16 and 19 items passed
   * - setup, func, slow (ns)
     - +1.822
     - +1.822
   * - hold, func, fast (ns)
     - +0.099
     - +0.099
   * - clock latency, skew, port skew (ns)
     - 2.113, 0.222, 0.100
     - 2.113, 0.222, 0.100
   * - clock pin slew, typical (ps)
     - 84
     - 84

Sign-off times the lanes by their views and reports no figure for the skew between the levels.
Timed on sign-off's own SPEF files, with the lanes taken from their views as the route stage takes
them, the lanes read -0.094 ns (slow) and -0.061 ns (fast) before, and +0.060 and +0.003 ns after.
Sign-off's extraction puts the top's register tree 83 ps earlier at slow than the project's (2.110
against 2.193 ns), and the balance follows the project's, which flat timing uses.

A stale layout
--------------

The first rebuild after the change left ``build/rcmc/final.def`` and the top's GDS as they were,
while the netlist, SDC and SPEF beside them were new, so a sign-off run would have read the old
layout. The rules for the files that a stage writes beside its database had no recipe, and make
kept their old dates after the stage had run. They now have an empty recipe (e9c20a6, and
24b027e for the lane's placed DEF).

Not met and not checked
-----------------------

- Flat hold at the fast corner is +0.042 ns against the aim of +0.05 ns, on the output port
  ``scan_out[7]`` as above. The lane boundary has +0.270 ns and the top's registers +0.067 ns. No
  hold buffer was added for it.
- By sign-off's extraction the lanes are 60 ps late at slow, over the 50 ps aim, while the
  project's extraction reads 29 to 33 ps.
- The lane's views come from the lane's own extraction with the platform's 2 ohm cuts and nominal
  RC. The flow's final SPEF of each level, a hand-off view, is extracted the same way, and so are
  the macro clock figures of the finish stage (``final.sram_clock.rpt``).
- The banks' early branch is still balanced only on placement estimates at slow (0.93 to 0.94 ns
  ahead on the finish stage's wires, against an aim of 0.9 ns).
- Flat timing takes the top's port budgets from the register nearest the mean of every level's
  registers, where the top's sign-off takes only the top's. Its port paths can then lose the
  reconvergence credit, as above, and move with the lane balance.
- Only the slack, clocks and electrical groups of sign-off were run on the top. The lane was
  rebuilt to the same DEF, and its own sign-off was not run again. The README's flat hold figure is
  that of flat timing 2.
