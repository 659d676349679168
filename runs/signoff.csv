name,figure,value
cpe_slice,bench_lanes,4
cpe_slice,bench_snapshot_cycles,32
cpe_slice,bench_two_user_cycles,48
cpe_slice,cell_area_um2,22121.2
cpe_slice,core_area_um2,38808.1
cpe_slice,die_area_um2,39681.3
cpe_slice,excepted_endpoints,0
cpe_slice,exceptions,2
cpe_slice,hold_slack_ns,0.005991
cpe_slice,period_ns,0.74
cpe_slice,power_mw,122.185
cpe_slice,setup_slack_ns,0.019832
cpe_slice,synth_cells,120004
cpe_slice,timed_endpoints,102852
cpe_slice,wire_length_um,1.13727e+06
cpe_slice_eco,bench_lanes,4
cpe_slice_eco,bench_snapshot_cycles,32
cpe_slice_eco,bench_two_user_cycles,48
cpe_slice_eco,cell_area_um2,22127.5
cpe_slice_eco,core_area_um2,38808.1
cpe_slice_eco,die_area_um2,39681.3
cpe_slice_eco,excepted_endpoints,0
cpe_slice_eco,exceptions,2
cpe_slice_eco,hold_slack_ns,0.005438
cpe_slice_eco,period_ns,0.709
cpe_slice_eco,power_mw,126.445
cpe_slice_eco,setup_slack_ns,0.008454
cpe_slice_eco,synth_cells,120004
cpe_slice_eco,timed_endpoints,102852
cpe_slice_eco,wire_length_um,1.13746e+06
cpe_top,bench_lanes,4
cpe_top,bench_snapshot_cycles,32
cpe_top,bench_two_user_cycles,48
cpe_top,cell_area_um2,16615.9
cpe_top,core_area_um2,246661
cpe_top,die_area_um2,248832
cpe_top,excepted_endpoints,964
cpe_top,exceptions,20
cpe_top,hold_slack_ns,0.007947
cpe_top,max_delays_ns,0.74
cpe_top,period_ns,0.74
cpe_top,power_mw,591.431
cpe_top,setup_slack_ns,0.020064
cpe_top,snapshot_lane_cycles,128
cpe_top,synth_cells,76152
cpe_top,timed_endpoints,94490
cpe_top,wire_length_um,1.00339e+06
cpe_top_eco,bench_lanes,4
cpe_top_eco,bench_snapshot_cycles,32
cpe_top_eco,bench_two_user_cycles,48
cpe_top_eco,cell_area_um2,16240
cpe_top_eco,core_area_um2,246661
cpe_top_eco,die_area_um2,248832
cpe_top_eco,excepted_endpoints,964
cpe_top_eco,exceptions,20
cpe_top_eco,hold_slack_ns,0.005059
cpe_top_eco,max_delays_ns,0.709
cpe_top_eco,period_ns,0.709
cpe_top_eco,power_mw,611.882
cpe_top_eco,setup_slack_ns,0.000283
cpe_top_eco,snapshot_lane_cycles,128
cpe_top_eco,synth_cells,78141
cpe_top_eco,timed_endpoints,92070
cpe_top_eco,wire_length_um,961385
