First lane placement
====================

``make detail-lane`` took the lane of commit 926a13a (flow at 09bef2a) from the synthesized
netlist to detailed placement in 10.5 s at 4 threads: 4.1 s for the library and synthesis,
4.5 s from floorplan to global placement, 1.4 s for stitching and detailed placement.
``make equivalence-lane`` (then named after the tool) then proved the placed netlist equal to the RTL in 7.2 s.

Results
-------

Timing is at the slow corner with ideal clocks, estimated wires, 5% derates and the setup
uncertainty of 0.3 ns, with scan flip-flops and clock gates in the netlist.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - cell area (um2)
   * - global placement and repair
     - +1.065
     - 0
     - -0.628
     - 437,218
   * - scan stitching
     - +1.073
     - 0
     - -0.640
     - 437,341
   * - detailed placement
     - +1.106
     - 0
     - -0.644
     - 437,341

The worst setup endpoints are the reset pins behind ``rst_n`` (recovery, +1.21 ns) and the
twiddle products of the FFT:

::

   u_power.odd_position$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)    9.04    7.83    1.21 (MET)
   u_fft.g_stage[2].g_twiddle.u_twiddle.out_re[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.93    7.82    1.11 (MET)
   u_ramp.product_qc[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.93    7.80    1.13 (MET)

No RTL path needs to change. The hold misses, 33.0 ns in all, are the SRAM data and address
pins, whose hold is about 0.95 ns against an ideal clock:

::

   u_fft.g_stage[0].u_half.g_sram_delay.u_delay.u_sram.u_macro/A_DIN[9] (RM_IHPSG13_2P_256x32_c2_bm_bist)    0.955    0.311   -0.644 (VIOLATED)

The plan covers them with an early clock branch to the SRAMs and buffers in the pin rows,
which come with the clock tree.

The floorplan and scan check reads the DEF of the last stage:

::

   die 890.40 x 1349.46 um, core 850.08 x 1304.10 um, 2 macros (MX, R0)
   utilization 0.477 of the core less macros (437341 um2 of cells), target 0.53
   scan chains 4: [1054, 1054, 1054, 1054]
   floorplan check: PASS

Global placement ended at an overflow of 0.098 and 638,282 um of wire (HPWL). The design holds
22,782 instances. Timing-driven placement and repair added 889 buffers (103 of them at the
ports), 1,006 inverters and 518 tie cells beside the reset pins of the data registers.

What failed, and the fixes
--------------------------

**Drive 8 cells on data nets.** The first placed DEF failed the cell audit with 15 instances
such as ``rebuffer2450: sg13g2_inv_8 drives a data net (input A on net36)``. Repair had taken
the clock-only drives for data nets. Every layout stage now bars them (``set_dont_use`` from
``build/lib/clock_only_cells.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - drive 8 and 16 cells on data nets
     - 15
     - 0
   * - WNS at detailed placement (ns)
     - +0.736
     - +1.106

**Power grid.** With the Metal5 straps in the same grid as the Metal1 rails, the grid
generator stopped on channels that it could not repair. Joining Metal1 to Metal5 passed, but
only by vias along the whole overlap of strap and rail (one via of 1 x 2,073 cuts, with
850 um of Metal2 to Metal4 beside it), which would have walled off the vertical routing
layers every 18.9 um. The straps are now a grid of their own, joined to TopMetal1 only, and the
rails reach TopMetal1 by stacked vias. Each SRAM supply pin is reached by 56 to 160 vias from
Metal5.

**DEF for sign-off.** ``signoff --early`` could not read the first DEF, since the kit's
technology LEF names the TopMetal1 via rule ``viaTop1Array`` and the flow platform's LEF,
which sign-off reads, does not. Layout now reads the platform's technology LEF.

**Equivalence.** The first proof ended NOT-EQUIVALENT, with registers such as
``drop_pipe[10]`` without partner: the netlist came from an earlier working copy of the RTL
than the reference. At one revision the proof passes.

Checks seen failing
-------------------

Each check of the flow was run once on a broken input:

.. list-table::
   :header-rows: 1

   * - broken input
     - message
   * - SDC pattern ``sample_dat[*]``
     - ``constraints: 1 queries match nothing: get_ports sample_dat[*]``
   * - output delays of the stacker outputs left out
     - ``constraints: 50 unconstrained endpoints``
   * - ``VDDARRAY!`` left off the supply nets
     - ``power: 2 supply pins on no net``
   * - SRAM turned R90, a cell in a halo, an input on the east edge, a plain flip-flop
     - ``floorplan check: FAIL, 10 faults`` (tests/cases/floorplan_bad.def)
   * - 4:1 mux and a drive 8 buffer on a data net
     - ``cell audit: FAIL, 2 instances`` (tests/cases/audit_bad.v)

Not checked
-----------

No clock tree, routing or extraction was run, and hold at the fast corner was not timed. The
early sign-off on the placed DEF (``make early-lane``) passes its constraint checks in both
modes once the lane's configuration gives its port budgets (60% of the period to the top in
``func``, a quarter in ``shift``, ``sg13g2_buf_4`` and 20 fF).
