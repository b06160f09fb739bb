run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,minutes
walk_order_sweep,model,,,,,,,
synth_first,synth,,,,,,846973,
place_slew,detail_place,-9.29,,,,,,
place_repair,detail_place,-3.42,-651.5,-0.71,,,,
place_repair,detail_place,-0.83,-2.53,-0.72,,,912922,
spares_reach,detail_place,,,,,,,
check_floorplan_fault,detail_place,,,,,,,
early_sdc,spares,,,,,,,
ci_time,spares,,,,,,,
place_interpolation,detail_place,-0.001,-0.001,-0.71,,,,
gatesim_synth,synth,,,,,,,
congestion_channels,global_route_estimate,-0.83,-2.53,-0.72,21718,,912922,
congestion_channels,global_route_estimate,-0.001,-0.001,-0.71,21604,,921016,
synth_units,synth,,,,,,,
channel_congestion,global_route_estimate,-0.12,-0.54,,24063,,,
channel_congestion,global_route_estimate,-0.42,-1.41,,8443,,,
channel_congestion,global_route_estimate,-0.004,-0.004,,3120,,,
cts_trunk,cts,,,,,,,
post_cts,post_cts,0.02,0.00,0.07,,,,
channel_congestion,global_route,0.02,0.00,0.07,5678,,,
channel_congestion,global_route_estimate,-0.20,-0.36,,1680,,,
post_cts,post_cts,-0.03,-0.09,0.04,,,,
channel_congestion,global_route,-0.03,-0.09,0.04,5528,,,
loader_band,global_route,-0.13,-0.84,0.04,18174,,,
loader_band,global_route,-0.10,-0.10,0.06,15454,,,
route_capacity,global_route,-1.23,-74.83,-0.41,0,,,
first_signoff,signoff,-6.754,-2019,-0.693,0,0,,
clock_htree,cts,,,,,,,
clean_signoff,post_cts,-0.22,-1.03,0.08,,,,
clean_signoff,global_route,-0.68,-5.41,-0.41,0,,,
clean_signoff,signoff,-6.981,-1516,-0.545,0,0,,
wire_estimate,post_cts,-1.73,-103.47,0.08,,,1127862,
wire_estimate,global_route,-4.84,-886.35,-0.81,4,,,
path_shortening,detail_place,-0.26,-0.27,-0.67,,,1042547,
path_shortening,post_cts,0.03,0.00,0.07,,,1180374,
route_detours,global_route,-0.62,-28.56,-1.05,0,,,
route_detours,global_route,-0.90,-69.46,-0.59,0,,,
route_detours,detail_route,,,,,93977,,
route_detours,global_route,-1.64,-723.26,-0.76,0,,,
route_detours,detail_route,,,,,56380,,
anchored_placement,spares,,,,,,,
anchored_placement,detail_place,-0.01,-0.02,-0.67,,,,
anchored_placement,detail_place,0.00,0.00,-0.67,,,1035745,
anchored_placement,post_cts,-0.16,-0.16,0.01,,,1164727,
anchored_placement,global_route,-1.89,-36.69,-0.32,0,,1184774,
anchored_placement,post_cts,-0.16,-0.16,0.06,,,1164498,
anchored_placement,global_route,-3.02,-144.63,-0.31,0,,,
anchored_placement,global_route,-2.20,-79.70,-0.31,0,,1185037,
route_detours,detail_route,,,,,7986,,
route_repair_order,global_route,-0.33,-0.41,-0.21,0,,,11
route_repair_order,global_route,-0.05,-0.08,-0.21,0,,,
reset_trees,detail_place,-0.00,-0.01,-0.64,,,1058285,
reset_trees,cts,,,,,,,17
reset_trees,post_cts,-0.02,-0.03,0.06,,,,3
reset_trees,global_route,-0.03,-0.05,-0.18,0,,1201004,11
revb_bench,bench,,,,,,,
clock_branches,global_route,-0.21,-5.49,-0.32,0,,,
clock_branches,global_route,-0.07,-0.07,-0.22,0,,,8
clock_branches,global_route,-0.05,-0.05,0.01,0,,,6
closure_route,detail_route,,,,,17,,122
closure_route,global_route,,,,,,,52
closure_route,detail_route,,,,,0,,73
closure_route,extract,-0.52,-7.52,-0.06,,,,
clock_branches,global_route,-0.04,-0.04,0.02,0,,,
clock_branches,global_route,-0.22,-0.45,0.02,0,,,
closure_route,signoff,-0.430,-2.61,-0.015,0,0,1202400,39
closure_route,eco,-0.202,-0.39,-0.012,,0,,38
eco_trunk_hold,detail_route,,,,,3,,15
closure_run_k1,post_cts,0.01,0.00,-0.11,,,,2
closure_run_k1,global_route,0.05,0.00,-0.16,0,,,7
closure_run_k1,detail_route,,,,,1,,74
closure_run_k1,extract,-0.73,-8.41,-0.11,,,,
wire_estimate_guides,global_route,-0.32,-5.05,,,,,
revb_eco,eco_b,,,,,0,,5
eco_route_e2,eco1,0.13,0.00,0.08,,392,,
eco_route_e3,eco1,,,,,87,,85
closure_run_k2,post_cts,0.00,,0.08,,,,2
closure_run_k2,global_route,0.10,0.00,0.00,0,,,5
closure_run_k2,detail_route,,,,,27,,119
closure_run_k2,extract,-0.11,-0.28,-0.10,,,,
closure_run_k2,eco1,0.27,,0.08,,2,,
closure_run_k3,post_cts,0.00,0.00,0.08,,,,3
closure_run_k3,global_route,0.10,0.00,0.00,0,,,8
closure_run_k3,detail_route,,,,,27,,189
closure_run_k3,extract,-0.11,-0.28,-0.10,,,,1
closure_run_k3,eco1,0.27,,0.08,,,,83
route_time_l,global_route,,,,88,,,23
route_time_l,global_route,-0.35,-2.44,-0.28,0,,,13
route_time_l,detail_route,,,,,0,,86
route_time_l,extract,-0.45,-2.33,-0.33,,,,
route_time_l,global_route,0.12,0.00,0.03,0,,,
route_time_l,detail_route,,,,,328,,
eco_k3_route,signoff,0.0105,,-0.0735,,,1207300,35
eco_k3_route,eco1,0.10,0.00,0.08,,6,,44
eco_k3_route,eco2,0.06,0.00,0.05,,4,,41
eco_k3_route,signoff,0.11286,,0.071328,,,1209400,37
eco_k3_route,eco2,0.06,0.00,0.05,,4,,41
eco_k3_route,signoff,0.11286,,0.071328,,,1209400,34
eco_k3_route,signoff,-3.54416,-133.4,0.071328,,,1209400,34
spares_blockage,post_cts,0.00,0.00,0.08,,,,3
spares_blockage,global_route,0.14,0.00,0.01,0,,,9
clock_skew_plan,post_cts,0.00,0.00,0.08,,,,
clock_skew_plan,global_route,0.10,0.00,0.00,0,,,
clock_skew_plan,post_cts,0.00,0.00,0.08,,,,
clock_skew_plan,post_cts,0.02,0.00,0.08,,,,
clock_skew_plan,global_route,0.02,0.00,0.05,0,,,
clock_skew_plan,post_cts,0.03,0.00,0.08,,,,
clock_skew_plan,global_route,-0.07,-0.24,-0.03,0,,,
clock_skew_plan,post_cts,0.05,0.00,0.08,,,,
clock_skew_plan,global_route,0.16,0.00,0.04,0,,,
clock_skew_plan,post_cts,0.05,0.00,0.08,,,,
clock_skew_plan,global_route,0.11,0.00,0.03,0,,,
spares_blockage,post_cts,0.05,0.00,0.08,,,,
spares_blockage,global_route,0.04,0.00,0.03,0,,,
revb_timing,signoff,-1.5975,-1.5975,0.071328,,0,,
revb_timing,signoff,-0.3358,-0.3358,0.071328,,0,,
revb_timing,signoff,0.11232,,0.071328,,0,1209400,63
closure_run_k5,global_route,0.20,0.00,0.00,0,,,8
closure_run_k5,detail_route,,,,,10,,123
closure_run_k5,extract,-0.53,-2.73,-0.04,,,,1
closure_run_k5,eco1,0.08,0.00,0.08,,8,,63
closure_run_k5,extract,-0.14,-0.30,0.05,,,,1
closure_run_k5,eco2,0.06,0.00,0.05,,,,22
closure_run_k5,signoff,-0.021309,-0.02131,0.084481,,0,1208930,42
revb_timing,signoff,-1.2148,-1.371,0.084491,,0,1208900,64
revb_timing,signoff,0.11233,,0.071328,,0,1209400,64
eco_sizing_parasitics,eco2,0.06,0.00,,,,,
eco_sizing_parasitics,eco2,0.06,0.00,0.05,,2,,
eco_sizing_parasitics,signoff,0.007002,,0.084481,,,,
closure_run_k6,post_cts,0.03,0.00,0.08,,,,2
closure_run_k6,global_route,0.03,0.00,0.03,0,,,9
closure_run_k6,detail_route,,,,,7,,127
closure_run_k6,extract,-0.22,-2.08,0.01,,,,1
closure_run_k6,eco1,0.13,0.00,0.08,,0,,38
closure_run_k6,extract,-0.06,-0.06,0.02,,,,1
closure_run_k6,eco2,0.03,0.00,0.06,,0,,8
closure_run_k6,signoff,0.192682,,0.041773,,,1202842,48
revb_timing,signoff,-1.8949,-1.8949,0.041773,,,1202800,
closure_run_k7,global_route,,,,0,,,13
closure_run_k7,detail_route,,,,,7,,203
closure_run_k7,eco1,0.13,0.00,0.08,,0,,29
closure_run_k7,extract,-0.03,-0.04,0.02,,,,1
closure_run_k7,eco2,0.05,0.00,0.06,,0,,8
revb_timing,signoff,-0.38733,-1.913,,,,,
revb_timing,signoff,-0.051877,-0.05188,0.04177,,,,
revb_timing,signoff,0.088981,0,0.041769,,,,
lane_rate,bench,,,,,,,
round_timing,bench,,,,,,,
bench_defects,bench,,,,,,,
placement_overflow,detail_place,-6.48,,,,,,9
placement_overflow,post_cts,0.05,0.00,0.08,,,,2
closure_run_n2,global_route,0.05,0.00,0.04,0,,,13
closure_run_n2,detail_route,,,,,500,,
closure_run_n3,detail_place,0.00,,,,,,3
closure_run_n3,post_cts,0.05,0.00,0.08,,,,3
closure_run_n3,global_route,0.16,0.00,0.03,0,,,13
closure_run_n3,detail_route,,,,,59,,
flat_tile_floor,global_place,,,,0.1099,,1038788,
closure_run_r3,global_place,,,,0.1088,,1038788,18
closure_run_r3,post_cts,-0.09,-0.22,0.08,,,,3
closure_run_r3,global_route,-0.48,-3.65,-0.07,0,,,14
closure_run_r3,detail_route,,,,,51924,,
closure_run_w1,global_place,,,,,,,17
closure_run_w1,post_cts,-0.33,-1.25,0.08,,,,3
closure_run_w1,global_route,0.01,0.00,0.01,0,,,12
closure_run_w1,detail_route,,,,,37,,199
closure_run_w2,global_place,,,,,,,16
closure_run_w2,post_cts,0.03,0.00,0.08,,,,2
closure_run_w2,global_route,0.07,0.00,-0.03,0,,,12
closure_run_w2,detail_route,,,,,0,,64
closure_run_w2,eco1,0.10,0.00,0.08,,8,,42
closure_run_w2,extract,0.04,0.00,0.08,,,,1
closure_run_w2,eco2,0.09,0.00,0.08,,0,,9
closure_run_w2,signoff,0.21968,,0.099303,,0,1280740,74
closure_run_w2,signoff_b,0.219671,,0.099304,,0,1280740,92
closure_run_x1,global_place,,,,,,,20
closure_run_x1,post_cts,0.05,0.00,0.08,,,,3
closure_run_x1,global_route,-0.16,-0.29,-0.01,0,,,13
closure_run_x1,detail_route,,,,,0,,83
closure_run_x1,eco1,0.10,0.00,0.08,,0,,14
closure_run_x1,extract,-0.26,-0.50,0.08,,,,1
closure_run_x1,eco2,0.06,0.00,0.08,,0,,3
closure_run_x1,signoff,-0.08568,-0.1586,,,,,
closure_run_x2,eco1,0.10,0.00,0.08,,0,,18
closure_run_x2,extract,-0.21,-0.41,0.07,,,,1
closure_run_x2,eco2,0.07,0.00,0.07,,0,,9
closure_run_x2,signoff,0.190322,,0.097433,,0,1277130,87
closure_run_x2,signoff_b,0.14025,,0.097434,,0,,141
