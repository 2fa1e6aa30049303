The flat lane of release 1.1
============================

The top's outline is set by a lane beside the bank block in width and by the aspect ratio in
height, so we made the lane flatter and wider at the same RTL, SRAMs and pins (runs/, top packing
2). The lane's height of 646.38 um is where a column of four lanes and the aspect ratio's upper end
of 1.35 meet. Its core of 159 rows holds the routed cells at 52.7% of the core less the SRAMs,
under the specification's 53%, which the lane's outline goal counts on routed cells too. Between
the goal and the 53% the core's width has a window of about 10 um at this height.

The first flat lane had 158 rows (1,768.80 x 642.60 um, 1,136,631 um2), sized for the placed cells
at 52%. It passed sign-off, but the design review of the new floorplan (R4-1) worked out that its
routed cells, 453,605 um2, covered 54.0% of its core less the SRAMs. Release 1.0's lane, sized for
its routed cells, was at 52.6%. The lane was then widened and raised by a row, and the top rebuilt
around it. The figures below are of the final lane.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - die (um)
     - 1,676.16 x 687.96
     - 1,788.00 x 646.38
   * - die area (um2), goal 1,157,000
     - 1,153,131
     - 1,155,727
   * - core (um)
     - 1,635.84 x 642.60
     - 1,747.68 x 601.02
   * - cells over the core less SRAMs, placed
     - 0.508
     - 0.509
   * - cells over the core less SRAMs, routed (fill left out)
     - 0.526
     - 0.527
   * - room for the 59 inputs between the SRAM halos (um)
     - 328.6
     - 287.1
   * - outputs
     - between the SRAM halos
     - along the whole east edge

The 70 outputs need 294 um at 4.2 um, more than the 287 um between the halos, so they now take the
whole east edge, which no SRAM reaches.

Scan band without an end
------------------------

The first run stopped in the stitch::

   Error: scan_stitch.tcl, 171 scan: chain 2 holds no flip-flop with a reset to end on

The lane's chains are bands of equal count from south to north. In the flatter lane one band held
only the FFT's delay lines, which have no reset, and a chain must end on a flip-flop with a reset
so that ``scan_out`` is known after reset. Such a band now borrows the nearest flip-flop that can
end a chain from a neighbouring band that keeps another. In the final lane band 0 took
``u_buffer.read_count[2]`` from band 1, 15.6 um away, and the chains hold 1,053 to 1,055
flip-flops.

Results
-------

``make THREADS=8 views-lane gds-lane`` takes the lane from its netlist to GDS and views in about
40 s. The router left no violation. The whole sign-off (``signoff run signoff/rcmc_lane.toml -j 8
--record``) took 7 minutes and gave SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels,
faults and record not applicable).

::

   figures: die_area_um2=1.1557e+06 core_area_um2=1.0504e+06 cell_area_um2=4.5222e+05
   wire_length_um=7.6756e+05 power_mw=28.976 period_ns=9.6 setup_slack_ns=0.14536 hold_slack_ns=0.10737
   SIGNOFF PASS rcmc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - release 1.0 (make signoff 2)
     - release 1.1 (this run)
   * - setup slack, slow (ns)
     - +0.852
     - +0.145
   * - hold slack, fast (ns)
     - +0.097
     - +0.107
   * - scan shift setup, slow (ns)
     - +27.012
     - +26.305
   * - cell area (um2)
     - 452,029
     - 452,217
   * - wire length (um)
     - 780,356
     - 767,559
   * - static IR drop
     - 0.073%
     - 0.062%
   * - power (mW)
     - 29.0
     - 29.0

The setup slack fell by 0.7 ns. The worst paths are now the recovery checks from ``rst_n`` at the
west edge to registers at the lane's east end (``u_fft.g_stage[3].u_quarter.out_position[1]`` and
the like, 1.52 mm from the pin along both wire directions). The port's budget leaves 3.84 ns, and
the path spends 3.05 ns in a string of 18 buffers that timing repair laid along the reset net, far
more than the distance needs. It meets with 0.145 ns to spare, so we left it. The worst paths of
release 1.0 were not compared.

The own checks on this layout passed: floorplan (0.509 placed, 4 chains), cell audit, abstract
readback, hold buffer area (0.40% of cell area), scan shift of the four chains and the outputs after
reset.
