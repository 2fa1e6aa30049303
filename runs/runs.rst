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
   * - ECO stage 1 (both levels, nothing to repair)
     - 08db96b
     - change stage after routing, GDS at both levels, sign-off slack, electrical, routing and
       equivalence
     - +0.838 (lane), +1.822 (top)
     - 0
     - +0.111 (lane), +0.099 (top)
     - n/a
     - 0 routing
     - 810,099 (top)
     - eco_1.rst
   * - ECO trial (copy of the routed top with two hold chains out and one buffer undersized)
     - 08db96b
     - change stage, fill, sign-off slack, electrical, routing and equivalence
     - +1.822
     - 0
     - +0.099
     - n/a
     - 0 routing
     - 810,075
     - eco_1.rst
   * - floorplan review 1 (lanes in one column, measured)
     - d7e0b10
     - GDS at both levels, sign-off slack, clocks, electrical, power and IR, flat timing
     - +1.822
     - 0
     - +0.099 (fast)
     - 0
     - 0 (router)
     - 810,099
     - floorplan_review_1.rst
   * - scan ends 1 (every chain ends on a flip-flop with a reset)
     - 2b1140e
     - GDS at both levels, sign-off crossings, structure and slack
     - +1.829 (top), +0.852 (lane)
     - 0
     - +0.074 (top), +0.097 (lane)
     - 0
     - 0
     - 812,436 (top)
     - scan_ends_1.rst
   * - clock balance 1 (lane branch balanced on extracted wires)
     - 24b027e
     - GDS, flat timing, sign-off slack, clocks and electrical
     - +1.822
     - 0
     - +0.099, flat +0.042 (fast)
     - 0
     - 0
     - 810,113
     - clock_balance_1.rst
   * - top ports 1 (pins after placement, port registers at their pins, scan enable tree)
     - 74ac1c5
     - GDS, sign-off slack, clocks, electrical, routing and placement, flat timing
     - +1.698
     - 0
     - +0.100 (fast)
     - 153 gcell edges over the adjusted capacity, none short
     - 0 (router)
     - 819,534
     - top_ports_1.rst
   * - top merge 1 (scan ends, clock balance and ports together, leaf span 100 um)
     - 3b9912b
     - GDS, sign-off slack, clocks, electrical and routing, flat timing
     - +1.859
     - 0
     - +0.094 (fast), flat +0.052
     - 0
     - 0 (router)
     - 813,624
     - top_merge_1.rst
   * - extraction 1 (kit's via resistances, lane views on their own extraction corners, lane
       balance on the lane's mean register arrival)
     - 5887830
     - GDS and hand-off views at both levels, flat timing, sign-off slack, clocks and electrical
     - +1.799 (top), +0.852 (lane), flat +0.616
     - 0
     - +0.112 (top), +0.097 (lane), flat +0.042 (fast)
     - 72 at global route
     - 0
     - 803,124 (top)
     - extraction_1.rst
   * - make signoff 2 (clean checkout of the release commit)
     - ef0adb3
     - GDS and hand-off views of both levels, whole sign-off of each, all own checks
     - +0.852 (lane), +1.843 (top), flat +0.616
     - 0
     - +0.097 (lane), +0.091 (top), flat +0.063
     - 0
     - 0
     - 452,029 (lane), 819,777 (top)
     - make_signoff_2.rst
   * - release 1 (``--release`` at both levels)
     - ef0adb3
     - whole sign-off with the release bars, on the build of make signoff 2
     - +0.852 (lane), +1.843 (top)
     - 0
     - +0.097 (lane), +0.091 (top)
     - 0
     - 0
     - 452,029 (lane), 819,777 (top)
     - release_1.rst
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
   * - top contract 1
     - 092af28
     - RTL, proofs of the stacker's contract and the lanes' port rules on the top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_contract_1.rst
   * - lane contract 1
     - eb75e73
     - RTL, proofs of the FFT's frames and the lane's output timing from its port rules
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane_contract_1.rst
   * - mutants 2 (mutant 17 in parts, the lane model's timing)
     - 956ebb2
     - RTL, FFT control proofs, window simulation, contract proofs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants_2.rst
   * - area figures 1 (release 1.0 layouts, strips and channels, lane outline)
     - 054058b, on the layouts of ef0adb3
     - routed databases read
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 452,029 (lane), 819,777 (top)
     - area_figures_1.rst
   * - lane route 2 (flat lane, 159 rows)
     - 91f0d34
     - GDS and views, whole sign-off of the lane
     - +0.145
     - 0
     - +0.107
     - 0
     - 0
     - 452,217
     - lane_route_2.rst
   * - top packing 2 (three candidates at global route)
     - b3c4ca3
     - clock tree and global route of each candidate
     - +2.376 to +3.231 before repair
     - 0
     - not timed
     - 7,596 to 10,337 (first passes)
     - not routed
     - n/a
     - top_packing_2.rst
   * - top route 3 (release 1.1 packing)
     - e3d49c8
     - GDS and hand-off views, whole sign-off of the top, all own checks
     - +1.290 (top), flat +0.541
     - 0
     - +0.099 (top), flat +0.036
     - 0
     - 0
     - 807,109
     - top_route_3.rst
   * - make signoff 3 (clean checkout of release 1.1)
     - b6e9ed4
     - GDS and hand-off views of both levels, whole sign-off of each, all own checks
     - +0.145 (lane), +1.290 (top), flat +0.541
     - 0
     - +0.107 (lane), +0.099 (top), flat +0.036
     - 0
     - 0
     - 452,217 (lane), 807,109 (top)
     - make_signoff_3.rst
   * - release 2 (``--release`` at both levels)
     - b6e9ed4
     - whole sign-off with the release bars, on the build of make signoff 3
     - +0.145 (lane), +1.290 (top)
     - 0
     - +0.107 (lane), +0.099 (top)
     - 0
     - 0
     - 452,217 (lane), 807,109 (top)
     - release_2.rst
   * - fill 1 (fill of the release 1.1 layouts, DRC with density and LVS)
     - 8fc3797
     - filled GDS of both levels; flow timing with the fill extracted as grounded metal
     - -0.094 (lane), +0.346 (top), flow's extraction with fill
     - -0.670 (lane), 0 (top)
     - +0.049 (lane), +0.016 (top), fast corner
     - 0
     - 0 main rules; lane TM2.c density only
     - 452,217 (lane), 807,109 (top)
     - fill_1.rst
   * - current density 1 (supply nets of both levels, on release 1.1's IR runs)
     - 77b080f
     - own check over the sign-off's IR currents
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - current_density_1.rst
   * - mutants 3 (the lane's survivors)
     - b262375
     - RTL, lane mutants check, bench, coverage, buffer and FFT proofs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants_3.rst
   * - mutants 4 (the top's second draw)
     - d8b0c63
     - RTL, mutants check ``--seed 2``, bench and coverage, proofs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants_4.rst
   * - mutants 5 (the stacker's queue rules)
     - 72a5408
     - proofs on the top's RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants_5.rst
   * - mutants 6 (the lane's second draw, the top's control survivors 103 and 109)
     - 98b6e38 (draws), 4d0a607 (kills and proofs)
     - RTL, mutants check ``--seed 2`` at both levels, lane unit tests on mutants, proofs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants_6.rst
   * - extra rules 1 (the kit's extra DRC rules)
     - 871f3f8
     - DRC with the extra rules, release 1.1 layouts and trial fill
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 at both levels with crowded fill boxes dropped
     - n/a
     - extra_rules_1.rst
   * - base layers 1 (spares and control trees, recording sign-off of both levels)
     - 783e6cf
     - GDS and views, filled, whole sign-off of each level with ``--record``
     - +1.041 (lane), +0.967 (top)
     - 0
     - +0.110 (lane), +0.105 (top)
     - 0
     - 0, but two density windows at the top, since filled
     - 454,330 (lane), 823,511 (top)
     - base_layers_1.rst
   * - make signoff 4 (clean checkout of release 1.2)
     - 783e6cf
     - filled GDS and hand-off views of both levels, whole sign-off of each, all own checks
     - +1.041 (lane), +0.967 (top), flat +0.548
     - 0
     - +0.110 (lane), +0.105 (top), flat +0.050
     - 0
     - 0, density rules pass at both levels
     - 454,330 (lane), 823,511 (top)
     - make_signoff_4.rst
   * - release 3 (``--release`` at both levels)
     - 783e6cf
     - whole sign-off with the release bars, on the build of make signoff 4
     - +1.041 (lane), +0.967 (top)
     - 0
     - +0.110 (lane), +0.105 (top)
     - 0
     - 0
     - 454,330 (lane), 823,511 (top)
     - release_3.rst
   * - beam reserved bits 1 (release 1.3 testbench, faults and mutants of the change)
     - 776c7b4
     - RTL of the patched copy, bench, coverage and mutants checks, faults of the new check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - beam_reserved_1.rst
   * - fill 2 (fill kept clear of the nets of paths under 1.0 ns setup or 0.1 ns hold slack)
     - 201fb7d
     - filled GDS of both levels on the release 1.2 layouts; flow timing with the fill extracted as
       grounded metal, functional and shift modes
     - +0.533 (lane), +0.650 (top), flow's extraction with fill
     - 0
     - +0.070 (lane), +0.064 (top), flow's extraction with fill
     - n/a
     - 0: density deck clean at both levels, lane DRC of sign-off passes
     - 454,330 (lane), 823,511 (top)
     - fill_2.rst
   * - change 1 (reserved-bit rule in 29 spare cells, metal alone; release 1.2 fill)
     - f4e777f
     - change stage on release 1.2's final top, GDS, whole sign-off of the release 1.3 configuration
     - +0.873 (sign-off), +0.552 (change stage's extraction)
     - 0
     - +0.105
     - n/a
     - 0
     - 823,511 (top), no cell added, removed, moved or resized
     - change_1.rst
   * - make signoff 5 (release 1.3, clean checkout)
     - a421095
     - both levels to GDS with the release 1.3 change, sign-off of the lane and of the release 1.3
       top, own checks, base-layer XOR
     - +1.041 (lane), +0.873 (top), +0.548 (flat)
     - 0
     - +0.110 (lane), +0.105 (top), +0.045 (flat)
     - n/a
     - 0
     - 454,330 (lane), 823,511 (top)
     - make_signoff_5.rst
   * - release 4 (``--release`` at both levels)
     - a421095
     - whole sign-off with the release bars, on the build of make signoff 5
     - +1.041 (lane), +0.873 (top)
     - 0
     - +0.110 (lane), +0.105 (top)
     - n/a
     - 0
     - 454,330 (lane), 823,511 (top)
     - release_4.rst
   * - grade 125 MHz, release 1.3 timed at 8.0 ns
     - 26c9a5b
     - release 1.3's routed layout timed at 8.0 ns, no change
     - -0.911 (lane), -0.901 (top), -0.911 (flat)
     - -23.653 (lane), -8.225 (top)
     - +0.257 (top, slow)
     - n/a
     - n/a
     - 454,330 (lane), 823,511 (top)
     - speed_125_baseline.rst
   * - grade 125 MHz, pass 0 (release 1.3 RTL synthesized at 8.0 ns)
     - bafe88a
     - both levels to GDS, flow's figures
     - -0.471 (lane, flow mode), -0.242 (top)
     - -1.570 (lane), -0.510 (top)
     - +0.080 (lane), +0.057 (top)
     - 0
     - 0
     - not read
     - speed_125_place_1.rst
   * - grade 125 MHz, placement of the top (twelve layouts)
     - bafe88a to 7b73ab6
     - placement, most routed
     - -8.015 to -0.253 placed, -0.416 to +0.229 routed
     - see the record
     - see the record
     - one global-route failure (3,294 nets for 1,250 tracks)
     - 0 where routed
     - not read
     - speed_125_place_1.rst
   * - grade 125 MHz, first full pass
     - 417c867, fill of 7e2465e
     - both levels to GDS, sign-off of both levels, own checks
     - +0.474 (lane), +0.644 (top), +0.036 (flat)
     - 0
     - +0.101 (lane), +0.105 (top), +0.043 (flat)
     - 0
     - 0; one density window at the top before the refill
     - 455,452 (lane), 855,649 (top)
     - speed_125_pass_1.rst
   * - grade 125 MHz, the kit's extra DRC rules
     - 749d684
     - drc with the extra rules at both levels, on the first pass's layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (lane and top)
     - 455,452 (lane), 855,649 (top)
     - extra_rules_2.rst
   * - grade 125 MHz, the top's outline at global route (eleven layouts)
     - eaaff36 to d3233c2
     - global route, four layouts routed; the chosen one from its commit, with sign-off's slack and electrical
     - -1.415 to +0.558 after the route stage's repair at global route; chosen +0.216 there, +0.180 routed,
       +0.275 by sign-off
     - 0 (chosen, routed)
     - +0.070 (chosen, routed), +0.089 by sign-off
     - 158 to 71,551 tracks; chosen 312, every edge with free tracks
     - 0 where routed
     - 859,033 (chosen)
     - top_outline_1.rst
   * - mutants 7 (second draws on the 125 MHz grade's RTL, the drain rule of mutant 22)
     - fc0ae56 (draws, make mutant-proofs), 95a26cc (drain rule proof)
     - RTL, mutants check ``--seed 2`` at both levels, make mutant-proofs from a clean clone, proofs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants_7.rst
   * - grade 125 MHz, sign-off with the approved library on the first pass's layouts
     - a904d4f
     - sign-off of both levels, every check
     - lane +0.143, top +0.567 (sign-off)
     - 0
     - lane +0.064, top +0.058 (sign-off)
     - n/a
     - 0
     - 455,452 (lane), 855,649 (top)
     - approved_library_1.rst
   * - grade 125 MHz, closure
     - 47a9781
     - GDS with fill at both levels, sign-off of each, own checks, timing classes
     - lane +0.340, top +0.295 (sign-off); flat +0.207, filled +0.157 (flow)
     - 0
     - lane +0.064, top +0.054 (sign-off); flat +0.039 (flow)
     - 1,137 tracks at global route (top), none left after detailed routing
     - 0
     - 455,752 (lane), 860,365 (top)
     - speed_125_closure_1.rst
   * - make signoff 6 (Release 2.0, clean checkout)
     - c755128
     - GDS with fill at both levels, sign-off of each, own checks, timing classes
     - lane +0.340, top +0.295 (sign-off)
     - 0
     - lane +0.064, top +0.054 (sign-off)
     - 1,137 tracks at global route (top), none left after detailed routing
     - 0
     - 455,752 (lane), 860,365 (top)
     - make_signoff_6.rst
   * - release 5 (Release 2.0's release bars)
     - c755128
     - sign-off with ``--release`` at both levels on make signoff 6's build
     - lane +0.340, top +0.295
     - 0
     - lane +0.064, top +0.054
     - n/a
     - 0
     - 455,752 (lane), 860,365 (top)
     - release_5.rst
   * - grade 125 MHz, announcement mend
     - 1129565 (layout), 93ba229 and 7a0088a (sign-off)
     - GDS with fill at both levels, sign-off of each, own checks, timing classes
     - lane +0.340, top +0.511 (sign-off); flat +0.208, filled +0.157 (flow)
     - 0
     - lane +0.064, top +0.062 (sign-off); flat +0.064 (flow)
     - 1,015 tracks at global route (top), none left after detailed routing
     - 0
     - 455,752 (lane), 863,992 (top)
     - announce_reset_1.rst
   * - grade 125 MHz, FIFO credit mend
     - 0ec862f (clean ``make signoff``)
     - GDS with fill at both levels, sign-off of each, own checks
     - lane +0.340, top +0.278 (sign-off; registers +0.354); flow +0.312
     - 0
     - lane +0.064, top +0.073 (sign-off); flow +0.074
     - 1,134 tracks at global route (top), none left after detailed routing
     - 0
     - 455,752 (lane), 862,693 (top)
     - fifo_credits_1.rst
   * - grade 125 MHz, lane clock balanced by flat timing
     - 736b1f1 (layout), 0600b2c (sign-off record)
     - top from its tree stage to GDS, top sign-off, own checks, timing classes
     - lane +0.340, top +0.278 (sign-off; registers +0.354); flow +0.312
     - 0
     - lane +0.064, top +0.073 (sign-off); flow +0.076
     - 1,134 tracks at global route (top), none left after detailed routing
     - 0
     - 455,752 (lane), 862,693 (top)
     - lane_clock_1.rst
   * - grade 125 MHz, lanes' TopMetal2 fill clear of the top's straps
     - 5e6f81b
     - lane fill and top GDS again (top DEF unchanged), lane sign-off, DRC windows
     - lane +0.340, top unchanged (DEF byte-identical)
     - 0
     - lane +0.064, top unchanged
     - unchanged
     - 0 in the 8 windows of ``drc-cut-top`` (aa80eee: TM2Fil.c in all 8)
     - 455,752 (lane), 862,693 (top)
     - tm2_fill_1.rst
   * - grade 125 MHz, clean ``make signoff`` with the lanes' fill moved
     - de31b95
     - both levels from a clean checkout to GDS, sign-off of each, own checks, extra rules of the top
     - lane +0.340, top +0.278 (sign-off; flat +0.207)
     - 0
     - lane +0.064, top +0.073 (sign-off; flat +0.076)
     - unchanged (top DEF byte-identical to aa80eee's)
     - 0 (sign-off of each level, 8 windows of ``drc-cut-top``, ``drc-extra-top``)
     - 455,752 (lane), 862,693 (top)
     - tm2_fill_1.rst
   * - releases 1.2, 1.3 and 2.0 rebuilt, lanes' fill against the top's straps
     - 783e6cf, a421095, c755128
     - filled top GDS of each, DRC windows on 1.3 and 2.0
     - not timed
     - not timed
     - not timed
     - not read
     - 1.2 and 1.3: no TopMetal2 fill under 3.0 um from TopMetal2, 1.3 0 in the 8 windows; 2.0:
       TM2Fil.c in all 8
     - not read
     - tm2_fill_1.rst
