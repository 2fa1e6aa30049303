Extraction as sign-off makes it
===============================

The flow's own extraction gave the routed wires far less resistance than the kit and sign-off do,
and nominal capacitance at every corner, and the lane's three timing views were all written on it.
This run makes the flow extract as sign-off does, times each lane view on its own extraction
corner, and follows what that changed at the top.

Both states were built from a clean folder at 8 threads and read the same way::

   make THREADS=8 handoff
   make THREADS=4 flat-timing
   signoff run signoff/rcmc_lane.toml --only slack,electrical --out build/signoff/extr_lane -j 4
   signoff run signoff/rcmc.toml --only slack,clocks,electrical --out build/signoff/extr_top -j 4

The state before is commit 0d4cf04 and the state after is commit 5887830. A second build of
5887830 from an empty folder gave the same final DEF and SPEF at both levels and the same checksums
for all 24 hand-off views. The lane's final DEF is the same in both states, so its sign-off figures
did not move. The top was laid out again from its floorplan, because every stage of the top reads
the lane's slow view.

Cause
-----

The finish and change stages extracted with the platform's rules and whatever cut resistance the
database held. The platform's wire settings, which placement and routing estimate with, leave 2 ohm
a cut there, a tenth of the 20 ohm (4.0 and 2.2 ohm on the top vias) of the kit's technology LEF,
which sign-off puts back before it extracts. The finish stage then read the one nominal SPEF for
both scenes, and the lane's slow, typical and fast views were all timed on it. Only the top's lane
balance and the hand-off extracted with the kit's cuts. On the lane of 0d4cf04:

.. list-table:: Lane extraction totals
   :header-rows: 1

   * - extraction
     - capacitance (pF)
     - resistance (MOhm)
   * - flow, before (``final.spef``)
     - 111.29
     - 0.690
   * - flow, after, typical / max / min
     - 111.29 / 124.65 / 97.94
     - 3.852
   * - hand-off typical, from the final DEF
     - 111.29
     - 3.852
   * - sign-off, typical / slow / fast
     - 103.96 / 116.44 / 91.49
     - 3.868

The last two rows show a difference that remains. On the same DEF, rules and cut resistances the
router's extraction reads 7% more capacitance than the OpenROAD extraction that sign-off runs (5%
more on the median net). No option of the extraction changed that (tools/README.rst), so the
flow's corners stay a little pessimistic against sign-off's.

Fix
---

``flow/extraction.tcl`` now holds the extraction for every stage. It reads the cut resistances from
the kit's technology LEF, sets them for the extraction only and puts the flow's back afterwards,
and writes the max and min corners by ``scripts/spef_scale.py``, which holds sign-off's spread
(capacitance times 1.12 and 0.88, resistance kept) for the hand-off too. The top's lane balance,
the change stage and the finish stage read the max copy at slow and the min copy at fast, and the
finish stage keeps ``final.spef``, ``final_max.spef`` and ``final_min.spef``. The lane's views read
the max, typical and min files, one corner a session as before. The balance's own extraction code
and its list of cut resistances are gone. Its scale to each corner was flat timing's spread from the
kit's corner rules (capacitance x1.114 and resistance x1.029 at slow), and it is now sign-off's.
Flat timing keeps its own spread and takes only the cut resistances from the shared file. Its
SPEF of the lane of 0d4cf04 came out byte for byte the same.

.. list-table:: Lane views, ns
   :header-rows: 1

   * - corner
     - longest clock tree path, before
     - after
     - mean register arrival, before
     - after
   * - slow, max extraction
     - 1.208
     - 1.300
     - 1.136
     - 1.205
   * - typical
     - 0.801
     - 0.870
     - 0.742
     - 0.791
   * - fast, min extraction
     - 0.565
     - 0.621
     - 0.514
     - 0.553

The longest paths are the view's ``max_clock_tree_path`` behind a sharp edge. The mean arrivals
were timed in a session like the view's, with each view's cells and extraction. The before
figures were measured for this record on the old ``final.spef``.

Two things then went wrong at the top, and both were mended in this run.

The lanes came out early. The top balanced its lane branch on the view's longest clock tree path,
read at the slew on the lane pin, against the mean arrival at its own registers. On the lane's true
wires that path lies 0.095 ns after the lanes' mean register arrival (0.16 ns with the late
derate). Before, the view's optimistic wires took about as much off the longest path, so it
stood in for the mean by luck. With the views on their own corners the route stage reported the
lanes balanced (+0.000 to +0.003 ns at slow), but flat timing put them 0.111 ns early at slow and
0.089 ns early at fast. The view's session now writes the mean register arrival behind a sharp
edge beside each view (``rcmc_lane_CORNER.clock.rpt``), and the top takes the lane's insertion
delay as that mean plus the growth of the longest path from a sharp edge to the pin's slew. The
tree stage's aim at slow becomes 1.205 ns, close to the 1.208 ns of before.

On the mean the route stage found the lanes 53 ps early at slow and 43 ps early at fast, and no
choice of buffer ahead of the branch landed within its 50 ps tolerance, so it stopped::

   balance: 1 buffers ahead of the lane branch: sg13g2_buf_8
   balance: routed, the last buffer sg13g2_buf_16, worst lane skew 0.061 ns at slow and 0.008 ns at fast
   balance: routed, the last buffer sg13g2_buf_8, worst lane skew 0.054 ns at slow and 0.003 ns at fast
   Error: route.tcl, 116 balance: u_lane0 registers +0.051 ns from the top's at the slow corner, over 0.050

A buffer moves the lanes by about 0.1 ns at slow, twice the tolerance. The stage now tries every
size of the branch's root buffer first, which moves the lanes in smaller steps, and resizes the root
again on routed wires when no buffer is kept. From ``build/top/logs/route.log``::

   balance: root sg13g2_buf_16, worst lane skew 0.053 ns at slow and 0.043 ns at fast
   balance: root sg13g2_buf_8, worst lane skew 0.021 ns at slow and 0.038 ns at fast
   balance: root sg13g2_buf_4, worst lane skew 0.094 ns at slow and 0.003 ns at fast
   balance: root sg13g2_buf_8, 0 buffers ahead of it:
   balance: routed, lane_clock_root sg13g2_buf_8, worst lane skew 0.006 ns at slow and 0.031 ns at fast

The change stage stopped on the top of the intermediate state (views on their corners, balance on
the longest path). Two bank address nets of 1.19 and 1.23 mm, driven by ``sg13g2_buf_4`` from the
channel of banks 4 and 6 and run over banks 4 and 2 to the pins of banks 0 and 2, read 0.597 and
0.622 ns of slew on the max extraction against the bank's 0.595 ns. On the old extraction they read
0.513 and 0.510 ns. The stage's repair could not buffer them, since no cell fits along the stretch
over the banks. An input pin that the repair leaves over its slew limit now gets a
``sg13g2_buf_2`` of its own beside it, just outside the macro::

   eco: to repair: slow max slew at 2 pins
   eco: buffer eco_pin1 beside u_stacker.g_bank[0].u_pipe.u_bank.u_macro/A_ADDR[1]
   eco: buffer eco_pin2 beside u_stacker.g_bank[2].u_pipe.u_bank.u_macro/A_ADDR[0]
   eco: slow max slew worst 0.589 against 0.595 at u_stacker.g_bank[2].u_pipe.u_bank.u_macro/A_ADDR[1], 0 pins over

The top of 5887830 was placed again once the lanes' insertion delay changed and has no such net
(worst bank address 0.447 ns), so its change stage found nothing to repair and the pin buffers are
not in the final layout. The old top, read on the new extraction, has one pin over its limit
(``_54855_/B``, 2.537 against 2.507 ns), which sign-off's extraction puts at 2.328 ns.

The make rules redid only the top's floorplan when the lane's slow view changed, although
placement and every later stage read that view. The first build after the change kept the old
placement. Every top stage now depends on the lane's views.

Lane clock balance at the top
-----------------------------

Lanes' registers less the top's, in ns, from ``build/top/reports/route.lane_clock.rpt`` (the
route stage, lanes by their views) and from flat timing (both netlists and extractions, mean
arrival at every register). The intermediate state is the one described above.

.. list-table::
   :header-rows: 1

   * - state
     - route stage, slow
     - route stage, fast
     - flat, slow
     - flat, fast
     - lane branch
   * - before
     - +0.024 to +0.026
     - -0.002 to -0.001
     - +0.015 to +0.016
     - -0.022 to -0.021
     - ``sg13g2_buf_4`` and ``_8`` ahead of the root
   * - intermediate
     - +0.000 to +0.003
     - -0.023 to -0.022
     - -0.111 to -0.109
     - -0.089 to -0.088
     - ``sg13g2_buf_16`` ahead of the root
   * - after
     - -0.006 to -0.004
     - -0.031 to -0.030
     - -0.021 to -0.018
     - -0.030 to -0.029
     - root resized to ``sg13g2_buf_8``

Before the balance the lanes stood 0.216 ns early at slow and 0.105 ns at fast by the old views,
and 0.053 and 0.043 ns by the new ones. Mean arrival at the top's registers in flat timing went
from 2.205 to 2.068 ns at slow and from 1.007 to 0.932 ns at fast, since the top was laid out again.

Flat timing
-----------

Worst slack in ns, from ``build/flat_timing``. Slow is timed with max RC and fast with min RC.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - worst, before
     - into / out of the lanes, before
     - worst, after
     - into / out of the lanes, after
   * - func, slow, setup
     - +0.616
     - +3.077 / +2.224
     - +0.616
     - +3.395 / +2.432
   * - func, slow, hold
     - +0.244
     - +0.576 / +0.971
     - +0.239
     - +0.700 / +0.705
   * - func, fast, setup
     - +4.860
     - +6.793 / +6.708
     - +4.946
     - +6.959 / +6.792
   * - func, fast, hold
     - +0.043
     - +0.244 / +0.277
     - +0.042
     - +0.285 / +0.196
   * - shift, slow, setup
     - +4.152
     - +4.152 / +32.624
     - +2.584
     - +4.195 / +32.832
   * - shift, fast, setup
     - +7.489
     - +7.489 / +37.108
     - +6.803
     - +7.514 / +37.192

Hold in shift equals hold in func. Every run passed. The worst fast hold is now the input port
``beam_data[30]`` (+0.042 ns), before it was between two bank pipes (+0.043 ns). The worst slow
shift setup is a recovery path from ``rst_n`` through 32 buffers of the new top's reset
tree (+2.584 ns against its 9.6 ns bound). That is the placement of the new top, not the
extraction. Hold out of the lanes at fast fell by 81 ps because the lanes are now 30 ps early
where they were 22 ps early, and because the top was laid out again.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lane slack, electrical
     - 42 and 19 items passed
     - 42 and 19 items passed (same DEF)
   * - lane setup (slow), hold (fast), ns
     - +0.852, +0.097
     - +0.852, +0.097
   * - top slack, clocks, electrical
     - 48, 16 and 19 items passed
     - 48, 16 and 19 items passed
   * - top setup, func, slow (ns)
     - +1.829
     - +1.799
   * - top hold, fast (ns)
     - +0.074
     - +0.112
   * - top clock latency, skew, port skew (ns)
     - 2.143, 0.300, 0.125
     - 1.993, 0.233, 0.137
   * - clock pin slew, typical (ps)
     - 84.3
     - 83.1
   * - worst slew at slow, against its limit (ns)
     - 2.328 of 2.507 (``_42723_/B``)
     - 0.429 of 0.595 (bank 6 ``A_ADDR[6]``)

The flow's own final reports read the same layouts more harshly, since they now see the kit's vias
and the max capacitance, and the router's extraction reads more capacitance than sign-off's.

.. list-table:: Flow's final stage (``final.corners.rpt``), ns
   :header-rows: 1

   * - level
     - slow setup, before / after
     - slow hold
     - fast setup
     - fast hold
   * - lane (same layout)
     - +0.789 / +0.612
     - +0.175 / +0.217
     - +2.412 / +2.429
     - +0.097 / +0.069
   * - top
     - +1.827 / +1.613
     - +0.278 / +0.239
     - +4.882 / +4.964
     - +0.076 / +0.049

The lane's SRAM clocks run 0.948 and 0.963 ns ahead of its registers at slow on the new extraction
(0.911 and 0.921 ns before), against the aim of 0.9 ns and a tolerance of 0.15 ns. The top's hold
buffers fell from 3,108 cells (2.91% of the cell area) to 2,613 (2.47%). The top's floorplan check
and the scan shift through all 17 chains of the routed netlists passed.

After merging the port and leaf-span changes
--------------------------------------------

The branch was then merged with the top's port registers, scan enable tree and 100 um leaf span
(86d04d6, runs/top_merge_1.rst), whose balance resizes every added buffer on routed wires. The
merged balance resizes each added buffer, or the root where none is kept. The lane did not change.
On the merged top no buffer ahead of the root came within the tolerance (0.075 ns at best), and the
root's size did::

   balance: root sg13g2_buf_4, worst lane skew 0.020 ns at slow and 0.052 ns at fast
   balance: 1 buffers, the last sg13g2_buf_8, worst lane skew 0.075 ns at slow and 0.012 ns at fast
   balance: root sg13g2_buf_4, 0 buffers ahead of it:

.. list-table::
   :header-rows: 1

   * - figure
     - 86d04d6 (runs/top_merge_1.rst)
     - merged with this run
   * - lanes against the top's registers, route stage, slow / fast (ns)
     - not read
     - -0.022 to -0.020 / -0.052
   * - lanes against the top's registers, slow / fast (ns)
     - -0.035 / -0.041
     - -0.038 to -0.035 / -0.050 to -0.049 (flat)
   * - flat setup at slow / hold at fast (ns)
     - +0.616 / +0.052
     - +0.616 / +0.063
   * - flat hold into / out of the lanes, fast (ns)
     - +0.168 / +0.205
     - +0.254 / +0.222
   * - sign-off setup / hold (ns)
     - +1.859 / +0.094
     - +1.843 / +0.091
   * - sign-off slack, clocks, electrical
     - pass
     - pass (48, 16 and 19 items)

On the merged top the change stage found nothing to repair (worst bank address 0.461 ns at slow),
the floorplan check passed and the hold buffers were 2.78% of the cell area. The first column is
copied from that record, which does not say whether its lane figures are from the route stage or
from flat timing. The merged lanes are within the 50 ps aim at slow and 50 ps early at fast.

Not run and still open
----------------------

- Only the sign-off groups above were run, and the own checks named above. DRC, LVS, power, IR
  drop, antennas and the testbench on the new netlists were not run. The top's layout is new from
  placement on, so the next ``make signoff`` is its first whole check.
- The pin buffers of the change stage were seen to work only on the intermediate top. The final
  top did not need them.
- The flow's extraction reads 7% more capacitance than sign-off's, and the flat timing check keeps
  a spread of its own (x1.117 capacitance and x1.015 resistance on the lane at max RC) where the
  stages now use sign-off's.
- Placement, the tree and routing still estimate with 2 ohm a cut, so long nets with many vias come
  out slower at extraction than the repairs saw. The bank address nets above are such a case.
- The lanes are 18 to 30 ps early at both corners in flat timing, within the 50 ps aim. The root
  sizes and buffers step by about 30 and 100 ps at slow, so the balance cannot come much closer.
