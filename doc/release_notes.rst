Release notes
=============

Fault in every release: lost core-reset announcements
-----------------------------------------------------

Releases 1.0, 1.1, 1.2, 1.3 and 2.0 all carry this fault. A core reset can reach the stack link
without a cut trailer in two legal cases:

- a packetizer reset while the empty cut stack that announces a core reset is on the link, or
  from ``rst_n`` rising until it starts, or during the cut completion of a stack that the core
  reset cut, or during the power-up announcement;
- a trailer that is offered on a stalled link when the core reset comes and is taken only after
  the packetizer's view of the core reset has ended.

The numbering then restarts at 0 unannounced. A receiver that follows the interface discards a new
stack whose number equals that of the last stack it took complete, and the looks of that stack
are lost without a flag. Users of those releases avoid it by applying ``rst_n`` together with
every ``pkt_rst_n``, in the order of the joint-reset rule, and by keeping ``stack_ready`` high
across a core reset.

The mend is in the RTL from commit 2b7628f: the drain sends the empty cut stack through the FIFO
and the packetizer acknowledges it like any stack, so a packetizer reset makes the drain send it
again, and a held trailer is followed by it (interface, Stack link and Resets). The 125 MHz grade
was laid out and signed off again with the mend (runs/announce_reset_1.rst). Release 1.3, the
104 MHz product, was not laid out again and keeps the fault.

Weakness in every release: lost FIFO credits
--------------------------------------------

Releases 1.0 to 2.0 return one stack FIFO credit at a ``clk`` edge however far the synchronized
read pointer has moved. When two steps of the read pointer land in one ``clk`` period, one credit
is lost for good. That happens when the pointer's bits, clock skew included, reach the core more
than the ``pkt_clk`` period less the ``clk`` period apart: 6.4 ns at release 1.3's 16 and 9.6 ns
(releases 1.0 to 1.3), 8.0 ns at Release 2.0's 16 and 8.0 ns. Their constraints bound each bit's
delay by one core period and not the spread between the bits, and their layouts were not checked
for it. Each lost credit slows the stack link from then on, and with every credit lost the drain
stops.

The mend is in the RTL from commit 559014b: the write side returns as many credits as the
synchronized pointer has moved. The constraints from 2eb8b73 bound every crossing by half the core
period, and the reset ports by a quarter of it in functional use, and the interface asks for
``pkt_clk`` at 1.5 times the period of ``clk`` or more, which admits 16 and 9.6 ns (specification,
Clocks). The 125 MHz grade was laid out and signed off again with the mend. Release 1.3 was not,
and keeps the weakness.

Fault in Release 2.0: lane fill beside the top's straps
--------------------------------------------------------

Release 2.0's GDS breaks the kit's rule TM2Fil.c (TopMetal2 fill at least 3.0 um from TopMetal2)
under every lane. The lane fills TopMetal2 outside bands centred 22.26 um above its origin and
every 47.88 um, where the straps of release 1.3's top cross it. On Release 2.0's outline the lanes
stand at y = 23.10 + k x 670.32 um, and the top's straps are centred 23.52 um above every lane's
origin, so 1,781 fill boxes of each lane stand under 3.0 um from a strap, the closest 1.74 um.
The sign-off's runs of the top do not judge it, since they take the lane as a block that its own
run has judged, and the lane's own GDS has no TopMetal2 drawing.

A chip that takes Release 2.0's GDS must delete those boxes: the TopMetal2 fill (datatype 22) of
the cell ``rcmc_lane`` that overlaps the bands 16 um high centred 23.52 um above the lane's origin
and every 47.88 um above that. The flattened top then holds 47.78% of TopMetal2, against the 25%
of TM2.c, but the lane's GDS alone drops to 23.71% and no longer passes TM2.c on its own. The kit's
main and extra decks should then be run across the lanes' edges, as ``make drc-cut-top`` does
(runs/tm2_fill_1.rst).

Releases 1.2 and 1.3 place their lanes at y = 24.36 + k x 670.32 um under straps centred 22.26 um
above every lane's origin, where their fill leaves room. Their flattened tops have no TopMetal2
fill closer than 3.0 um to TopMetal2, and release 1.3's passes the kit's main and extra decks on
the windows of ``make drc-cut-top``. Releases 1.0 and 1.1 draw no fill.

The layout is mended from d814c6d. One setting of the top holds the straps' place above every
lane, the top's power grid takes its offset from it and stops on a strap elsewhere, and the lane's
fill reads the same setting (integration notes, The mended grade).

Release 2.0
-----------

Release 2.0 of Salzwedel-RCMC is the 125 MHz grade, built from commit c755128: release 1.3's
function, ports, formats and rules with ``clk`` at 8.0 ns on a new layout, beside release 1.3 as the
104 MHz product. Its figures
come from one ``make signoff`` of the release commit, run from a clean checkout with an empty build
folder at 4 threads (runs/make_signoff_6.rst), and from ``signoff run --release`` at both levels
(runs/release_5.rst). That run reproduced the closure pass's layouts byte for byte
(runs/speed_125_closure_1.rst).

What changed
~~~~~~~~~~~~

- The RTL, frozen at 417c867: the mapper's quadratic term in two stages with a copy of the
  configuration, dispatch's space flags registered and the footprint taken from the mapper, and a
  reset register for each lane, which leaves reset one cycle after the core. ``LANE_LATENCY`` is
  282 and the lane-to-bank path 5 cycles; no interface rule changed (specification, Speed grade
  125 MHz). Release 1.3's reserved-bit rule is part of the RTL.
- The constraints at 8.0 ns: the beam link with 4.2 ns inside, the scan ports with 2.0 ns in
  ``func``, the lane's ports with 4.8 ns at the top. No timing exception was added, and the
  existing bounds follow the period.
- Sign-off reads the approved library at every corner (runs/approved_library_1.rst).
- A new outline of 3,705.60 x 2,853.90 um with 150 um of rows north of the lanes and a 200 um
  crossbar strip (runs/top_outline_1.rst); the lane keeps its outline.
- Synthesis estimates the layout with sign-off's derate, skew behind clock gates and the scan
  flip-flops' setup; the lane's repair keeps 0.2 ns of setup margin; the control trees are built of
  ``sg13g2_buf_4``; the lane clock balance repeats on the rerouted wires; bank read flip-flops
  stand at their pins (runs/speed_125_closure_1.rst).
- ``make timing-classes`` lists every class within 0.15 ns at both levels, flat and filled.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - release bars
     - own checks
   * - ``rcmc_lane_125``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - all pass
   * - ``rcmc_125``
     - SIGNOFF OPEN, open on the outline goal alone
     - SIGNOFF FAIL on the outline goal alone
     - all pass but the listed utilization target

The lane is signed off. The top is not signed off, because its outline misses the grade's goal;
every other check of the top passes, the sign-off command's and the project's own. Neither judges
the lanes' TopMetal2 fill against the top's straps, and the GDS breaks TM2Fil.c there (Fault in
Release 2.0, above).

Release 1.3 against Release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures come from make signoff 5 (runs/make_signoff_5.rst), Release 2.0's from make
signoff 6, unless the last column names another run. Release 1.3 was signed off with the flow
platform's copy of the cell Liberty, Release 2.0 with the approved library.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (a421095)
     - Release 2.0
     - run
   * - ``clk`` period
     - 9.6 ns
     - 8.0 ns
     - sign-off
   * - synthesized cells and flip-flops, lane
     - 20,368 and 4,216
     - 20,446 and 4,216
     - sign-off
   * - synthesized cells and flip-flops, top
     - 34,658 and 7,312
     - 35,300 and 7,494
     - sign-off
   * - cell area, lane and top (um2)
     - 454,330 and 823,511
     - 455,752 and 860,365
     - sign-off
   * - die, lane and top (um2)
     - 1,155,727 and 9,882,333
     - 1,155,727 and 10,575,411
     - sign-off
   * - utilization, lane (placed) and top (free area)
     - 51.1% and 32.9% of 2.507 mm2
     - 51.4% and 27.2% of 3.164 mm2
     - floorplan checks
   * - setup and hold, lane
     - +1.041 ns, +0.110 ns
     - +0.340 ns, +0.064 ns
     - lane sign-off
   * - setup and hold, top
     - +0.873 ns, +0.105 ns
     - +0.295 ns, +0.054 ns
     - top sign-off
   * - setup and hold, flat across the levels
     - +0.548 ns, +0.045 ns
     - +0.207 ns, +0.039 ns
     - flat timing
   * - power, lane and top
     - 29.06 mW and 165.24 mW
     - 35.02 mW and 201.68 mW
     - sign-off power, workload run
   * - static IR drop, lane and top
     - 0.055% and 0.144%
     - 0.090% and 0.163%
     - sign-off ir
   * - wire length, lane and top (um)
     - 767,600 and 3,711,200
     - 788,372 and 3,714,291
     - sign-off
   * - throughput, footprint advancing and receding (cycles a beam)
     - 63.63 and 71.24
     - 63.63 and 71.25
     - testbench
   * - mutants, lane and top (control)
     - 27 of 30 (18 of 20) and 26 of 30 (20 of 20)
     - 27 of 30 (19 of 20) and 26 of 30 (19 of 20)
     - sign-off
   * - coverage, lines and branches, lane and top
     - 100%, 100% and 99.6%, 99.3%
     - 100%, 100% and 99.6%, 99.3%
     - sign-off

Open items
~~~~~~~~~~

The top's outline goal (``rcmc_125:goals:die_area_um2``, 10,575,411 um2 against 9,016,000) and its
utilization target (27.2% against 52%) stay open in ``signoff/pending`` with their causes.
The GDS breaks the kit's TM2Fil.c under every lane, and a chip must delete the lane's fill boxes
named above before it takes it.

Known weaknesses
~~~~~~~~~~~~~~~~

- Hold at the fast corner is the thinnest margin (top +0.054 ns).
- Control mutant 110 (dispatch's queue footprint) is caught by the link unit tests alone.
- The stacker's bank order rules are not proved; mutants 7 and 28 and the second draw's 103 rest on
  them (runs/mutants_7.rst).
- The scheduler's lookup keeps its margin by wire and placement alone (specification, Closure).
- Sign-off times the layouts without fill; the filled timing is a grounded-fill bound from the
  flow's extraction. The monitor keep-out is filled, and the chip must remove that fill.
- The supply current density's thinnest margin is 26.6%, on a top Metal1 rail at the west edge.
- The hand-off manifest gives each view's checksum and the commit that built it, not the command
  that made each view.

What is handed over: GDS, LEF, Liberty at three corners, netlist, SPEF at each extraction corner and
an SDC for each mode at both levels, with their manifest (integration notes, Release 2.0).

Release 1.3
-----------

Release 1.3 of Salzwedel-RCMC is commit a421095. It is release 1.2 with one functional change made
in metal alone: a beam group whose headers carry a one in the reserved bits 11:6 sets
``beam_error`` (interface, Errors). Its figures come from one ``make signoff`` of that commit, run
from a clean checkout with an empty build folder at 8 threads (runs/, make signoff 5), and from
``signoff run --release`` at both levels on the same build (runs/, release 4).

What changed
~~~~~~~~~~~~

- The rule, in a patch of the link receiver that make applies to a copy of the frozen sources
  (``eco/beam_reserved_rtl.patch``), with the reference model, the testbench and a new case in a
  second patch (``eco/beam_reserved_bench.patch``). The errors run now also plays the case
  ``reserved_bits``, which sets each of the 24 reserved bits alone after a core reset and several
  together, checks the edge at which ``beam_error`` rises and compares every stack with the model's
  (runs/beam_reserved_1.rst). It fails on the release 1.2 RTL and on three deliberate faults of the
  new check (``make eco-bench-faults``, in CI).
- The change stage (``flow/change.tcl`` with ``eco/rcmc.tcl``) wires 29 spare cells of clusters 11,
  18, 29 and 36 into the logic on release 1.2's final top, and cuts their ties. It fails on any cell
  added, removed, moved or resized. The plan was reviewed before the patch was written, and the
  review's eight findings are in the design review (Findings of release 1.3).
- The top's release 1.3 sign-off configuration, ``signoff/rcmc_change.toml``, with a ``[frozen]``
  table and goals that hold the change to metal alone.
- ``make base-layers``: an XOR of every layer outside the metals and vias between the release 1.2
  and 1.3 GDS of each level, since the frozen check does not see the Activ and GatPoly fill that
  only the GDS carries.
- The metal fill of both levels keeps 2 um from the nets of every path under 1.0 ns of setup or
  0.1 ns of hold slack, and the filled timing is checked in both modes and fails on any negative
  slack (runs/fill_2.rst). The Activ and GatPoly fill is unchanged.
- The top's spare map marks the taken spares, and every survivor of the lane's second mutant draw,
  the top's second-draw control survivors 103 and 109, and the lane's control mutant 93, which the
  sign-off command's own proof left undecided in make signoff 5, have a test or a proof
  (runs/mutants_6.rst).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - release bars
     - own checks
   * - ``rcmc_lane``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - all pass
   * - ``rcmc`` (``rcmc_change``)
     - SIGNOFF OPEN, open on the outline goal alone
     - SIGNOFF FAIL on the outline goal alone
     - all pass but the listed utilization target

The lane is signed off. The top is not signed off, because its outline misses the specification's
goal, as in release 1.2. Every other check of the top passes, the sign-off command's and the
project's own.

Open items
~~~~~~~~~~

The top's outline goal (``rcmc_change:goals:die_area_um2``, 9,882,333 um2 against 8,870,000) and
utilization target (32.9% against 52%) stay open with release 1.2's figures and causes, since a
metal-only change keeps the outline and the placement.

Known weaknesses
~~~~~~~~~~~~~~~~

- ``beam_error``'s release 1.2 data input now passes the change's mux2 and about 450 um of wire,
  which makes it the top's thinnest setup path (runs/change_1.rst).
- The stacker's bank order rules, on which the proofs of the top's mutants 7 and 27 and of the
  second draw's control survivor 103 rest, are not proved, and the second draw's mutant 21 is proved
  under a scheduler rule that is not proved either (tests/mutants).
- The lane's second-draw survivors 4, 102 and 103 are caught by the lane's unit tests alone.
- Sign-off times the layouts without fill, and the filled timing is a grounded-fill bound from the
  flow's extraction. No floating-fill extraction was made.
- The kit's extra DRC rules passed on the lane's redrawn fill and were not run on the top's
  (runs/extra_rules_1.rst).
- The base-layer XOR compares texts by string and place only, and counts shapes, so a layer split
  into other shapes of the same area fails it.
- The monitor keep-out is filled, the fill is drawn by our own script, current density is checked
  on the supplies alone with an assumed activation energy, and the lane's routed cells stand about
  330 um2 under 53%, all as in release 1.2.

What is handed over is as in release 1.2, with the release 1.3 views of the top made from the
changed database and its spare map marking the taken spares (integration notes, Changes since
release 1.2).

Release 1.2
-----------

Release 1.2 of Salzwedel-RCMC is commit 783e6cf. It readies the base layers of both levels for a
later change in metal alone, with the same outlines, RTL and pin edges as release 1.1. Its figures
come from one ``make signoff`` of that commit, run from a clean checkout with an empty build folder
at 8 threads (runs/, make signoff 4), and from ``signoff run --release`` at both levels on the same
build (runs/, release 3).

What changed
~~~~~~~~~~~~

- Spare cells: 16 clusters in the lane and 48 at the top, each with two flip-flops with reset and
  eleven gates, every input tied low through the cluster's own tie cells and every output open
  (specification, Spare cells). ``make spare-maps`` writes a map of each level for the hand-off.
  The lane made room for them under its 53% by recovering area on paths with slack, and its routed
  cells stand at 52.96% of its core less the SRAMs (runs/base_layers_1.rst).
- Planned trees for ``rst_n``, ``scan_en``, and at the top ``test_mode`` and both synchronized
  resets, held from later repair (specification, Reset and test control trees). The lane's worst
  reset recovery check went from +0.145 ns behind 18 buffers to +1.863 ns behind 3.
- Metal and front-end fill in both GDS files, and the kit's density rules in both sign-off
  configurations (``density = true``). The top's TopMetal2 strap pitch is now 95.76 um, a seventh
  of the lane pitch, so that the lane can fill TopMetal2 between them (specification, Fill).
- The kit's extra DRC rules passed once at each level on the filled layouts (runs/extra_rules_1.rst).
- A supply current density check in ``make signoff`` (specification, Supply current density).
- Tests and proofs for the lane's surviving mutants and the top's second draw, and the stacker's
  lane queue rules proved (tests/mutants; runs/mutants_3.rst, mutants_4.rst, mutants_5.rst). The
  testbench gained the run ``start_sweep`` and checks in the limits and core_reset runs.
- The top's change stage now repairs a slew or load within 10% of its limit, and the lane clock
  balance's correction was measured again on this layout.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - release bars
     - own checks
   * - ``rcmc_lane``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS
     - all pass
   * - ``rcmc``
     - SIGNOFF OPEN, 29 checks passed, open on the outline goal alone
     - SIGNOFF FAIL on the outline goal alone
     - all pass but the listed utilization target

The lane is signed off. The top is not signed off, because its outline misses the specification's
goal. Every other check of the top passes, the sign-off command's and the project's own.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - target
     - best figure
     - what limits it
   * - top outline (``rcmc:goals:die_area_um2``)
     - at most 8,870,000 um2
     - 9,882,333 um2, as in release 1.1 (release 1.0: 10,421,500)
     - the die's width is a lane beside the bank block (1,788 + 1,579 um) and the measured strips
       (242 um), and the aspect ratio's 1.35 sets the height; three packings were laid out and
       three judged at global route (runs/top_packing_2.rst); this release lays out no new packing
   * - top utilization (``top_utilization``)
     - 52% of the free area
     - 32.9% (823,511 um2 of cells over 2.51 mm2)
     - the same geometry: the rows above the banks and beside the keep-out hold the top's logic at
       about a third

Known weaknesses
~~~~~~~~~~~~~~~~

- The stacker's bank order rules, on which the proofs of mutants 7 and 27 rest, are not proved
  (their induction gave no answer in 1,000 s), and the second draw's mutant 21 is proved under a
  scheduler rule that is not proved either (tests/mutants).
- Sign-off times the layouts without fill. With the fill extracted as grounded metal, which bounds
  its effect from above, the top's slow setup in the flow's extraction comes out -0.021 ns
  (runs/fill_1.rst). No floating-fill extraction was made.
- The monitor keep-out is filled, and the chip must take that fill out before it places the monitor.
- The fill is drawn by our own script, since the kit's filler fills only inside a seal ring and the
  router's density fill left Metal1 to Metal4 short and draws no Activ.
- Current density is checked on the supply nets alone, with the kit's 105 C limits carried to 125 C
  by an activation energy of our choice, and vias held per cut as the process specification gives
  them.
- The lane's routed cells stand at 52.96% of its core less the SRAMs, about 330 um2 under 53%.
- The crossbar strip and the west strip route above the 70% of free Metal4 tracks that they were
  sized for, as in release 1.1.
- The scan-enable bound catches a broken or unbuffered net, not a slow tree. ``stack_ready`` has no
  port register.
- The flow's extraction reads about 7% more capacitance than the sign-off's on the same layout.

What is handed over is as in release 1.1, with the fill in both GDS files and a spare map of each
level (integration notes, Spare cells).

Release 1.1
-----------

Release 1.1 of Salzwedel-RCMC is commit b6e9ed4. It takes back area that release 1.0 left unused
in the top. Its figures come from one ``make signoff`` of that commit, run from a clean checkout
with an empty build folder at 8 threads (runs/, make signoff 3), and from ``signoff run --release``
at both levels on the same build (runs/, release 2).

What changed
~~~~~~~~~~~~

- The lane is flatter, 1,788.00 x 646.38 um against 1,676.16 x 687.96, with the same RTL, SRAMs
  and pins. Its outputs now take the whole east edge, and its routed cells cover 52.7% of its core
  less the SRAMs (runs/lane_route_2.rst).
- The top's strips and channels are sized from what they used in release 1.0's routed layout
  (runs/area_figures_1.rst), and the top is 3,651.36 x 2,706.48 um at 1.35:1, 9.88 mm2 against
  10.42 (runs/top_packing_2.rst, runs/top_route_3.rst). Every pin of the top moved along its
  edge; the integration notes list what moved.
- The port registers follow their whole tree of buffers to their pins and are held there through
  detailed placement, the scan segments are split on legal positions so that every chain crosses
  the lane column once (design review, R3-6), and the scan check counts the crossings.
- The lane clock is balanced over every size of its branch's buffers, on an estimate corrected by
  flat timing: the lanes sit -1 to +9 ps from the top's registers at slow and 15 to 19 ps early at
  fast, against 35 to 38 and 49 to 50 ps early in release 1.0.
- The RTL, the testbench and its cases, the constraints and the sign-off configuration are those of
  release 1.0.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - release bars
     - own checks
   * - ``rcmc_lane``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - all pass
   * - ``rcmc``
     - SIGNOFF OPEN, open on the outline goal alone
     - SIGNOFF FAIL on the outline goal alone
     - all pass but the listed utilization target

The lane is signed off. The top is not signed off, because its outline misses the specification's
goal. Every other check of the top passes, the sign-off command's and the project's own.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - target
     - best figure
     - what limits it
   * - top outline (``rcmc:goals:die_area_um2``)
     - at most 8,870,000 um2
     - 9,882,333 um2 (release 1.0: 10,421,500)
     - the die's width is a lane beside the bank block (1,788 + 1,579 um) and the measured strips
       (242 um), and the aspect ratio's 1.35 sets the height; three packings were laid out and
       three judged at global route (runs/top_packing_2.rst)
   * - top utilization (``top_utilization``)
     - 52% of the free area
     - 32.2% (807,109 um2 of cells over 2.51 mm2)
     - the same geometry: 1.23 mm2 of rows above the banks and beside the keep-out hold the top's
       logic at 36%

Known weaknesses
~~~~~~~~~~~~~~~~

- The four surviving mutants of the default draw are proved in full or in parts, and the stacker's
  queue rules that two of the proofs rest on are not proved (tests/mutants). The second draw's
  survivors were not examined.
- The thinnest flat hold, +0.036 ns at the fast corner, is on a path of the top's own.
- The lane clock balance's correction was measured on this layout, and a new layout needs it
  measured again.
- The crossbar strip and the west strip route at 89.5% and 77% of their free Metal4 tracks at
  their worst cuts, above the 70% they were sized for.
- The lane's worst setup paths (+0.145 ns) are reset recovery checks through a string of 18
  buffers along ``rst_n``.
- The kit's extra DRC rules and the density rules were not run, and no metal fill is drawn.
- The scan-enable bound catches a broken or unbuffered net, not a slow tree. ``stack_ready`` has no
  port register.
- The flow's extraction reads about 7% more capacitance than the sign-off's on the same layout.
- The change stage after routing found nothing to repair on either level, and neither level has
  spare cells for a metal-only change.

What is handed over is as in release 1.0, built by ``make handoff``.

Release 1.0
-----------

Release 1.0 of Salzwedel-RCMC is commit ef0adb3. Its figures come from one ``make signoff`` of
that commit, run from a clean checkout with an empty build folder at 8 threads (runs/, make signoff
2), and from ``signoff run --release`` at both levels on the same build (runs/, release 1).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - release bars
     - own checks
   * - ``rcmc_lane``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS
     - all pass
   * - ``rcmc``
     - SIGNOFF OPEN, 30 checks passed, open on the outline goal alone
     - SIGNOFF FAIL on the outline goal alone
     - all pass but the listed utilization target

The lane is signed off. The top is not signed off, because its outline misses the specification's
goal. Every other check of the top passes, the sign-off command's and the project's own.

What is handed over
~~~~~~~~~~~~~~~~~~~

``make handoff`` builds these views of each level into ``build/handoff/LEVEL`` with a manifest of
their checksums and the commit that built them (integration notes, Views handed over):

- GDS: the lane's own, and the top's with the lanes filled from the lane's GDS
- LEF abstract, with the top's keep-out blocked below TopMetal2
- Liberty at the slow, typical and fast corners, each written in a session of its own
- the final netlist, and a netlist with supplies and fill cells for LVS
- SPEF at the max, typical and min extraction corners
- SDC of the ``func`` and ``shift`` modes, with every value resolved
- the library script (``scripts/derive_library.py``) and the cell audit (``scripts/cell_audit.py``),
  which passed on every netlist, DEF and GDS of both levels and on every hand-off view

The integration notes give the outline, pins, supplies and IR-drop share, keep-out, clock insertion
delays, port budgets, reset order and scan chains.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - target
     - best figure
     - what limits it
   * - top outline (``rcmc:goals:die_area_um2``)
     - at most 8,870,000 um2
     - 10,421,500 um2
     - the lane column sets the die; the two-by-two packing did not route through 30 um channels
       (runs/top_route_1.rst), and a flatter lane would give 10.19 mm2 (design review, R3-9)
   * - top utilization (``top_utilization``)
     - 52% of the free area
     - 27.1% (819,777 um2 of cells over 3.03 mm2)
     - the same packing; four packings were compared (runs/top_packing.rst)

Known weaknesses
~~~~~~~~~~~~~~~~

- Four mutants of the default draw survive, and a second draw reaches 25 of 30. No test kills them
  and no proof that they change nothing at the ports is part of this release.
- The kit's extra DRC rules and the density rules were not run, and no metal fill is drawn.
- The thinnest flat hold, +0.063 ns at the fast corner, is on a top port path. The lanes' registers
  sit 35 to 38 ps before the top's at the slow corner and 49 to 50 ps at the fast corner, and only
  the slow corner is bounded by the balance (runs/extraction_1.rst, runs/top_merge_1.rst).
- The scan-enable bound catches a broken or unbuffered net, not a slow tree. In the third review
  five scan chains crossed the lane column twice (design review, R3-6), and the stitch was not
  changed for it. ``stack_ready`` drives the stack link's
  output registers without a port register of its own.
- The flow's extraction reads about 7% more capacitance than the sign-off's on the same layout.
  Placement and routing estimate vias at a tenth of the kit's resistance, so long nets with many
  vias come out slower after extraction than repair saw.
- The change stage after routing found nothing to repair on either level. Its buffer beside an
  over-limit pin ran only on an earlier layout (runs/extraction_1.rst), and neither level has
  spare cells for a metal-only change.
- The hand-off timing model of the top drops the exceptions that end on its crossings, so it may be
  tighter than the layout.
