Lane clock balance against flat timing
======================================

The specification asks that every lane's registers see ``clk`` within 50 ps of the top's registers
at the slow corner, by flat timing of both levels (Clocks). On the layout with the credit mend
(runs/fifo_credits_1.rst, sign-off of 0ec862f) flat timing put lanes 0 and 1 25 ps late, lane 2
45 ps and lane 3 65 ps late at slow, while the route stage, which balances the lanes' branch, had
found every lane within its 50 ps window. The flat timing check reported the figures and passed.

Cause
-----

The route stage estimated each lane's registers as the arrival at the lane's clock pin on the
router's extraction, plus the lane's insertion delay from its view at the pin's slew, plus a fixed
correction (-32 ps at slow, -5 ps at fast) that flat timing had measured on the release 1.1 and 1.2
layouts. Flat timing of the layout of 0ec862f, taken apart by a probe session on sign-off's
build (lane 0 and lane 3, slow corner, ns):

.. list-table::
   :header-rows: 1

   * - part
     - route stage's estimate
     - flat timing
   * - arrival at the lane's clock pin (flat: at the lane's first buffers)
     - 1.043, 1.067
     - 1.036, 1.062
   * - slew there
     - 0.198, 0.230
     - 0.208, 0.243
   * - lane registers behind the pin
     - 1.225, 1.235 (view)
     - 1.218, 1.232
   * - mean of the top's registers
     - 2.223
     - 2.229
   * - lanes against the top's registers, without the correction
     - +0.045, +0.079
     - +0.025, +0.065
   * - with the correction
     - +0.013, +0.047
     - 

So on this layout the uncorrected estimate lay 14 to 20 ps after flat timing, the fixed correction
turned that into 12 to 18 ps before it, and the lanes stood 12 to 18 ps later than the stage
believed. Each part of the gap is a few ps (the view's pin load against the lane's own clock net,
the view's insertion against the lane's extracted tree, and the top's registers between the route
stage's extraction and the final one), and their sum differs from layout to layout, so no fixed
correction holds.

The lanes also spread by 40 ps among themselves. The branch ends in two leaf buffers, one for lanes
0 and 1 and one for lanes 2 and 3; the second drives 0.342 pF of wire against 0.300 pF, and lane
3's pin lies further along it (clock at lane 2's first buffers 1.048 ns, lane 3's 1.062 ns). The
search, which scores by the worst skew over both corners once the slow corner is outside its 25 ps
aim, kept sizes that put the lanes at 13 to 47 ps by its estimate, though a choice at 15 ps early to
19 ps late by flat timing was on offer (root ``sg13g2_buf_8`` with the branch's first buffer
``sg13g2_buf_16``, -30 to +4 ps by the corrected estimate).

Mend
----

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 736b1f1
     - The flat timing check fails where a lane's registers are more than 50 ps from the top's at
       slow. The route stage times the routed top flat with the lanes' netlists and extraction, in
       sessions of its own, as the check does; where a lane is outside 25 ps at slow, each lane's
       estimate is corrected by the gap that flat timing measured on this layout, the search runs
       again and flat timing follows, for up to three rounds. The stage stops if flat timing puts
       a lane more than 50 ps from the registers at slow. The fixed correction is gone.
   * - 34c40f9
     - The top's route stage depends on the lane's flat netlist and extraction and on the two flat
       scripts. The flat timing self-test's case (lanes behind twelve buffers) must also fail the
       lane clock verdict.
   * - d8ed328
     - Comments only.

Tests
-----

- The flat timing check on the layout of 0ec862f (sign-off's build, ``func``, slow), after 736b1f1::

     flat timing func slow: clk at the registers, mean: top 2.229 ns, u_lane0 2.254 ns (+0.025), u_lane1 2.254 ns (+0.025), u_lane2 2.274 ns (+0.045), u_lane3 2.294 ns (+0.065)
     flat timing func slow: FAIL, u_lane3 registers +0.065 ns from the top's, over 0.050

- ``make flat-timing-selftest``: the case fails with ``u_lane0 registers +1.419 ns from the top's,
  over 0.050`` and the hold misses, as the self-test asks.
- The route stage on a bad input: a scratch copy of the flow with the window at 10 ps and the aim at
  5 ps, from the same tree stage. Flat timing measured the lanes at -19 to +20 ps, the estimate was
  corrected by -19 to -13 ps at slow and +2 to +4 ps at fast, which reproduced the measured figures,
  the search found no better choice, and the stage stopped::

     Error: route.tcl, 130 balance: flat timing puts u_lane0 registers -0.019 ns from the top's at the slow corner, over 0.010

Layout and sign-off
-------------------

The top was laid out again from its clock tree on by ``make THREADS=4 finish-top`` and ``make
THREADS=4 handoff`` in the working build; the tree stage gave the same database as before, and the
lane did not change. The route stage's search on the uncorrected estimate chose the root
``sg13g2_buf_8`` and the branch's first buffer ``sg13g2_buf_16`` (before: ``sg13g2_buf_16`` and
``sg13g2_buf_8``), and its flat timing, one minute a round, put the lanes within the aim at once:

::

   route_flat_1 slow u_lane0 flat timing skew -0.0186
   route_flat_1 slow u_lane1 flat timing skew -0.0186
   route_flat_1 slow u_lane2 flat timing skew -0.0004
   route_flat_1 slow u_lane3 flat timing skew +0.0201
   route_flat_1 fast u_lane0 flat timing skew -0.0409
   route_flat_1 fast u_lane1 flat timing skew -0.0409
   route_flat_1 fast u_lane2 flat timing skew -0.0351
   route_flat_1 fast u_lane3 flat timing skew -0.0213

``make flat-timing`` on the final layout, all four runs PASS::

   flat timing func slow: clk at the registers, mean: top 2.229 ns, u_lane0 2.209 ns (-0.019), u_lane1 2.209 ns (-0.019), u_lane2 2.227 ns (-0.001), u_lane3 2.248 ns (+0.019)
   flat timing func slow: setup worst 0.207, into the lanes 3.914, out of the lanes 0.821
   flat timing func fast: clk at the registers, mean: top 1.014 ns, u_lane0 0.973 ns (-0.041), u_lane1 0.973 ns (-0.041), u_lane2 0.978 ns (-0.036), u_lane3 0.992 ns (-0.022)
   flat timing func fast: hold worst 0.076, into the lanes 0.271, out of the lanes 0.213

``signoff run signoff/rcmc_125.toml --record`` on that build (runs/signoff.csv)::

   PASS  drc          3 of 3 items passed, 4615 s
   OPEN  goals        2 of 3 items passed, 0 s
   figures: ... cell_area_um2=8.6269e+05 wire_length_um=3.7646e+06 power_mw=201.19 period_ns=8 setup_slack_ns=0.27761 hold_slack_ns=0.073209 ...
   SIGNOFF OPEN rcmc_125 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - before (runs/fifo_credits_1.rst)
     - after
   * - lanes against the top's registers, flat, slow
     - +25 to +65 ps
     - -19 to +19 ps
   * - lanes against the top's registers, flat, fast
     - -26 to -6 ps
     - -41 to -22 ps
   * - lanes' clock pins ahead of the top's registers (finish stage), slow and fast
     - 1.157 to 1.181 ns, 0.571 to 0.588 ns
     - 1.203 to 1.225 ns, 0.588 to 0.603 ns
   * - ``clk`` insertion delay of the hand-off Liberty, typical and fast
     - 0.782 to 1.575 ns, 0.529 to 1.156 ns
     - 0.757 to 1.575 ns, 0.514 to 1.156 ns
   * - sign-off setup and hold, top
     - +0.278 ns, +0.073 ns
     - the same
   * - flat setup and hold
     - +0.207 ns, +0.076 ns
     - the same
   * - filled timing, top (flow, grounded fill)
     - +0.285 ns setup, +0.032 ns hold
     - +0.285 ns, +0.033 ns
   * - flow's final timing, top
     - +0.312 ns setup, +0.074 ns hold
     - +0.312 ns, +0.076 ns
   * - power, wire length
     - 201.19 mW, 3.7647 m
     - 201.19 mW, 3.7646 m

``make signoff`` from a clean clone of 0600b2c, with an empty build folder and an empty home
folder, at 4 threads, took 122 minutes (7,291 s) and rebuilt both levels and all 26 hand-off views
byte for byte the same as the working build (the manifests and logs aside)::

   PASS handoff (1390 s)
   PASS signoff_lane (1223 s)      SIGNOFF PASS rcmc_lane_125: 30 passed
   PASS signoff_top (3741 s)       SIGNOFF OPEN rcmc_125 (not signed off): 30 passed; open: goals
   PASS audit (100 s)
   PASS abstracts (14 s)
   PASS floorplan_lane (2 s)
   PASS floorplan_top (15 s)
   PASS hold_area (9 s)
   PASS scan_shift (43 s)
   PASS xprop_netlists (9 s)
   PASS layout_checks (114 s)
   PASS scan_enable (12 s)
   PASS current_density (41 s)
   PASS spare_maps (7 s)
   PASS fill_timing (129 s)
   PASS timing_classes (442 s)
   16 passed, 0 failed

The top's record check passed (17 of 17 against the figures above), and its flat timing gave the
same lane figures as the working build.

Unchanged on the new layout, from the working build: the ``clk`` insertion at slow (1.134 to 2.306 ns)
and every ``pkt_clk`` figure of the hand-off Liberty, the banks' clock leads (0.953 to 0.961 ns at
slow, 0.343 to 0.348 ns at fast), the top's pins (``scripts/pin_table.py``, the same table), the
farthest flip-flop from a spare cluster (310.4 um), static IR drop (top 0.229%, both levels
0.319%), the current density's thinnest margin (33.2%), hold buffers (3.86%), utilization (27.3%),
the global route's overflow (1,134 tracks, none after detailed routing), every own check of ``make
signoff`` run one by one, and no setup class of either level, flat or filled, within 0.15 ns
(``make timing-classes``). The layout picture drawn again from the new GDS is the same file.

``scripts/crossing_report.tcl`` on sign-off's layout and extraction gives the same crossing delays
as before (read pointer 0.35 to 0.36 ns, write pointer 0.38 to 0.59 ns, the packetizer's reset to
the drain 1.58 ns, the core's reset to the FIFO's read side 3.29 ns, reset ports 0.55 to 0.77 ns,
``pkt_rst_n`` to its synchronizer's test-mode gate 1.72 ns, all at slow). The clock reaches the
core's reset synchronizer 2.08 to 2.35 ns after the port at slow and the drain's synchronizer 2.05
to 2.32 ns, so the skew ``s`` of the specification's derivation is at most 0.30 ns at slow and 0.21
ns at fast (1.00 to 1.13 against 0.92 to 1.06 ns).

The kit's extra DRC rules passed on the new top (``make THREADS=4 drc-extra-top``, drc 3 of 3,
3,595 s).

No ECO script or metal-change patch was written for this layout or the one before it, so none is
kept.

Not run
-------

- No ``signoff run --release`` of this layout, so the grade is still not a release.
- The lane, which did not change, was signed off again only inside the clean ``make signoff``
  (SIGNOFF PASS); no ``--record`` run was made of it, and its row in runs/signoff.csv stands.
- The route stage's correction rounds (calibration, search, flat timing again) ran on the bad input
  above, where the search found nothing better; on the grade's layout the first flat timing was
  already within the aim, so no correction was applied to it.
