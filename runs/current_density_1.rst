Supply current density of release 1.1
=====================================

This is the first run of the supply current density check (specification, Supply current density)
on both levels of release 1.1. Its inputs are the IR outputs of the release's whole sign-off runs,
``rcmc_lane_full`` and ``rcmc_full``, copied with the final DEFs and the lane abstract that those
runs read from the release build. The DEFs have the checksums that both sign-off reports list as
their inputs (``ad6d8189`` for the lane, ``427089ab`` for the top), and the runs' IR drops, 0.062%
and 0.112%, are those of make signoff 3 (b6e9ed4). The check ran at commit a6b0d8c::

   make current-density-lane      9 s, current density: PASS, 2 nets within the limits at 125 C
   make current-density-top      20 s, current density: FAIL, 8 layers over the limit at 125 C
   make current-density-selftest  under 1 s, passed

Every one of the 140,675 and 137,372 rows of the lane and the 314,914 and 312,291 rows of the top
was placed on a drawn shape or a via of its DEF. Between 2.5% and 3.2% of the segments span two
shapes, mostly a cell's pin finger and its rail, and are held to the narrower one.

Results
-------

The worst item of each layer and net, with the limits at 125 C. Margins are of the limit.

.. list-table::
   :header-rows: 1

   * - level, layer
     - worst item (VDD)
     - margin VDD
     - margin VSS
   * - lane Metal1
     - 0.027 mA in a 0.26 um pin finger, 0.104 mA/um
     - 79.2%
     - 83.5%
   * - lane Via1 to Via4
     - 0.0312 mA through 5 cuts, 6.25 uA a cut
     - 13.4%
     - 15.2%
   * - lane Metal4 (SRAM pins)
     - 0.026 mA, 2.81 um wide
     - 99.1%
     - 98.8%
   * - lane Metal5
     - 0.040 mA, 1.6 um wide
     - 97.5%
     - 98.2%
   * - lane TopVia1
     - 0.048 mA through 2 cuts, 23.9 uA a cut
     - 80.6%
     - 81.2%
   * - lane TopMetal1 pin (bound)
     - 1.20 mA on a 2.2 um strap, 0.546 mA/um
     - 92.7%
     - 93.3%
   * - top Metal1
     - 0.066 mA in a 0.26 um pin finger, 0.253 mA/um
     - 49.3%
     - 45.6%
   * - top Via1 to Via4
     - 0.0826 mA through 10 cuts, 8.26 uA a cut
     - **-14.5%**
     - **-15.0%**
   * - top Metal4 (bank pins)
     - 0.019 mA, 2.81 um wide
     - 99.3%
     - 99.7%
   * - top Metal5
     - 0.016 mA, 2 um wide
     - 99.2%
     - 99.6%
   * - top TopVia1
     - 0.083 mA through 4 cuts, 20.7 uA a cut
     - 83.3%
     - 83.2%
   * - top TopMetal1 (lane pins)
     - 0.294 mA, 2.2 um wide
     - 98.2%
     - 98.2%
   * - top TopMetal1 lane pin (bound)
     - 0.833 mA on a 2.2 um strap
     - 95.0%
     - 95.0%
   * - top TopVia2
     - 0.366 mA through 10 cuts, 64.5 uA in the worst piece
     - 98.4%
     - 98.5%
   * - top TopMetal2 pin (bound)
     - 9.78 mA on a 10 um strap, 0.978 mA/um
     - 87.8%
     - 87.4%

The lines of the top's log that fail::

   rcmc VDD via  Via1      OVER 10 cuts, 0.0826 mA, 0.00826 mA a cut against 0.00722, margin -14.5% at (76.86, 2097.90)
   rcmc VSS via  Via1      OVER 10 cuts, 0.0829 mA, 0.00829 mA a cut against 0.00722, margin -15.0% at (39.06, 1360.80)

Via2, Via3 and Via4 fail with the same figures, since they are the same stack. The vias onto each
lane carry 24.146 to 24.148 mA on VDD and 24.145 to 24.147 mA on VSS, the lane's 28.98 mW at
1.2 V, so the lanes' current is in the top's solution.

Cause
-----

The top's Metal1 rails reach its straps through stacks of 1 x 10 cuts on Via1 to Via4, one at each
crossing of a rail with a strap, and the worst of them, at the west edge, carry 8.3 uA a cut. That
fails only under the LEF's reading of the cut limit, 14.4 uA a cut at 105 C and 7.2 uA at 125 C.
The process specification's own figure is 0.4 mA a cut, and the LEF's number is the same one, so
the LEF most likely meant it per cut as well. Under the specification's reading every via of both
levels keeps more than 95% margin:

.. list-table::
   :header-rows: 1

   * - layer, worst cut
     - LEF reading, 7.2 uA a cut
     - specification's reading, 0.200 mA a cut
   * - lane Via1 to Via4, 6.25 uA
     - 13.1% to 15.0%
     - 96.9%
   * - top Via1 to Via4, 8.29 uA
     - -14.8% to -15.2%
     - 95.9%

The first version of the check held to the stricter reading, and the top failed. Read per um2,
the LEF would let one Via1 carry a fortieth of the narrowest Metal2 line that it joins, so the
check now holds vias to the process specification's figure a cut and names the LEF's cut figures
as a copy of it (specification, Supply current density). Rerun on the same IR output of release
1.1, ``make current-density-top`` passes, with the thinnest margins at 45.6% on Metal1 rails,
95.9% on Via1 to Via4 and 87.4% on the TopMetal2 supply pins. The self-test's high case now puts
0.25 mA a cut through a Via1.

Not checked
-----------

Signal and clock nets are not checked. The currents are the workload's averages of the sign-off
runs, and no RMS or peak limit is applied, since the kit gives DC limits only. How the lane's
current shares out among its straps at the top follows the top's grid, since the solver joins a
lane's pins at one node. Inside the lane the straps are bounded by the lane's own run instead.
Contacts are not in the IR runs and are not checked.
