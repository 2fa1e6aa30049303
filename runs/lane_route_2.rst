The flat lane of release 1.1
============================

The top's outline is set by a lane beside the bank block in width and by the aspect ratio in
height, so we made the lane flatter and wider at the same RTL, SRAMs and pins (runs/, top packing
2). The lane's height of 642.60 um is where a column of four lanes and the aspect ratio's upper end
of 1.35 meet. Its core of 158 rows holds the placed cells at 52% of the core less the SRAMs, the
specification's 53% with one point to spare for cells that the new shape may add.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - die (um)
     - 1,676.16 x 687.96
     - 1,768.80 x 642.60
   * - die area (um2), goal 1,157,000
     - 1,153,131
     - 1,136,631
   * - core (um)
     - 1,635.84 x 642.60
     - 1,728.48 x 597.24
   * - placed utilization, core less SRAMs
     - 0.508
     - 0.520
   * - room for the 59 inputs between the SRAM halos (um)
     - 328.6
     - 283.2
   * - outputs
     - between the SRAM halos
     - along the whole east edge

The 70 outputs need 294 um at 4.2 um, more than the 283 um between the halos, so they now take the
whole east edge, which no SRAM reaches.

Scan band without an end
------------------------

The first run stopped in the stitch::

   Error: scan_stitch.tcl, 171 scan: chain 2 holds no flip-flop with a reset to end on

The lane's chains are bands of equal count from south to north. In the flatter lane one band held
only the FFT's delay lines, which have no reset, and a chain must end on a flip-flop with a reset
so that ``scan_out`` is known after reset. Such a band now borrows the nearest flip-flop that can
end a chain from a neighbouring band that keeps another. Here band 3 took
``u_fft.g_stage[0].u_half.g_sram_delay.u_delay.pointer[3]`` from band 2, 20.4 um away, and the
chains hold 1,053 to 1,055 flip-flops.

Results
-------

``make THREADS=8 views-lane gds-lane`` took the lane from its netlist to GDS and views in 42 s. The
router left no violation. The whole sign-off (``signoff run signoff/rcmc_lane.toml -j 8
--record``) took 7 minutes and gave SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels,
faults and record not applicable).

::

   figures: die_area_um2=1.1366e+06 core_area_um2=1.0323e+06 cell_area_um2=4.5361e+05
   wire_length_um=7.7278e+05 power_mw=29.364 period_ns=9.6 setup_slack_ns=0.1553 hold_slack_ns=0.11516
   SIGNOFF PASS rcmc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - release 1.0 (make signoff 2)
     - release 1.1 (this run)
   * - setup slack, slow (ns)
     - +0.852
     - +0.155
   * - hold slack, fast (ns)
     - +0.097
     - +0.115
   * - scan shift setup, slow (ns)
     - +27.012
     - +26.315
   * - cell area (um2)
     - 452,029
     - 453,605
   * - wire length (um)
     - 780,356
     - 772,776
   * - static IR drop
     - 0.073%
     - 0.062%
   * - power (mW)
     - 29.0
     - 29.4

The setup slack fell by 0.7 ns. The worst paths are now the recovery checks from ``rst_n`` at the
west edge to the power detector's registers at the east end (``u_power.square_valid`` and the
like, 1.55 mm from the pin along both wire directions). The port's budget leaves 3.84 ns, and the
path spends 2.98 ns in a string of 22 buffers that timing repair laid along the reset net, far
more than the distance needs. It meets with 0.155 ns to spare, so we left it. The worst paths of
release 1.0 were not compared.

The own checks on this layout passed: floorplan (utilization 0.520, 4 chains), cell audit, abstract
readback, hold buffer area (0.37% of cell area), scan shift of the four chains and the outputs after
reset.
