name,figure,value
kangtega_mpm,bench_dropped_samples,0
kangtega_mpm,bench_lane_msps,40
kangtega_mpm,cell_area_um2,815605
kangtega_mpm,core_area_um2,3.26256e+06
kangtega_mpm,die_area_um2,3.34361e+06
kangtega_mpm,excepted_endpoints,4524
kangtega_mpm,exceptions,12
kangtega_mpm,hold_slack_ns,0.097803
kangtega_mpm,max_delays_ns,6
kangtega_mpm,period_ns,8.51
kangtega_mpm,power_mw,33.43
kangtega_mpm,setup_slack_ns,1.03843
kangtega_mpm,synth_cells,31075
kangtega_mpm,timed_endpoints,38305
kangtega_mpm,wire_length_um,2.33262e+06
kangtega_mpm_140,bench_dropped_samples,0
kangtega_mpm_140,bench_lane_msps,40
kangtega_mpm_140,cell_area_um2,833049
kangtega_mpm_140,core_area_um2,3.26256e+06
kangtega_mpm_140,die_area_um2,3.34361e+06
kangtega_mpm_140,excepted_endpoints,4534
kangtega_mpm_140,exceptions,12
kangtega_mpm_140,hold_slack_ns,0.094451
kangtega_mpm_140,max_delays_ns,6
kangtega_mpm_140,period_ns,7.143
kangtega_mpm_140,power_mw,37.3013
kangtega_mpm_140,setup_slack_ns,0.090456
kangtega_mpm_140,synth_cells,31573
kangtega_mpm_140,timed_endpoints,38335
kangtega_mpm_140,wire_length_um,2.40411e+06
kangtega_mpm_140_split,bench_dropped_samples,0
kangtega_mpm_140_split,bench_lane_msps,40
kangtega_mpm_140_split,cell_area_um2,903858
kangtega_mpm_140_split,core_area_um2,3.70501e+06
kangtega_mpm_140_split,die_area_um2,3.79134e+06
kangtega_mpm_140_split,excepted_endpoints,4866
kangtega_mpm_140_split,exceptions,12
kangtega_mpm_140_split,hold_slack_ns,0.098552
kangtega_mpm_140_split,max_delays_ns,6
kangtega_mpm_140_split,period_ns,7.143
kangtega_mpm_140_split,power_mw,39.6738
kangtega_mpm_140_split,setup_slack_ns,0.229659
kangtega_mpm_140_split,synth_cells,34797
kangtega_mpm_140_split,timed_endpoints,40687
kangtega_mpm_140_split,wire_length_um,3.12549e+06
kangtega_mpm_eco,bench_dropped_samples,0
kangtega_mpm_eco,bench_lane_msps,40
kangtega_mpm_eco,cell_area_um2,818039
kangtega_mpm_eco,core_area_um2,3.26256e+06
kangtega_mpm_eco,die_area_um2,3.34361e+06
kangtega_mpm_eco,excepted_endpoints,4540
kangtega_mpm_eco,exceptions,12
kangtega_mpm_eco,hold_slack_ns,0.097803
kangtega_mpm_eco,max_delays_ns,6
kangtega_mpm_eco,period_ns,8.51
kangtega_mpm_eco,power_mw,33.5151
kangtega_mpm_eco,setup_slack_ns,1.03843
kangtega_mpm_eco,synth_cells,31069
kangtega_mpm_eco,timed_endpoints,38353
kangtega_mpm_eco,wire_length_um,2.34981e+06
kangtega_mpm_metal,bench_dropped_samples,0
kangtega_mpm_metal,bench_lane_msps,40
kangtega_mpm_metal,cell_area_um2,841731
kangtega_mpm_metal,core_area_um2,3.26256e+06
kangtega_mpm_metal,die_area_um2,3.34361e+06
kangtega_mpm_metal,excepted_endpoints,4864
kangtega_mpm_metal,exceptions,12
kangtega_mpm_metal,hold_slack_ns,0.09759
kangtega_mpm_metal,max_delays_ns,6
kangtega_mpm_metal,period_ns,8.51
kangtega_mpm_metal,power_mw,35.2655
kangtega_mpm_metal,setup_slack_ns,0.873896
kangtega_mpm_metal,synth_cells,31125
kangtega_mpm_metal,timed_endpoints,39011
kangtega_mpm_metal,wire_length_um,2.42031e+06
kangtega_mpm_power,bench_dropped_samples,0
kangtega_mpm_power,bench_lane_msps,40
kangtega_mpm_power,cell_area_um2,914332
kangtega_mpm_power,core_area_um2,3.26256e+06
kangtega_mpm_power,die_area_um2,3.34361e+06
kangtega_mpm_power,excepted_endpoints,5236
kangtega_mpm_power,exceptions,12
kangtega_mpm_power,hold_slack_ns,0.099499
kangtega_mpm_power,max_delays_ns,6
kangtega_mpm_power,period_ns,8.51
kangtega_mpm_power,power_mw,29.1068
kangtega_mpm_power,setup_slack_ns,0.575145
kangtega_mpm_power,synth_cells,33196
kangtega_mpm_power,timed_endpoints,42367
kangtega_mpm_power,wire_length_um,2.6218e+06
kangtega_mpm_spare,bench_dropped_samples,0
kangtega_mpm_spare,bench_lane_msps,40
kangtega_mpm_spare,cell_area_um2,841731
kangtega_mpm_spare,core_area_um2,3.26256e+06
kangtega_mpm_spare,die_area_um2,3.34361e+06
kangtega_mpm_spare,excepted_endpoints,4864
kangtega_mpm_spare,exceptions,12
kangtega_mpm_spare,hold_slack_ns,0.099016
kangtega_mpm_spare,max_delays_ns,6
kangtega_mpm_spare,period_ns,8.51
kangtega_mpm_spare,power_mw,35.2357
kangtega_mpm_spare,setup_slack_ns,0.873859
kangtega_mpm_spare,synth_cells,31069
kangtega_mpm_spare,timed_endpoints,39001
kangtega_mpm_spare,wire_length_um,2.40828e+06
