First lane clock tree, routing and sign-off
===========================================

We took the placed, stitched lane (``build/rcmc_lane/detail.odb`` of the flow at a788e7d) through
the clock tree, routing and fill to GDS and the views for the top, with the stages of d5ae63f:

::

   make THREADS=8 cts-lane route-lane finish-lane views-lane gds-lane layout-picture-lane

The stages time and repair at the slow and the fast corner together, with the SRAMs' views of both
corners, estimated wires from the platform's extraction rules before routing and extracted ones
after. The layout is the same on every run (the DEF's checksum did not change between two runs).

.. list-table:: Run times at 8 threads
   :header-rows: 1

   * - stage
     - seconds
   * - clock tree, SRAM branches, repair
     - 4.6
   * - global routing, repair, antennas, detailed routing
     - 3.7
   * - fill, final database and DEF, extraction
     - 2.0
   * - three timing models and the abstract
     - 3.5
   * - GDS merge
     - 2.8
   * - picture
     - 1.1
   * - sign-off, whole run
     - 668 to 679

Results
-------

Slacks in ns, in the flow's own timing. Every setup TNS is 0, and the only hold TNS is that of
the tree before repair (-0.380 ns at the fast corner, 32 endpoints).

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - clock tree, before repair
     - +1.194
     - +0.072
     - +2.511
     - -0.022
   * - clock tree, repaired
     - +1.077
     - +0.131
     - +2.485
     - +0.100
   * - global routes
     - +1.044
     - +0.135
     - +2.465
     - +0.084
   * - global routes, repaired
     - +1.094
     - +0.135
     - +2.477
     - +0.100
   * - routed, filled, extracted
     - +1.087
     - +0.134
     - +2.500
     - +0.095
   * - sign-off, mode func
     - +1.214
     - +0.204
     - +2.607
     - +0.108

The tree has 656 buffers in six levels for 4,216 registers and 13 clock gates, with two buffers
ahead of it at the root. Hold repair added 207 buffers after the tree and 3 on global routes
(0.36% of the cell area by ``scripts/hold_area.py``, against the 10% limit). Global routing
started at an overflow of 175 tracks and ended at 0, with Metal2 27% used. The detailed route
has 776,566 um of wire and 176,248 vias, with no violations; antennas took 6 diodes and 14
jumpers. The cell area is 453,518 um2 (58.3% of the core with the SRAMs).

Sign-off's clock figures: latency 1.498 ns at the slow corner, skew 0.072 ns, port skew
0.036 ns, clock pin slew 62 ps. The SRAM clock pins against the registers' mean arrival, from
the flow's extraction:

.. list-table::
   :header-rows: 1

   * - SRAM
     - slow: pin, registers, ahead (ns)
     - fast: pin, registers, ahead (ns)
   * - ``u_buffer`` (3 branch buffers)
     - 0.585, 1.430, 0.846
     - 0.245, 0.631, 0.386
   * - ``u_fft`` (2 branch buffers)
     - 0.536, 1.430, 0.894
     - 0.237, 0.631, 0.394

What failed, and the fixes
--------------------------

**SRAM branch too late.** The first branch was a chain of ``sg13g2_buf_8`` every 250 um from
the clock port, which put the FFT's SRAM only 0.44 ns ahead of the registers at the slow corner.
The branch to the far SRAM cannot come much sooner than about 0.52 ns, so the stage now picks
the ``sg13g2_buf_16`` count that clocks each SRAM soonest (the nearer one as late as the other),
and then puts buffers between the port and the register tree until the registers trail by the
target. Two such buffers were needed.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - before
     - after
   * - SRAM clock ahead of the registers (ns)
     - 0.44, 0.59
     - 0.85, 0.89
   * - hold buffers after the tree
     - 421
     - 207

**Estimates changed under the repair.** Reading the constraints again after the tree also
sources the platform's wire values, which replaced the extraction rules for estimates
(EST-0324). The registers' mean arrival moved from 1.19 to 1.38 ns between two reports of the
same tree. The stage now names the rules again after the constraints.

**Cut spacing in the power grid.** The first detailed route ended clean on signal nets but
with 1,548 markers on TopVia1:

::

   [INFO DRT-0199]   Number of violations = 1548.
   Viol/Layer      To..a1
   Cut Spacing       1548

Each Metal5 strap lies half its width off the rail that it follows, so its via to TopMetal1
stands 0.38 um from the rail's own via stack, under the cut spacing of 0.42 um, at all 774
crossings. The routing stage removes those strap vias, since the strap already overlaps the
stack's Metal5 landing there. In a scratch copy of the flow with the straps centred on their
rails (``ground_strap_offset`` of two rows in the grid script), the cuts coincide and the route
was clean without that step, so the grid script is the place for the fix.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - router violations
     - 1,548
     - 0
   * - TopVia1 strap vias removed
     - 0
     - 774

Sign-off
--------

The first whole run (``signoff run signoff/rcmc_lane.toml --out build/signoff/rcmc_lane_full
-j 8``) gave SIGNOFF FAIL in 679 s. Timing, electrical, clocks, placement, grid, antenna,
routing, DRC (main and extra rules) and LVS passed, and so did equivalence with the synthesized
netlist and the RTL. It failed the bench and all that needs it, since ``rtl/top/rcmc_scheduler.sv``
was not yet in the repository, the port budgets (sdc), which the configuration did not yet give,
16 constant outputs and an unread input (structure), and the missing row of the lane in
``runs/signoff.csv`` (record).

The second whole run, with ``--record``, came after the scheduler and the port budgets had landed.
Its lines are in lane_signoff_1.txt. The layout checks passed as before, sdc passed, and the
figures went into ``runs/signoff.csv``. The bench still did not build, now because the lane's
bench is the top's testbench, whose banks need a ``[[macro]]`` entry for
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` that the lane's configuration lacks:

::

   error run: the bench does not build: %Error-MODMISSING: rtl/common/rcmc_sram_1p1024x64.sv:11:3:
   Cannot find file containing module: 'RM_IHPSG13_1P_1024x64_c2_bm_bist'

A scratch copy of the configuration with that entry and with ``[[allow]]`` entries for
``out_data[31:24]``, ``out_data[63:56]`` and ``test_mode`` passed every check that the second
run had left open:

.. list-table::
   :header-rows: 1

   * - check
     - result in the scratch configuration
   * - bench
     - passed, 63.63 cycles a beam advancing, 71.24 receding
   * - coverage, gatesim
     - passed
   * - mutants
     - passed, 90% killed
   * - power
     - 29.08 mW
   * - ir
     - 0.058% on VDD and 0.048% on VSS, against 1.25%
   * - structure
     - passed, with the three ``[[allow]]`` entries

Until the configuration has those entries, these checks stand in signoff/pending.

Not checked
-----------

Density rules were not run, and no flat timing with the top was done. The router's own power
grid analysis, vectorless at 0.2 transitions a cycle on the inputs (167 mW), read a far larger
drop than sign-off (3.4% on VDD and 7.5% on VSS), worst in the strip east of x = 846 um, where
the rails run 25 to 55 um past the last TopMetal1 strap of their net and the Metal5 straps end at
816 um. Sign-off's figure from the workload stands, but that strip is the weakest part of the grid.
