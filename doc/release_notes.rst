Release notes, Release 1.0
==========================

Release 1.0 of Salzwedel-RCMC is commit ef0adb3. Its figures come from one ``make signoff`` of
that commit, run from a clean checkout with an empty build folder at 8 threads (runs/, make signoff
2), and from ``signoff run --release`` at both levels on the same build (runs/, release 1).

Verdicts
--------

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
-------------------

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
----------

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
----------------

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
