name,figure,value
olearia_warp,bench_ahb_wait_cycles,5
olearia_warp,bench_ahb_wait_cycles_max,5
olearia_warp,bench_ahb_write_ns,139
olearia_warp,bench_axi_max_outstanding,18
olearia_warp,bench_border_first_group_cycles,15
olearia_warp,bench_border_only_cycles,79
olearia_warp,bench_border_only_frame_cycles_register,77
olearia_warp,bench_border_only_hit_latency_cycles,12
olearia_warp,bench_border_only_miss_count,0
olearia_warp,bench_border_only_split_count,0
olearia_warp,bench_border_only_sustained_pct,81.01
olearia_warp,bench_core_release_okay_ns,167.78
olearia_warp,bench_cycles,53119
olearia_warp,bench_edges_cycles,762
olearia_warp,bench_edges_frame_cycles_register,760
olearia_warp,bench_edges_hit_latency_cycles,13
olearia_warp,bench_edges_miss_count,4
olearia_warp,bench_edges_split_count,1
olearia_warp,bench_edges_stalled_cycles,1230
olearia_warp,bench_edges_stalled_frame_cycles_register,1228
olearia_warp,bench_edges_stalled_hit_latency_cycles,47
olearia_warp,bench_edges_stalled_miss_count,4
olearia_warp,bench_edges_stalled_split_count,1
olearia_warp,bench_edges_stalled_sustained_pct,41.63
olearia_warp,bench_edges_sustained_pct,67.19
olearia_warp,bench_frames2_frame1_cycles,20159
olearia_warp,bench_hit_latency_cycles,15
olearia_warp,bench_keystone_h80_cycles,18108
olearia_warp,bench_keystone_h80_frame_cycles_register,18106
olearia_warp,bench_keystone_h80_hit_latency_cycles,15
olearia_warp,bench_keystone_h80_hit_latency_limit,15
olearia_warp,bench_keystone_h80_miss_count,5
olearia_warp,bench_keystone_h80_split_count,1442
olearia_warp,bench_keystone_h80_split_cycles_in_8_groups,3
olearia_warp,bench_keystone_h80_sustained_pct,88.36
olearia_warp,bench_keystone_v80_cycles,17229
olearia_warp,bench_keystone_v80_frame_cycles_register,17227
olearia_warp,bench_keystone_v80_hit_latency_cycles,12
olearia_warp,bench_keystone_v80_hit_latency_limit,14
olearia_warp,bench_keystone_v80_miss_count,2
olearia_warp,bench_keystone_v80_split_count,297
olearia_warp,bench_keystone_v80_split_cycles_in_8_groups,0
olearia_warp,bench_keystone_v80_sustained_pct,92.87
olearia_warp,bench_keystone_v90b_cycles,17782
olearia_warp,bench_keystone_v90b_frame_cycles_register,17780
olearia_warp,bench_keystone_v90b_hit_latency_cycles,12
olearia_warp,bench_keystone_v90b_hit_latency_limit,14
olearia_warp,bench_keystone_v90b_miss_count,1
olearia_warp,bench_keystone_v90b_split_count,471
olearia_warp,bench_keystone_v90b_split_cycles_in_8_groups,0
olearia_warp,bench_keystone_v90b_sustained_pct,89.98
olearia_warp,bench_lanes,4
olearia_warp,bench_mirror_cycles,1130
olearia_warp,bench_mirror_frame_cycles_register,1128
olearia_warp,bench_mirror_hit_latency_cycles,12
olearia_warp,bench_mirror_miss_count,2
olearia_warp,bench_mirror_right_cycles,468
olearia_warp,bench_mirror_right_frame_cycles_register,466
olearia_warp,bench_mirror_right_hit_latency_cycles,12
olearia_warp,bench_mirror_right_miss_count,2
olearia_warp,bench_mirror_right_split_count,7
olearia_warp,bench_mirror_right_sustained_pct,61.54
olearia_warp,bench_mirror_split_count,0
olearia_warp,bench_mirror_split_cycles,472
olearia_warp,bench_mirror_split_frame_cycles_register,470
olearia_warp,bench_mirror_split_hit_latency_cycles,12
olearia_warp,bench_mirror_split_miss_count,2
olearia_warp,bench_mirror_split_split_count,5
olearia_warp,bench_mirror_split_sustained_pct,61.02
olearia_warp,bench_mirror_sustained_pct,25.49
olearia_warp,bench_r1_boundary_bursts,15
olearia_warp,bench_r1_split_bursts,10
olearia_warp,bench_r2_model_extra_cycles,96
olearia_warp,bench_r2_split_count,107
olearia_warp,bench_smooth_cycles,638
olearia_warp,bench_smooth_first_group_cycles,77
olearia_warp,bench_smooth_frame_cycles_register,636
olearia_warp,bench_smooth_hit_latency_cycles,14
olearia_warp,bench_smooth_miss_count,3
olearia_warp,bench_smooth_split_count,19
olearia_warp,bench_smooth_stalled_cycles,739
olearia_warp,bench_smooth_stalled_frame_cycles_register,737
olearia_warp,bench_smooth_stalled_hit_latency_cycles,20
olearia_warp,bench_smooth_stalled_miss_count,3
olearia_warp,bench_smooth_stalled_split_count,19
olearia_warp,bench_smooth_stalled_sustained_pct,8.66
olearia_warp,bench_smooth_sustained_pct,10.03
olearia_warp,bench_split2_stalled_cycles,674
olearia_warp,bench_split2_stalled_frame_cycles_register,672
olearia_warp,bench_split2_stalled_hit_latency_cycles,0
olearia_warp,bench_split2_stalled_miss_count,2
olearia_warp,bench_split2_stalled_split_count,59
olearia_warp,bench_split2_stalled_sustained_pct,18.99
olearia_warp,bench_split2b_cycles,1845
olearia_warp,bench_split2b_frame_cycles_register,1843
olearia_warp,bench_split2b_hit_latency_cycles,13
olearia_warp,bench_split2b_miss_count,2
olearia_warp,bench_split2b_split_count,107
olearia_warp,bench_split2b_sustained_pct,83.25
olearia_warp,bench_stride1280_cycles,2170
olearia_warp,bench_stride1280_frame_cycles_register,2168
olearia_warp,bench_stride1280_hit_latency_cycles,12
olearia_warp,bench_stride1280_miss_count,2
olearia_warp,bench_stride1280_split_count,35
olearia_warp,bench_stride1280_sustained_pct,88.48
olearia_warp,bench_sustained_pct,88.36
olearia_warp,bench_wide1920_cycles,4014
olearia_warp,bench_wide1920_frame_cycles_register,4012
olearia_warp,bench_wide1920_hit_latency_cycles,0
olearia_warp,bench_wide1920_miss_count,2
olearia_warp,bench_wide1920_split_count,636
olearia_warp,bench_wide1920_sustained_pct,47.83
olearia_warp,bench_wide_line_mpix_per_s,209.4
olearia_warp,bench_wide_mpix_per_s,200.9
olearia_warp,bench_wneg_cycles,9454
olearia_warp,bench_wneg_frame_cycles_register,9452
olearia_warp,bench_wneg_hit_latency_cycles,14
olearia_warp,bench_wneg_miss_count,167
olearia_warp,bench_wneg_split_count,169
olearia_warp,bench_wneg_sustained_pct,2.71
olearia_warp,cell_area_um2,1.19943e+06
olearia_warp,core_area_um2,1.0485e+07
olearia_warp,die_area_um2,1.06215e+07
olearia_warp,excepted_endpoints,160
olearia_warp,exceptions,8
olearia_warp,hold_slack_ns,0.104724
olearia_warp,max_delays_ns,9.52
olearia_warp,period_ns,9.52
olearia_warp,power_mw,291.907
olearia_warp,setup_slack_ns,-0.009258
olearia_warp,synth_cells,96972
olearia_warp,timed_endpoints,64024
olearia_warp,wire_length_um,6.56289e+06
