First top sign-off
==================

The top with its lanes in one column (top_route_2.rst) was taken from its placed database to GDS
by the stages of aa0cb62, on the RTL of 5431353 synthesized at 34,693 cells,
and then signed off whole:

::

   make THREADS=8 handoff-top
   make THREADS=8 signoff-top

``handoff-top`` redid the lane from its new floorplan, its views and GDS, the top's placement,
clock tree, routing and fill, copied the final DEF, netlist, SDC and SPEF to ``build/rcmc`` and
merged the GDS there. The lanes in the GDS are their own routed layout, copied in by
``scripts/gds_merge_top.py``, which shares the kit's cells and vias with the top and checks that
every shared cell is equal on both sides.

.. list-table:: Run times at 8 threads
   :header-rows: 1

   * - step
     - seconds
   * - lane, floorplan to views and GDS, and the top to detailed placement
     - 31
   * - top clock tree, macro branches, repair, diodes
     - 18
   * - top global routing, repair, antennas, detailed routing
     - 15
   * - fill, final database and views, extraction
     - 1
   * - GDS merge
     - 11
   * - sign-off, whole run
     - 2,033

Timing
------

Slacks in ns. The flow's own figures come from its two scenes with the scan enable held low;
sign-off's are the worst of each mode.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - clock tree, before repair
     - +1.426
     - -0.081
     - +4.977
     - -0.134
   * - clock tree, repaired
     - +1.426
     - +0.179
     - +4.909
     - +0.100
   * - global routes
     - +1.329
     - +0.278
     - +4.930
     - +0.007
   * - global routes, repaired
     - +1.538
     - +0.278
     - +4.828
     - +0.102
   * - routed, filled, extracted
     - +1.600
     - +0.252
     - +4.812
     - +0.092
   * - sign-off, mode ``func``
     - +1.669
     - +0.306
     - +4.861
     - +0.112
   * - sign-off, mode ``shift``
     - +3.358
     - +0.305
     - +7.151
     - +0.112

Setup binds on a bank's read data into ``read_word`` (bank 6), hold on a bank's write data at
the slow corner and on a scan input of dispatch at the fast one. Hold repair added 2,266 buffers
after the tree and 915 on global routes, 23,957 um2 or 2.83% of the cell area by
``scripts/hold_area.py``. Global routing ended with one gcell edge short of tracks, the detailed
route with no violations, 3.59 m of wire and 365,774 vias, and no signal on TopMetal2.

Clocks
------

The register tree of ``clk`` reaches 7,312 registers at 2.071 ns (slow), with 0.171 ns of skew
and 84 ps of clock pin slew at the typical corner. The macro branches against the registers'
mean arrival, from the flow's extraction:

.. list-table::
   :header-rows: 1

   * - pins
     - slow: pin, registers, ahead (ns)
     - fast: pin, registers, ahead (ns)
   * - bank ``A_CLK`` (aim 0.9 ns at slow)
     - 0.990 to 1.006, 1.940, 0.934 to 0.951
     - 0.558 to 0.566, 1.006, 0.439 to 0.448
   * - lane ``clk`` (aim the lane's 1.128 and 0.534 ns)
     - 0.696 to 0.698, 1.940, 1.242 to 1.244
     - 0.300 to 0.301, 1.006, 0.704 to 0.706

The tree stage balanced the branches on estimated wires, where the lanes ran 1.119 ns ahead.
Extraction made the register tree slower than the lane branch, so the lanes' registers now see
the edge 0.11 ns (slow) and 0.17 ns (fast) before the top's. Timing meets with it.

Sign-off
--------

The verdict is SIGNOFF FAIL, with 24 checks passed. Power is 49.3 mW on the workload and the
static drop 0.12%. The failing checks:

::

   FAIL  crossings  fail unlisted/func: 1730 crossings with no [[crossing]] entry
   FAIL  equiv      fail macros: 16 of 2524 macro inputs differ from the synthesised netlist:
                    u_lane3/scan_in[0], ...
   FAIL  rtl        error registers: 46 of 7312 registers' next states are undecided, with
                    differences elsewhere: u_mapper.mapped_delay[12], ...
                    fail macros: 16 of 2524 macro inputs differ from the RTL: u_lane3/scan_in[0], ...
   FAIL  drc        fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines ...'
                    at (984.06, 729.25) in rcmc
   ERROR lvs        error inside/rcmc_lane: nothing shows that this macro is clean
   FAIL  levels     fail rcmc_lane: no run of its own has judged this GDS
   ERROR record     error run: runs/signoff.csv has no row for rcmc

**Lane scan inputs.** Stitching feeds each lane's ``scan_in`` from the end of its west segment,
where the RTL takes the top's port. The lane reads these pins only while ``scan_en`` is high, so
holding them at 0 in the configuration's ``[[inserted]]`` entry is sound. With that hold a
scratch copy of the configuration passed equiv and rtl on this layout (``--only equiv,rtl``), and
the 46 undecided registers went with the differences.

**TopMetal2 spacing.** The power grid puts a 5 um VDD strap at y = 731.5 to 736.5 um, in the
channel between the first two lanes, 4.5 um from the 10 um VSS strap below it, over 1,743 um
of run. The project's own check (``make tm2-spacing-top``) finds that pair and one more at
y = 2,152.68 and 2,157.00 um (4.32 um apart). Both come from the lanes' grid beside the core
grid's straps in the new outline.

**Lane run.** The lane was rebuilt for its new outline, and its own whole run has not judged
its new GDS yet, which fails levels and leaves lvs unable to take the lane as clean.

**Crossings and record** need entries of the configuration: the crossing schemes of the
specification's Clocks section, and a ``--record`` run once the layout is final.

Not checked
-----------

The kit's extra DRC rules were left out, as the configuration says, and density was not
checked. The antenna ratio of the lanes' pins was not judged by the stricter deck of the
closing notes.
