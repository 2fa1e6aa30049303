Spare cells and planned control trees
=====================================

Release 1.2 puts spare cells and planned reset and test control trees into the base layers of both
levels, so that a later fix can be made in metal alone. The outlines, the RTL and the pins' edges
stay as in release 1.1. The lane's spares had to fit under its 53% utilization without growing it,
so most of this run is about where the lane's area came from.

Trees
-----

Right after global placement each control net loses the buffers and inverters that synthesis and
placement put on it, and the clock tree builder builds it again as a tree of equal depth from data
buffers, at most 8 loads a buffer and a slew aim of 0.4 ns. The nets and buffers are then held from
repair. On the lane, ``rst_n`` had 108 buffers and inverters for its 168 resets, and timing repair
had strung 18 of them along the way to the lane's east end. Its tree has 29 buffers in 3 levels.
``scan_en`` went from 767 buffers and inverters, up to 10 deep, to 626 buffers in 5 levels.

::

   trees: reset (rst_n) 168 sinks, 29 buffers in 3 levels, 108 old buffers and inverters removed
   trees: scan_enable (scan_en) 4229 sinks, 626 buffers in 5 levels, 767 old buffers and inverters removed
   trees: scan_enable (scan_en) 7326 sinks, 1118 buffers in 6 levels, 1345 old buffers and inverters removed
   trees: test_mode (test_mode) 6 sinks, 6 buffers in 2 levels, 11 old buffers and inverters removed
   trees: reset (_00798_) 2519 sinks, 390 buffers in 5 levels, 583 old buffers and inverters removed
   trees: packet_reset (_05460_) 112 sinks, 21 buffers in 3 levels, 26 old buffers and inverters removed

The lane's worst reset recovery path now runs through three buffers and spends 1.07 ns between
the pin and the flip-flop, where release 1.1 spent 3.05 ns in 18::

   rst_n (in)                                     7.345
   clkbuf_0_rst_n/X (sg13g2_buf_4)                7.668
   clkbuf_3_4__f_rst_n/X (sg13g2_buf_1)           7.987
   clkbuf_leaf_11_rst_n/X (sg13g2_buf_1)          8.410
   u_fft.g_stage[0].g_twiddle.u_twiddle.out_position[0]$_DFF_PN0_/RESET_B   8.414
   slack (MET)                                    1.863

Spares and the lane's area
--------------------------

The first lane with 21 clusters (pitch 250 um) and a 15-cell mix came to 53.1% of the core less the
SRAMs. We then took back area in three ways and measured each on the routed lane:

.. list-table::
   :header-rows: 1

   * - step
     - routed cells (um2, fill left out)
     - what it gained
   * - release 1.1
     - 448,090
     -
   * - planned trees, 21 clusters of 15 spares
     - 451,764
     - the rest of the lane came to 1,813 um2 less than in release 1.1, the spares took 5,487
   * - area recovery after setup repair, at the tree and routing stages
     - 450,998
     - 766 um2 (the routing stage alone gave back 593 um2 of 648,249 um2 with the SRAMs)
   * - one ``nand3`` and one inverter less in each cluster
     - 450,893
     - 105 um2 net (the spares fell to 5,030 um2, and the placement moved)
   * - clusters about every 300 um, 16 of them
     - 450,207
     - 686 um2 net (the spares fell to 3,832 um2)

The area recovery is ``repair_timing -recover_power 100`` after setup repair, which sizes down and
unbuffers paths down to the setup margin. A placement that kept none of the timing-driven
placement's own buffers (``-keep_resize_below_overflow 0``) was tried as a fourth recovery. It left
the lane 0.60 ns short of setup at the change stage, on the clock gates' scan enables behind a
weak leaf of the new tree, and with a smaller cluster span on that tree it grew the design by
5,000 um2, so it was dropped. The sign-off reads 454,330 um2 of cells (52.96% of the core less the
SRAMs, under the specification's 53%), against 452,217 um2 in release 1.1. The lane kept its
outline, 1,155,727 um2 against the goal of 1,157,000.

The spare map check found the 16 lane clusters and 48 top clusters with the planned mix, every
input on the cluster's own tie cells and every output open. The farthest flip-flop from a cluster
is 194 um in the lane (``u_ramp.product_qc[13]``) and 258 um at the top
(``u_dispatch.complete[0]``).

Changes found on the way
------------------------

- The tie nets first had the tie cells' own names, which the sign-off's netlist reader refused as a
  duplicate name. They are now ``spare_N_low_M``.
- The top's antenna diodes at the lanes' pins are connected after the trees are held, so the
  connection clears the hold on that net for the moment.
- With the new placement a 1.8 mm net from the west strip to the crossbar strip, driven by an
  ``inv_2``, read 0.592 pF at the change stage and 0.606 pF in the sign-off, over the 0.6 pF limit.
  The change stage now repairs a slew or load within the top's 10% margin, and the routing stage's
  repair keeps the same margins. The change stage's repair then brought the net under the margin.
- The lane's SRAM clock branches were chosen for the soonest arrival and the register tree was
  then delayed to the 0.9 ns advance. Where the register tree alone already runs later than that,
  the branches now take the buffer count that brings them nearest the advance.
- On this layout flat timing put the lanes 19 to 23 ps early at slow and 52 to 54 ps early at fast,
  13 to 17 and 7 ps away from the balance's estimate, so the estimate's correction was measured
  again (slow -0.032, fast -0.005 ns). The lanes then came out +43 to +44 ps at slow and 25 to 26 ps
  early at fast, within 7 and 8 ps of the estimate.

Results
-------

The figures below come from the recording sign-off of each level on the working build
(``signoff run ... --record``), after the top's TopMetal2 pitch became 95.76 um and with both
GDS files filled (runs/fill_1.rst). The lane gave SIGNOFF PASS. The top passed every check but
its open outline goal and two density windows of Metal2 and Metal3 over the crossbar strip, which
the next fill closed (runs/fill_1.rst). The clean-checkout run of the release is make signoff 4.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, release 1.1
     - lane, this run
     - top, release 1.1
     - top, this run
   * - setup slack, slow (ns)
     - +0.145
     - +1.041
     - +1.290
     - +0.967
   * - reset recovery slack, slow (ns)
     - +0.145
     - +1.863
     -
     - +3.835
   * - hold slack, fast (ns)
     - +0.107
     - +0.110
     - +0.099
     - +0.105
   * - cell area (um2)
     - 452,217
     - 454,330
     - 807,109
     - 823,511
   * - power (mW)
     - 29.0
     - 29.06
     - 165.0
     - 165.2
   * - static IR drop
     - 0.062%
     - 0.055%
     - 0.112%
     - 0.144%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

The own checks passed on the layouts before the TopMetal2 pitch changed: cell audit of every
netlist, layout and hand-off view, abstract readback, both floorplans (lane 0.511 placed, top 32.9%
of its free area), hold buffer area, scan shift and the reset check of the top's netlist, the scan
enable bound, the TopMetal2 spacing, flat timing and the current density (thinnest margin 44.8% on a
top Metal1 rail). make signoff 4 runs them all again on the release's layouts.
