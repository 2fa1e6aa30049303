name,figure,value
rcmc,bench_cycles_per_beam,63.63
rcmc,bench_reversed_cycles_per_beam,71.24
rcmc,cell_area_um2,823511
rcmc,core_area_um2,9.60941e+06
rcmc,die_area_um2,9.88233e+06
rcmc,excepted_endpoints,5774
rcmc,exceptions,10
rcmc,hold_slack_ns,0.104618
rcmc,max_delays_ns,9.6
rcmc,period_ns,9.6
rcmc,power_mw,165.23
rcmc,setup_slack_ns,0.966729
rcmc,synth_cells,34693
rcmc,timed_endpoints,36376
rcmc,wire_length_um,3.70692e+06
rcmc_125,bench_cycles_per_beam,63.63
rcmc_125,bench_reversed_cycles_per_beam,71.25
rcmc_125,cell_area_um2,862693
rcmc_125,core_area_um2,1.02941e+07
rcmc_125,die_area_um2,1.05754e+07
rcmc_125,excepted_endpoints,5788
rcmc_125,exceptions,10
rcmc_125,hold_slack_ns,0.073209
rcmc_125,max_delays_ns,14
rcmc_125,period_ns,8
rcmc_125,power_mw,201.188
rcmc_125,setup_slack_ns,0.277609
rcmc_125,synth_cells,35345
rcmc_125,timed_endpoints,37116
rcmc_125,wire_length_um,3.76464e+06
rcmc_change,bench_cycles_per_beam,63.63
rcmc_change,bench_reversed_cycles_per_beam,71.24
rcmc_change,cell_area_um2,823511
rcmc_change,core_area_um2,9.60941e+06
rcmc_change,die_area_um2,9.88233e+06
rcmc_change,excepted_endpoints,5774
rcmc_change,exceptions,10
rcmc_change,hold_slack_ns,0.104643
rcmc_change,max_delays_ns,9.6
rcmc_change,period_ns,9.6
rcmc_change,power_mw,165.24
rcmc_change,setup_slack_ns,0.872748
rcmc_change,synth_cells,34658
rcmc_change,timed_endpoints,36376
rcmc_change,wire_length_um,3.71117e+06
rcmc_lane,bench_cycles_per_beam,63.63
rcmc_lane,bench_reversed_cycles_per_beam,71.24
rcmc_lane,cell_area_um2,454335
rcmc_lane,core_area_um2,1.05039e+06
rcmc_lane,die_area_um2,1.15573e+06
rcmc_lane,excepted_endpoints,0
rcmc_lane,exceptions,4
rcmc_lane,hold_slack_ns,0.109695
rcmc_lane,period_ns,9.6
rcmc_lane,power_mw,29.0602
rcmc_lane,setup_slack_ns,1.04111
rcmc_lane,synth_cells,20368
rcmc_lane,timed_endpoints,17514
rcmc_lane,wire_length_um,767597
rcmc_lane_125,bench_cycles_per_beam,63.63
rcmc_lane_125,bench_reversed_cycles_per_beam,71.25
rcmc_lane_125,cell_area_um2,455752
rcmc_lane_125,core_area_um2,1.05039e+06
rcmc_lane_125,die_area_um2,1.15573e+06
rcmc_lane_125,excepted_endpoints,0
rcmc_lane_125,exceptions,4
rcmc_lane_125,hold_slack_ns,0.064088
rcmc_lane_125,period_ns,8
rcmc_lane_125,power_mw,35.0196
rcmc_lane_125,setup_slack_ns,0.340257
rcmc_lane_125,synth_cells,20446
rcmc_lane_125,timed_endpoints,17514
rcmc_lane_125,wire_length_um,788372
