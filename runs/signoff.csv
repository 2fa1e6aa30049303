name,figure,value
rcmc,bench_cycles_per_beam,63.63
rcmc,bench_reversed_cycles_per_beam,71.24
rcmc,cell_area_um2,819777
rcmc,core_area_um2,1.01432e+07
rcmc,die_area_um2,1.04215e+07
rcmc,excepted_endpoints,5774
rcmc,exceptions,10
rcmc,hold_slack_ns,0.091046
rcmc,max_delays_ns,9.6
rcmc,period_ns,9.6
rcmc,power_mw,166.123
rcmc,setup_slack_ns,1.84298
rcmc,synth_cells,34693
rcmc,timed_endpoints,36376
rcmc,wire_length_um,3.56242e+06
rcmc_lane,bench_cycles_per_beam,63.63
rcmc_lane,bench_reversed_cycles_per_beam,71.24
rcmc_lane,cell_area_um2,452029
rcmc_lane,core_area_um2,1.05119e+06
rcmc_lane,die_area_um2,1.15313e+06
rcmc_lane,excepted_endpoints,0
rcmc_lane,exceptions,4
rcmc_lane,hold_slack_ns,0.096921
rcmc_lane,period_ns,9.6
rcmc_lane,power_mw,29.0223
rcmc_lane,setup_slack_ns,0.851849
rcmc_lane,synth_cells,20368
rcmc_lane,timed_endpoints,17514
rcmc_lane,wire_length_um,780356
