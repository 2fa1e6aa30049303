Runs
====

One row for each run of the flow that was looked at. Timing is at the slow corner, with ideal
clocks before the clock tree. Records of the runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - lane synthesis 1
     - 09bef2a
     - synthesis
     - +0.10 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 358,884
     - lane_synthesis_1.rst
   * - lane placement 1
     - 09bef2a
     - detailed placement
     - +1.106
     - 0
     - -0.644
     - 0.098
     - not routed
     - 437,341
     - lane_placement_1.rst
   * - top packing study
     - efbc1fe
     - floorplan figures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 781,000 (estimate)
     - top_packing.rst
   * - top placement 1 (stand-in scheduler)
     - c92254d
     - detailed placement
     - +1.537
     - 0
     - +0.199
     - 0.099
     - not routed
     - 798,269
     - top_placement_1.rst
   * - top placement 2 (whole top RTL of the working copy)
     - dd32d28
     - detailed placement
     - +0.872
     - 0
     - +0.199
     - 0.100
     - not routed
     - 827,909
     - top_placement_2.rst
   * - top synthesis 1
     - 2a0ff13
     - synthesis
     - +0.12 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 603,172
     - top_synthesis_1.rst
   * - lane clock tree 1
     - d5ae63f
     - clock tree and repair
     - +1.077
     - 0
     - +0.100 (fast)
     - n/a
     - n/a
     - 452,962
     - lane_route_1.rst
   * - lane routing 1
     - d5ae63f
     - detailed routing, fill, extraction
     - +1.087
     - 0
     - +0.095 (fast)
     - 0
     - 0
     - 453,518
     - lane_route_1.rst
   * - lane sign-off 1 and 2
     - d5ae63f
     - GDS, views, whole sign-off
     - +1.214
     - 0
     - +0.108 (fast)
     - 0
     - 0
     - 453,518
     - lane_route_1.rst, lane_signoff_1.txt
   * - flat timing 1 (placed top, routed lanes)
     - fc9040d
     - detailed placement of the top, estimated wires
     - +0.934
     - 0
     - +0.051 (fast)
     - n/a
     - not routed
     - n/a
     - flat_timing_1.rst
   * - top route 1 (lanes two by two)
     - 90844c6
     - global routing, stopped by congestion
     - +1.834 (tree)
     - 0
     - +0.100 (fast)
     - 26,069 (GRT-0116)
     - not routed
     - n/a
     - top_route_1.rst
   * - top sign-off 1 (lanes in one column)
     - aa0cb62
     - GDS, whole sign-off
     - +1.669
     - 0
     - +0.112 (fast)
     - 1 gcell edge
     - 0 routing, 1 TM2.bR
     - 849,734
     - top_signoff_1.rst
   * - lane sign-off 2 (one-column outline)
     - 6e6eca9
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.838
     - 0
     - +0.111
     - 0
     - 0
     - 452,764
     - lane_signoff_2.txt
   * - top sign-off 2 (no rows in the lane channels)
     - c8bf09f
     - GDS, whole sign-off, SIGNOFF PASS
     - +1.822
     - 0
     - +0.099
     - 0
     - 0
     - 810,099
     - top_signoff_2.txt
   * - flat timing 2 (routed top and lanes)
     - c8bf09f
     - GDS
     - +0.704
     - 0
     - +0.021 (fast)
     - n/a
     - n/a
     - n/a
     - own check, make flat-timing
   * - make signoff 1 (clean clone)
     - 61f4780
     - GDS at both levels, SIGNOFF PASS at both, own checks 9 of 10
     - +1.822 (top)
     - 0
     - +0.099 (top)
     - 0
     - 0
     - 810,099 (top)
     - make_signoff_1.rst
   * - mutants 1 (default draw and ``--seed 2``)
     - 3ee532d
     - RTL, mutants check and proofs of its survivors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants_1.rst
