name,figure,value
trammel_gfs,bench_cycles,23102
trammel_gfs,bench_lane_rate,1
trammel_gfs,cell_area_um2,1.20285e+06
trammel_gfs,core_area_um2,5.35883e+06
trammel_gfs,die_area_um2,5.49066e+06
trammel_gfs,excepted_endpoints,14316
trammel_gfs,exceptions,8
trammel_gfs,hold_slack_ns,0.04177
trammel_gfs,max_delays_ns,24
trammel_gfs,period_ns,8.51
trammel_gfs,power_mw,77.9341
trammel_gfs,setup_slack_ns,0.160837
trammel_gfs,synth_cells,56472
trammel_gfs,timed_endpoints,44047
trammel_gfs,wire_length_um,7.19257e+06
trammel_gfs_b,bench_cycles,23083
trammel_gfs_b,bench_lane_rate,1
trammel_gfs_b,cell_area_um2,1.20284e+06
trammel_gfs_b,core_area_um2,5.35883e+06
trammel_gfs_b,die_area_um2,5.49066e+06
trammel_gfs_b,excepted_endpoints,14316
trammel_gfs_b,exceptions,8
trammel_gfs_b,hold_slack_ns,0.041773
trammel_gfs_b,max_delays_ns,24
trammel_gfs_b,period_ns,8.51
trammel_gfs_b,power_mw,77.9545
trammel_gfs_b,setup_slack_ns,-1.8949
trammel_gfs_b,synth_cells,56234
trammel_gfs_b,timed_endpoints,44053
trammel_gfs_b,wire_length_um,7.20175e+06
