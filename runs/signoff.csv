name,figure,value
trammel_gfs,bench_cycles,23122
trammel_gfs,bench_lane_rate,1
trammel_gfs,cell_area_um2,1.27713e+06
trammel_gfs,core_area_um2,5.35883e+06
trammel_gfs,die_area_um2,5.49066e+06
trammel_gfs,excepted_endpoints,15884
trammel_gfs,exceptions,8
trammel_gfs,hold_slack_ns,0.097433
trammel_gfs,max_delays_ns,24
trammel_gfs,period_ns,8.51
trammel_gfs,power_mw,80.5237
trammel_gfs,setup_slack_ns,0.190322
trammel_gfs,synth_cells,58893
trammel_gfs,timed_endpoints,48738
trammel_gfs,wire_length_um,6.99447e+06
trammel_gfs_b,bench_cycles,23103
trammel_gfs_b,bench_lane_rate,1
trammel_gfs_b,cell_area_um2,1.27713e+06
trammel_gfs_b,core_area_um2,5.35883e+06
trammel_gfs_b,die_area_um2,5.49066e+06
trammel_gfs_b,excepted_endpoints,15884
trammel_gfs_b,exceptions,8
trammel_gfs_b,hold_slack_ns,0.097434
trammel_gfs_b,max_delays_ns,24
trammel_gfs_b,period_ns,8.51
trammel_gfs_b,power_mw,80.5417
trammel_gfs_b,setup_slack_ns,0.140255
trammel_gfs_b,synth_cells,59064
trammel_gfs_b,timed_endpoints,48744
trammel_gfs_b,wire_length_um,7.00276e+06
