name,figure,value
rcmc_lane,cell_area_um2,453518
rcmc_lane,core_area_um2,1.10859e+06
rcmc_lane,die_area_um2,1.20156e+06
rcmc_lane,excepted_endpoints,0
rcmc_lane,exceptions,4
rcmc_lane,hold_slack_ns,0.108444
rcmc_lane,period_ns,9.6
rcmc_lane,setup_slack_ns,1.21419
rcmc_lane,synth_cells,20368
rcmc_lane,timed_endpoints,17514
rcmc_lane,wire_length_um,776567
