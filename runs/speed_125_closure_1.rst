Closure of the 125 MHz grade
============================

The grade's first pass (runs/speed_125_pass_1.rst) was signed off with the flow platform's copy of
the cell Liberty. Timed with the approved library (runs/approved_library_1.rst) it kept positive
slack, but thin: the lane's twiddle products at +0.032 ns in the flow's extraction and at 0.000 ns
with the fill grounded, flat +0.036 ns. This pass closes both levels with the approved library at
every corner, on a smaller top outline (runs/top_outline_1.rst), without an RTL change. The RTL is
still 417c867's.

The layouts were built in one working build, each stage redone where its inputs changed
(``make THREADS=4 handoff``, then ``fill-timing-lane fill-timing-top flat-timing`` and
``timing-classes``), from commit 47a9781. The sign-off command ran on each level with
``--record``, and the own checks of ``make signoff`` ran on the final layouts, one by one. This was
not a ``make signoff`` from a clean checkout.

Changes
-------

Each change came from a path report, and each was judged on a full layout before the next.

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - commit
   * - sign-off's corners read the approved library
     - sign-off timed cells that the netlists do not hold
     - a904d4f
   * - synthesis estimates the layout with sign-off's 5% derate, skew behind clock gates of 0.3 of
       the tree's latency and an aim of 97.5% of the period (tools/synth.tcl)
     - the lane's twiddle products and ramp multiplier, 29 to 32 cells deep, were built for a
       layout without derate, skew or scan flip-flops; their estimate moved from 7.385 to 6.549 ns
       of arrival for 0.07% more cell area
     - eb0905b
   * - the lane's timing repair keeps 0.2 ns of setup margin
     - with 0.05 ns, extraction and the grounded fill left the twiddle products at 0.009 ns even
       after the synthesis change
     - b0e3ae9
   * - the lane clock balance repeats its search on the rerouted wires
     - the new lane's insertion delay left one size step that routing moved 0.035 ns past the 50 ps
       tolerance, and the route stage stopped
     - b584674
   * - 150 um of rows north of the lanes, a 200 um crossbar strip, the mapper held at 0.4
     - the top's outline (runs/top_outline_1.rst)
     - 584105e
   * - port nets held from repair after the clock tree
     - repair took the buffer off ``pkt_rst_n`` on the new outline
     - d3233c2
   * - control trees of ``sg13g2_buf_4`` alone
     - in shift mode the core reset runs from its port round the lane column to the tree's root
       beside the middle of the die and down the tree; with ``sg13g2_buf_2`` in the tree its
       branches reached 0.6 ns of slew, and the path kept +0.008 ns of its 8.0 ns with fill
     - 47a9781

Timing classes
--------------

``make timing-classes`` (scripts/timing_classes.sh) times both levels, the flat design and each
with the grounded fill in the flow's extraction, with the approved library, at slow setup and fast
hold with OCV in both modes, and lists every endpoint within 0.15 ns by class. The worst slack of
each run, on the first pass's layouts, on the new outline before the control trees' change, and on
the final layouts:

.. list-table:: Worst slack (ns), flow extraction, approved library
   :header-rows: 1

   * - design
     - mode
     - check
     - first pass
     - new outline, buf_2 trees
     - final
   * - lane
     - func
     - setup
     - +0.032
     - +0.204
     - +0.204
   * - lane
     - func
     - hold
     - +0.066
     - +0.076
     - +0.076
   * - lane
     - shift
     - setup
     - +27.675
     - +27.684
     - +27.684
   * - lane
     - shift
     - hold
     - +0.066
     - +0.076
     - +0.076
   * - lane filled
     - func
     - setup
     - +0.000
     - +0.157
     - +0.157
   * - lane filled
     - func
     - hold
     - +0.069
     - +0.082
     - +0.082
   * - lane filled
     - shift
     - setup
     - +27.661
     - +27.702
     - +27.702
   * - lane filled
     - shift
     - hold
     - +0.069
     - +0.082
     - +0.082
   * - top
     - func
     - setup
     - +0.458
     - +0.218
     - +0.259
   * - top
     - func
     - hold
     - +0.041
     - +0.048
     - +0.037
   * - top
     - shift
     - setup
     - +3.214
     - +0.103
     - +0.558
   * - top
     - shift
     - hold
     - +0.041
     - +0.048
     - +0.037
   * - top filled
     - func
     - setup
     - +0.353
     - +0.130
     - +0.174
   * - top filled
     - func
     - hold
     - +0.035
     - +0.054
     - +0.038
   * - top filled
     - shift
     - setup
     - +2.544
     - +0.008
     - +0.488
   * - top filled
     - shift
     - hold
     - +0.035
     - +0.054
     - +0.038
   * - flat
     - func
     - setup
     - +0.036
     - +0.208
     - +0.208
   * - flat
     - func
     - hold
     - +0.043
     - +0.050
     - +0.039
   * - flat
     - shift
     - setup
     - +2.706
     - +0.116
     - +0.561
   * - flat
     - shift
     - hold
     - +0.043
     - +0.050
     - +0.039
   * - flat filled
     - func
     - setup
     - +0.000
     - +0.130
     - +0.157
   * - flat filled
     - func
     - hold
     - +0.035
     - +0.054
     - +0.038
   * - flat filled
     - shift
     - setup
     - +2.259
     - +0.008
     - +0.488
   * - flat filled
     - shift
     - hold
     - +0.035
     - +0.054
     - +0.038

On the first pass's layouts two setup classes came within 0.15 ns, both in the lane and in all
four lanes of the flat design: the twiddle products (+0.032 ns, 0.000 ns filled; 32 logic cells
and 4 inverters, 0% wire) and the ramp multiplier (+0.111 ns, +0.086 ns filled; 29 logic cells).
The top had none (+0.458 ns). On the new outline with the synthesis and repair changes, the lane's
classes left the list (lane +0.204 ns, +0.157 ns filled), and two top classes came in: the
scheduler's lookup of dispatch's head (-0.160 ns filled, 15 logic cells, 28% of the data path in
repeaters) on the first pass's outline with the new netlist, and the core reset in shift mode
(+0.103 ns, +0.008 ns filled, 34 buffers, 91% repeaters). The lookup left the list on the new
outline (it is outside 0.15 ns in every run there), and the reset left it with the control trees'
change (+0.558 ns, +0.488 ns filled).

On the final layouts no setup class is within 0.15 ns in either mode, at either level, flat or
filled. The worst setup paths there are the lane's twiddle products (+0.157 ns filled, flat
filled), the stacker's bank reads (sign-off +0.295 ns) and the core reset's shift path (+0.488 ns
filled). Hold at the fast corner has endpoints within 0.15 ns in almost every class, as repair
leaves them at its 0.1 ns margin less extraction; the thinnest are the stacker's bank address
fanout (+0.038 ns filled, scan data from ``fetch_powers`` into the next bank's pipe, skew +0.262 ns)
and its crossbar and queues (+0.063 ns), and every class is positive. The tables of every class are
in ``build/classes/classes.txt`` after ``make timing-classes``.

Targets
-------

.. list-table:: Final layouts, commit 47a9781
   :header-rows: 1

   * - target
     - figure
     - run
   * - SIGNOFF PASS at both levels with the approved library
     - lane SIGNOFF PASS, 29 checks; top SIGNOFF OPEN on ``die_area_um2`` alone (29 passed),
       whose row is in signoff/pending
     - ``signoff run signoff/rcmc_lane_125.toml --record``, ``signoff run signoff/rcmc_125.toml --record``
   * - setup, slow corner with OCV, func (sign-off)
     - lane +0.340 ns (twiddle products), top +0.295 ns (bank 6 read into ``read_word[28]``)
     - same
   * - setup, shift (sign-off)
     - lane +27.760 ns, top +0.607 ns (core reset into dispatch, 8.0 ns bound)
     - same
   * - hold, fast corner (sign-off)
     - lane +0.064 ns, top +0.054 ns
     - same
   * - flat timing, both modes, slow setup and fast hold
     - func +0.207 ns and +0.039 ns, shift +0.564 ns and +0.039 ns
     - ``make flat-timing``
   * - filled timing, grounded fill, no negative slack
     - lane +0.157 ns setup and +0.082 ns hold, top +0.174 ns and +0.054 ns (func); shift lane
       +27.682 ns, top +0.518 ns
     - ``make fill-timing-lane fill-timing-top``
   * - lanes' clock within 50 ps of the top's registers at slow
     - +8 to +18 ps at slow, +3 to +6 ps at fast (flat timing); the route stage's balance read +12 to
       +34 ps at slow
     - ``make flat-timing``, route stage

Sign-off figures of the top: 860,365 um2 of cells, 35,300 synthesized cells with 7,494 flip-flops,
3,714,291 um of wire, 201.7 mW, static IR drop 0.163% (1.96 mV), lines 99.6% and branches 99.3%,
mutants 26 of 30 and 19 of 20 in control (survivors 7, 17, 21, 28 and control 110, as in the first
pass). The lane: 455,752 um2 of cells, 20,446 synthesized cells with 4,216 flip-flops, 788,372 um of
wire, 35.0 mW, 0.090% (1.08 mV), lines and branches 100%, mutants 27 of 30 and 19 of 20.

Outline
-------

The top is 3,705.60 x 2,853.90 um (10.58 mm2), with 150 um of rows north of the lanes, a 200 um
crossbar strip and the mapper held at a density of 0.4, which is layout T11 of
runs/top_outline_1.rst. Its utilization is 27.2% of 3.164 mm2 of free area (top floorplan check),
against the first pass's 22.3% of 3.842 mm2. The specification's outline goal of 9,016,000 um2 and
its 52% stay missed, both in signoff/pending with their causes. Of the layouts judged, only those
without rows north came under 10 mm2 (9.94 mm2), and their crossing nets overflowed the channels.

Base layers
-----------

Each was run on the final layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - command
   * - spare cells
     - lane 208 cells in clusters, farthest flip-flop 182.3 um from a cluster; top 832 cells and 256
       tie cells in 64 clusters, farthest 307.3 um; both maps hold every cluster's mix
     - ``make spare-maps``
   * - reset and control trees
     - top reset 2,521 sinks, 382 buffers in 5 levels, insertion 1.267 to 1.929 ns; packet reset 112
       sinks, 22 buffers; scan enable 7,508 sinks, 1,133 buffers in 6 levels, bound kept with 24.152
       ns to spare; lane reset 168 sinks, insertion 1.090 to 1.425 ns
     - place and finish stages' reports, ``make scan-enable-top``
   * - fill kept clear of critical nets
     - nets within 1.0 ns of setup or 0.1 ns of hold in either mode keep 2 um of space from fill;
       filled timing passes at both levels (above)
     - fill stage, ``make fill-timing-lane fill-timing-top``
   * - density rules
     - pass at both levels
     - sign-off drc with ``density = true``
   * - supply current density at the grade's currents, 125 C
     - pass at both levels; thinnest margin 26.6% (a top Metal1 rail at the west edge), 76.2% in the
       lane
     - ``make current-density-lane current-density-top``
   * - the kit's extra DRC rules
     - lane PASS (600 s); top PASS (1,726 s), 0 markers at either level
     - ``signoff run signoff/rcmc_lane_125.extra.toml --only drc``, the same for the top
   * - other own checks
     - cell audit, abstract readback, floorplan of each level (512 read bits at their pins, every
       port register within 41 um of its pin, channels 23.94 um), hold buffers (lane 0.37%, top
       3.39% of cell area), scan shift (4 and 17 chains, each core chain across the lane column
       once), outputs after reset, TopMetal2 spacing and the IR-drop sum (0.253%) all pass
     - the own checks of ``make signoff``, run one by one

The supply current density's thinnest margin fell from 45.5% to 26.6% on a top Metal1 rail at the
west edge, beside the reset port's buffers, where the smaller die packs the west strip's cells.

Function
--------

The RTL did not change, so the first pass's function results stand, and the sign-off runs above
repeat bench, gate simulation, coverage and the default mutant draws. The second draws and a clean
``make mutant-proofs`` are in runs/mutants_7.rst.

Not run
-------

``make signoff`` from a clean checkout and ``signoff run --release`` were not run; they belong to
the grade's release. The sign-off's own extraction was not compared with the flow's on the new
outline. The scheduler's lookup keeps its margin on this outline by wire and placement alone; the
registered one-hot select that would take the select's spread out of the cycle was not built.
