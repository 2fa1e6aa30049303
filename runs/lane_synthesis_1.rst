First lane synthesis
====================

The lane RTL of commit 926a13a was synthesized with ``make synth-lane`` (flow at 09bef2a) on
the approved library at the slow corner, in mode ``flow`` of the constraints. To pick
``FFT_WIDTH`` we ran the same synthesis on copies of the RTL with the parameter set from 10 to
14. Nothing else changes between these runs. The cell count includes the two SRAMs, and logic
cells leave out buffers and tie cells. Areas are of standard cells before scan replacement.
The slack is synthesis' own estimate of the layout.

.. list-table::
   :header-rows: 1

   * - FFT_WIDTH
     - cells
     - logic cells
     - flip-flops
     - clock gates
     - cell area (um2)
     - estimated slack (ns)
   * - 10
     - 18,065
     - 17,307
     - 3,624
     - 13
     - 313,587
     - +0.04
   * - 11
     - 19,378
     - 18,638
     - 3,920
     - 13
     - 337,022
     - +0.04
   * - 12
     - 20,370
     - 19,590
     - 4,216
     - 13
     - 358,884
     - +0.10
   * - 13
     - 21,533
     - 20,707
     - 4,512
     - 13
     - 381,423
     - +0.05
   * - 14
     - 22,710
     - 21,913
     - 4,808
     - 13
     - 404,323
     - +0.003

Each bit of ``FFT_WIDTH`` costs about 1,170 cells and 296 flip-flops, most of them in the FFT's
delay lines. A width of 12 comes nearest the plan's 20,000 cells a lane, by either count, so
``rcmc_pkg`` keeps ``FFT_WIDTH = 12``. The latest path at 12 bits runs through a twiddle
multiplier of stage 0 (``u_fft.g_stage[0].g_twiddle.u_twiddle.out_im[11]``).

The cell audit passes on the netlist: 20,370 instances of 34 masters, no drive 8 or 16 cell.

Lane size
---------

The lane's core is sized for 53% utilization of the core less its two SRAMs at the end of the
flow. Scan replacement adds 14.515 um2 to each flip-flop, and the clock tree and repairs are
taken to add 15% on top.

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - cells after synthesis
     - 358,884
   * - scan replacement, 4,216 x 14.515
     - 61,196
   * - tree and repair, 15%
     - 63,012
   * - cells expected at the end
     - 483,092
   * - free core at 53%
     - 911,494
   * - two SRAMs, 702.83 x 136.97 each
     - 192,533
   * - core
     - 1,104,027

We keep the plan's height, so that two lanes and a 30 um channel still fit the top's 2,760 um.
The core is 345 rows of 3.78 um (1,304.10 um) and 1,771 sites of 0.48 um (850.08 um) wide, a
little more than the 846.6 um needed. The width was first taken from a synthesis of an earlier
working copy with 0.7% more area, and kept. Core margins of 20.16 um and 22.68 um put the core
on the site and row grid, which gives a die of 890.40 x 1,349.46 um. The expected utilization
at the end is 483,092 / (1,108,589 - 192,533) = 52.7%.

The top level was not synthesized in this run, because its scheduler was not yet written.
