Whole sign-off of release 1.3 from a clean checkout
===================================================

``make signoff`` ran in a fresh clone of a421095 under /work, with an empty build folder, at 8
threads, with an empty home folder and only the tool paths in the environment. It rebuilt release
1.2's layout of both levels, ran the release 1.3 change stage on the top, drew both GDS files with
the redrawn fill, ran the sign-off command on the lane (``signoff/rcmc_lane.toml``) and on the
release 1.3 top (``signoff/rcmc_change.toml``) in turn, and then the project's own checks. It took
94 minutes (5,658 s), of which the top's sign-off took 50 and the fill of the top about 11.

::

   PASS handoff (911 s)
   PASS signoff_lane (569 s)      SIGNOFF PASS rcmc_lane: 30 passed
   PASS signoff_top (2985 s)      SIGNOFF OPEN rcmc_change (not signed off): 31 passed; open: goals
   PASS audit, abstracts, floorplan_lane, floorplan_top, hold_area, scan_shift, xprop_netlists,
        layout_checks, scan_enable, current_density, spare_maps, fill_timing
   PASS base_layers (848 s)
   16 passed, 0 failed

The clone sat beside the folder with the locked limits this time, so both runs compared the limits
with the lock (lock: PASS). Both compared their figures with runs/signoff.csv (record: PASS). The
top's one open item is its outline goal, which stands in ``signoff/pending``.

The clone rebuilt release 1.2's final DEFs byte for byte: the top's ``build/top/final.def`` and the
lane's ``final.def`` equal those of the release 1.2 working build of make signoff 4's commit. Its
release 1.3 GDS files have the same checksums as those of the working build on which the lane's
extra rules and the top's recording sign-off ran: ``5c6e0a4d...`` for the lane and
``a670bd41...`` for the top.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rcmc_lane``
     - ``rcmc`` (release 1.3)
   * - setup slack, slow (ns)
     - +1.041
     - +0.873
   * - hold slack, fast (ns)
     - +0.110
     - +0.105
   * - scan shift setup, slow (ns)
     - +27.552
     - +4.475
   * - frozen figures
     - n/a
     - cells added, removed, resized and moved 0; nets routed again 82
   * - die area (um2)
     - 1,155,727 (goal 1,157,000)
     - 9,882,333 (goal 8,870,000, open)
   * - cell area (um2), spares included
     - 454,330
     - 823,511
   * - wire length (um)
     - 767,600
     - 3,711,200
   * - static IR drop
     - 0.055%
     - 0.144%
   * - power (mW)
     - 29.06
     - 165.24
   * - DRC with density, LVS, antennas
     - pass
     - pass
   * - lines, branches, mutants
     - 100%, 100%, 27 of 30 (control 18 of 20)
     - 99.6%, 99.3%, 26 of 30 (control 20 of 20)

The own checks gave:

::

   cell audit: PASS on every netlist, DEF and GDS of both levels and the hand-off views
   lane floorplan check: PASS (utilization 0.511 placed, 4 chains)
   top floorplan check: PASS (utilization 32.9% of 2.507 mm2: unmet, listed as top_utilization)
   hold area rcmc_lane: PASS, 0.38% of cell area; hold area rcmc: PASS, 2.24% of cell area
   scan rcmc: PASS, 17 chains of up to 1502 flip-flops shifted, 3517 bits compared
   xprop rcmc_netlist: PASS, 5 outputs known in 1601 samples over 1000 cycles after reset
   flat timing: setup +0.548 ns at slow, hold +0.045 ns at fast; lanes +0.000 to +0.009 ns at slow,
     -0.027 to -0.020 ns at fast against the top's registers
   tm2 spacing: PASS; ir drop sum: PASS, 0.199% within the 2.5% of a rail
   scan enable: PASS, longest 7.231 ns
   current density: PASS at both levels; thinnest margin 34.4% on a top Metal1 rail, 80.7% in the lane
   spares: 29 taken by the change in clusters 11, 18, 29 and 36, 595 left at the top, 208 in the lane
   fill timing, grounded fill, both modes: lane slow setup +0.533 ns, fast hold +0.070 ns; top slow
     setup +0.493 ns, fast hold +0.066 ns; every figure at or above zero
   base layers, against release 1.2's GDS drawn again from its final DEFs:
     rcmc_lane: PASS, 12 layers identical; metal fill of Metal1 to TopMetal1 changed, every drawn
       metal and via the same (54.5 s)
     rcmc: PASS, 12 layers identical; drawn Metal2 to TopMetal1 and Via1 to TopVia1 changed, and
       the fill of Metal1 to TopMetal2; Metal1's and TopMetal2's drawn shapes and TopVia2 the same
       (549.7 s)

The lane's mutant draw reached 27 of 30 and 18 of 20 in control logic, where make signoff 4 had 19
of 20. Control mutant 93 (``u_fft.g_stage[3].u_quarter.out_position`` never reset) stood as a
survivor here, while in make signoff 4 the sign-off command's own proof had replaced it as equal.
That proof has a time limit of about a minute, and this run shared the machine with a CI run; the
draw still passes its bars. Mutant 93 is now proved equal by a proof of our own, with a control
(runs/mutants_6.rst, Default draw, mutant 93). The kit's extra DRC rules are left out of these runs, as at a release
of over 10,000 cells.
