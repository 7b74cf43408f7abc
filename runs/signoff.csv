name,figure,value
olearia_warp,bench_ahb_wait_cycles,5
olearia_warp,bench_ahb_wait_cycles_max,5
olearia_warp,bench_ahb_write_ns,139
olearia_warp,bench_axi_max_outstanding,18
olearia_warp,bench_border_first_group_cycles,14
olearia_warp,bench_border_only_cycles,78
olearia_warp,bench_border_only_frame_cycles_register,76
olearia_warp,bench_border_only_hit_latency_cycles,11
olearia_warp,bench_border_only_miss_count,0
olearia_warp,bench_border_only_split_count,0
olearia_warp,bench_border_only_sustained_pct,82.05
olearia_warp,bench_bottom_rise_cycles,432
olearia_warp,bench_bottom_rise_frame_cycles_register,430
olearia_warp,bench_bottom_rise_hit_latency_cycles,11
olearia_warp,bench_bottom_rise_miss_count,6
olearia_warp,bench_bottom_rise_split_count,3
olearia_warp,bench_bottom_rise_sustained_pct,14.81
olearia_warp,bench_core_release_okay_ns,168.66
olearia_warp,bench_cycles,52883
olearia_warp,bench_edges_cycles,761
olearia_warp,bench_edges_frame_cycles_register,759
olearia_warp,bench_edges_hit_latency_cycles,12
olearia_warp,bench_edges_miss_count,4
olearia_warp,bench_edges_split_count,1
olearia_warp,bench_edges_stalled_cycles,1230
olearia_warp,bench_edges_stalled_frame_cycles_register,1228
olearia_warp,bench_edges_stalled_hit_latency_cycles,44
olearia_warp,bench_edges_stalled_miss_count,4
olearia_warp,bench_edges_stalled_split_count,1
olearia_warp,bench_edges_stalled_sustained_pct,41.63
olearia_warp,bench_edges_sustained_pct,67.28
olearia_warp,bench_far_corner_cycles,391
olearia_warp,bench_far_corner_frame_cycles_register,389
olearia_warp,bench_far_corner_hit_latency_cycles,0
olearia_warp,bench_far_corner_miss_count,2
olearia_warp,bench_far_corner_split_count,16
olearia_warp,bench_far_corner_sustained_pct,16.37
olearia_warp,bench_frames2_frame1_cycles,17698
olearia_warp,bench_held_ready_200_cycles,265
olearia_warp,bench_held_ready_200_frame_cycles_register,263
olearia_warp,bench_held_ready_200_hit_latency_cycles,198
olearia_warp,bench_held_ready_200_miss_count,0
olearia_warp,bench_held_ready_200_split_count,0
olearia_warp,bench_held_ready_200_sustained_pct,24.15
olearia_warp,bench_held_ready_400_cycles,465
olearia_warp,bench_held_ready_400_frame_cycles_register,463
olearia_warp,bench_held_ready_400_hit_latency_cycles,255
olearia_warp,bench_held_ready_400_miss_count,0
olearia_warp,bench_held_ready_400_split_count,0
olearia_warp,bench_held_ready_400_sustained_pct,13.76
olearia_warp,bench_hit_latency_cycles,18
olearia_warp,bench_keystone_h80_beats,16000
olearia_warp,bench_keystone_h80_cycles,17873
olearia_warp,bench_keystone_h80_frame_cycles_register,17871
olearia_warp,bench_keystone_h80_hit_latency_cycles,13
olearia_warp,bench_keystone_h80_hit_latency_limit,13
olearia_warp,bench_keystone_h80_miss_count,0
olearia_warp,bench_keystone_h80_repeated_reads,0
olearia_warp,bench_keystone_h80_split_count,1466
olearia_warp,bench_keystone_h80_split_cycles_in_7_groups,2
olearia_warp,bench_keystone_h80_sustained_pct,89.52
olearia_warp,bench_keystone_hv80_beats,16000
olearia_warp,bench_keystone_hv80_cycles,19113
olearia_warp,bench_keystone_hv80_frame_cycles_register,19111
olearia_warp,bench_keystone_hv80_hit_latency_cycles,18
olearia_warp,bench_keystone_hv80_hit_latency_limit,18
olearia_warp,bench_keystone_hv80_miss_count,15
olearia_warp,bench_keystone_hv80_repeated_reads,0
olearia_warp,bench_keystone_hv80_split_count,1570
olearia_warp,bench_keystone_hv80_split_cycles_in_7_groups,7
olearia_warp,bench_keystone_hv80_sustained_pct,83.71
olearia_warp,bench_keystone_v80_beats,16000
olearia_warp,bench_keystone_v80_cycles,17229
olearia_warp,bench_keystone_v80_frame_cycles_register,17227
olearia_warp,bench_keystone_v80_hit_latency_cycles,11
olearia_warp,bench_keystone_v80_hit_latency_limit,11
olearia_warp,bench_keystone_v80_miss_count,2
olearia_warp,bench_keystone_v80_repeated_reads,0
olearia_warp,bench_keystone_v80_split_count,297
olearia_warp,bench_keystone_v80_split_cycles_in_7_groups,0
olearia_warp,bench_keystone_v80_sustained_pct,92.87
olearia_warp,bench_keystone_v90b_beats,16000
olearia_warp,bench_keystone_v90b_cycles,17781
olearia_warp,bench_keystone_v90b_frame_cycles_register,17779
olearia_warp,bench_keystone_v90b_hit_latency_cycles,11
olearia_warp,bench_keystone_v90b_hit_latency_limit,11
olearia_warp,bench_keystone_v90b_miss_count,1
olearia_warp,bench_keystone_v90b_repeated_reads,0
olearia_warp,bench_keystone_v90b_split_count,471
olearia_warp,bench_keystone_v90b_split_cycles_in_7_groups,0
olearia_warp,bench_keystone_v90b_sustained_pct,89.98
olearia_warp,bench_lanes,4
olearia_warp,bench_line_stall_cycles,711
olearia_warp,bench_line_stall_frame_cycles_register,709
olearia_warp,bench_line_stall_held_hit_latency_cycles,20
olearia_warp,bench_line_stall_held_ready_cycles,9
olearia_warp,bench_line_stall_hit_latency_cycles,11
olearia_warp,bench_line_stall_miss_count,9
olearia_warp,bench_line_stall_split_count,0
olearia_warp,bench_line_stall_sustained_pct,22.5
olearia_warp,bench_mirror_cycles,1130
olearia_warp,bench_mirror_frame_cycles_register,1128
olearia_warp,bench_mirror_hit_latency_cycles,11
olearia_warp,bench_mirror_miss_count,2
olearia_warp,bench_mirror_right_cycles,468
olearia_warp,bench_mirror_right_frame_cycles_register,466
olearia_warp,bench_mirror_right_hit_latency_cycles,11
olearia_warp,bench_mirror_right_miss_count,2
olearia_warp,bench_mirror_right_split_count,7
olearia_warp,bench_mirror_right_sustained_pct,61.54
olearia_warp,bench_mirror_split_count,0
olearia_warp,bench_mirror_split_cycles,472
olearia_warp,bench_mirror_split_frame_cycles_register,470
olearia_warp,bench_mirror_split_hit_latency_cycles,11
olearia_warp,bench_mirror_split_miss_count,2
olearia_warp,bench_mirror_split_split_count,5
olearia_warp,bench_mirror_split_sustained_pct,61.02
olearia_warp,bench_mirror_sustained_pct,25.49
olearia_warp,bench_r1_boundary_bursts,15
olearia_warp,bench_r1_split_bursts,10
olearia_warp,bench_r2_model_extra_cycles,96
olearia_warp,bench_r2_split_count,107
olearia_warp,bench_row_straddle_cycles,704
olearia_warp,bench_row_straddle_frame_cycles_register,702
olearia_warp,bench_row_straddle_hit_latency_cycles,0
olearia_warp,bench_row_straddle_miss_count,20
olearia_warp,bench_row_straddle_split_count,10
olearia_warp,bench_row_straddle_sustained_pct,0.57
olearia_warp,bench_slow384_cycles,7306
olearia_warp,bench_slow384_frame_cycles_register,7304
olearia_warp,bench_slow384_hit_latency_cycles,11
olearia_warp,bench_slow384_middle_cycles,7306
olearia_warp,bench_slow384_middle_frame_cycles_register,7304
olearia_warp,bench_slow384_middle_hit_latency_cycles,11
olearia_warp,bench_slow384_middle_miss_count,2
olearia_warp,bench_slow384_middle_misses_after_line_16,0
olearia_warp,bench_slow384_middle_repeated_reads,0
olearia_warp,bench_slow384_middle_split_count,0
olearia_warp,bench_slow384_middle_sustained_pct,98.11
olearia_warp,bench_slow384_miss_count,2
olearia_warp,bench_slow384_misses_after_line_16,0
olearia_warp,bench_slow384_repeated_reads,0
olearia_warp,bench_slow384_split_count,0
olearia_warp,bench_slow384_sustained_pct,98.11
olearia_warp,bench_smooth_cycles,638
olearia_warp,bench_smooth_first_group_cycles,76
olearia_warp,bench_smooth_frame_cycles_register,636
olearia_warp,bench_smooth_hit_latency_cycles,13
olearia_warp,bench_smooth_miss_count,3
olearia_warp,bench_smooth_split_count,19
olearia_warp,bench_smooth_stalled_cycles,739
olearia_warp,bench_smooth_stalled_frame_cycles_register,737
olearia_warp,bench_smooth_stalled_hit_latency_cycles,19
olearia_warp,bench_smooth_stalled_miss_count,3
olearia_warp,bench_smooth_stalled_split_count,19
olearia_warp,bench_smooth_stalled_sustained_pct,8.66
olearia_warp,bench_smooth_sustained_pct,10.03
olearia_warp,bench_split2_cycles,631
olearia_warp,bench_split2_frame_cycles_register,629
olearia_warp,bench_split2_hit_latency_cycles,0
olearia_warp,bench_split2_hit_latency_limit,14
olearia_warp,bench_split2_miss_count,2
olearia_warp,bench_split2_split_count,50
olearia_warp,bench_split2_stalled_cycles,674
olearia_warp,bench_split2_stalled_frame_cycles_register,672
olearia_warp,bench_split2_stalled_hit_latency_cycles,0
olearia_warp,bench_split2_stalled_miss_count,2
olearia_warp,bench_split2_stalled_split_count,59
olearia_warp,bench_split2_stalled_sustained_pct,18.99
olearia_warp,bench_split2_sustained_pct,20.29
olearia_warp,bench_split2b_cycles,1845
olearia_warp,bench_split2b_demand_cycles,1845
olearia_warp,bench_split2b_demand_frame_cycles_register,1843
olearia_warp,bench_split2b_demand_hit_latency_cycles,12
olearia_warp,bench_split2b_demand_miss_count,2
olearia_warp,bench_split2b_demand_split_count,107
olearia_warp,bench_split2b_demand_sustained_pct,83.25
olearia_warp,bench_split2b_frame_cycles_register,1843
olearia_warp,bench_split2b_hit_latency_cycles,12
olearia_warp,bench_split2b_miss_count,2
olearia_warp,bench_split2b_split_count,107
olearia_warp,bench_split2b_sustained_pct,83.25
olearia_warp,bench_start_exact_reads,55
olearia_warp,bench_steep384_cycles,3685
olearia_warp,bench_steep384_frame_cycles_register,3683
olearia_warp,bench_steep384_hit_latency_cycles,11
olearia_warp,bench_steep384_miss_count,1
olearia_warp,bench_steep384_misses_after_line_16,0
olearia_warp,bench_steep384_repeated_reads,0
olearia_warp,bench_steep384_split_count,0
olearia_warp,bench_steep384_sustained_pct,97.26
olearia_warp,bench_stride1280_cycles,2170
olearia_warp,bench_stride1280_frame_cycles_register,2168
olearia_warp,bench_stride1280_hit_latency_cycles,11
olearia_warp,bench_stride1280_miss_count,2
olearia_warp,bench_stride1280_split_count,35
olearia_warp,bench_stride1280_sustained_pct,88.48
olearia_warp,bench_sustained_pct,89.52
olearia_warp,bench_tail_walk_first_read_cycles,99
olearia_warp,bench_w_leads_cycles,332
olearia_warp,bench_w_leads_frame_cycles_register,330
olearia_warp,bench_w_leads_hit_latency_cycles,11
olearia_warp,bench_w_leads_miss_count,1
olearia_warp,bench_w_leads_split_count,1
olearia_warp,bench_w_leads_sustained_pct,77.11
olearia_warp,bench_walk_end_cycles,7980
olearia_warp,bench_walk_end_frame_cycles_register,7978
olearia_warp,bench_walk_end_hit_latency_cycles,25
olearia_warp,bench_walk_end_miss_count,129
olearia_warp,bench_walk_end_split_count,512
olearia_warp,bench_walk_end_sustained_pct,3.21
olearia_warp,bench_wide1920_cycles,4014
olearia_warp,bench_wide1920_frame_cycles_register,4012
olearia_warp,bench_wide1920_hit_latency_cycles,0
olearia_warp,bench_wide1920_miss_count,2
olearia_warp,bench_wide1920_split_count,636
olearia_warp,bench_wide1920_sustained_pct,47.83
olearia_warp,bench_wide384_cycles,6281
olearia_warp,bench_wide384_frame_cycles_register,6279
olearia_warp,bench_wide384_hit_latency_cycles,11
olearia_warp,bench_wide384_miss_count,2
olearia_warp,bench_wide384_misses_after_line_16,0
olearia_warp,bench_wide384_repeated_reads,0
olearia_warp,bench_wide384_split_count,240
olearia_warp,bench_wide384_sustained_pct,85.59
olearia_warp,bench_wide_line_mpix_per_s,209.4
olearia_warp,bench_wide_mpix_per_s,200.9
olearia_warp,bench_wneg_cycles,6400
olearia_warp,bench_wneg_frame_cycles_register,6398
olearia_warp,bench_wneg_hit_latency_cycles,13
olearia_warp,bench_wneg_miss_count,101
olearia_warp,bench_wneg_split_count,171
olearia_warp,bench_wneg_sustained_pct,4
olearia_warp,cell_area_um2,1.14349e+06
olearia_warp,core_area_um2,1.04171e+07
olearia_warp,die_area_um2,1.05531e+07
olearia_warp,excepted_endpoints,160
olearia_warp,exceptions,8
olearia_warp,hold_slack_ns,0.091675
olearia_warp,max_delays_ns,9.52
olearia_warp,period_ns,9.52
olearia_warp,power_mw,283.421
olearia_warp,setup_slack_ns,0.105808
olearia_warp,synth_cells,94718
olearia_warp,timed_endpoints,62984
olearia_warp,wire_length_um,6.40217e+06
olearia_warp_eco,bench_ahb_wait_cycles,5
olearia_warp_eco,bench_ahb_wait_cycles_max,5
olearia_warp_eco,bench_ahb_write_ns,139
olearia_warp_eco,bench_axi_max_outstanding,18
olearia_warp_eco,bench_border_first_group_cycles,14
olearia_warp_eco,bench_border_only_cycles,78
olearia_warp_eco,bench_border_only_frame_cycles_register,76
olearia_warp_eco,bench_border_only_hit_latency_cycles,11
olearia_warp_eco,bench_border_only_miss_count,0
olearia_warp_eco,bench_border_only_split_count,0
olearia_warp_eco,bench_border_only_sustained_pct,82.05
olearia_warp_eco,bench_bottom_rise_cycles,432
olearia_warp_eco,bench_bottom_rise_frame_cycles_register,430
olearia_warp_eco,bench_bottom_rise_hit_latency_cycles,11
olearia_warp_eco,bench_bottom_rise_miss_count,6
olearia_warp_eco,bench_bottom_rise_split_count,3
olearia_warp_eco,bench_bottom_rise_sustained_pct,14.81
olearia_warp_eco,bench_core_release_okay_ns,168.66
olearia_warp_eco,bench_cycles,52883
olearia_warp_eco,bench_edges_cycles,761
olearia_warp_eco,bench_edges_frame_cycles_register,759
olearia_warp_eco,bench_edges_hit_latency_cycles,12
olearia_warp_eco,bench_edges_miss_count,4
olearia_warp_eco,bench_edges_split_count,1
olearia_warp_eco,bench_edges_stalled_cycles,1230
olearia_warp_eco,bench_edges_stalled_frame_cycles_register,1228
olearia_warp_eco,bench_edges_stalled_hit_latency_cycles,44
olearia_warp_eco,bench_edges_stalled_miss_count,4
olearia_warp_eco,bench_edges_stalled_split_count,1
olearia_warp_eco,bench_edges_stalled_sustained_pct,41.63
olearia_warp_eco,bench_edges_sustained_pct,67.28
olearia_warp_eco,bench_far_corner_cycles,391
olearia_warp_eco,bench_far_corner_frame_cycles_register,389
olearia_warp_eco,bench_far_corner_hit_latency_cycles,0
olearia_warp_eco,bench_far_corner_miss_count,2
olearia_warp_eco,bench_far_corner_split_count,16
olearia_warp_eco,bench_far_corner_sustained_pct,16.37
olearia_warp_eco,bench_frames2_frame1_cycles,17698
olearia_warp_eco,bench_held_ready_200_cycles,265
olearia_warp_eco,bench_held_ready_200_frame_cycles_register,263
olearia_warp_eco,bench_held_ready_200_hit_latency_cycles,198
olearia_warp_eco,bench_held_ready_200_miss_count,0
olearia_warp_eco,bench_held_ready_200_split_count,0
olearia_warp_eco,bench_held_ready_200_sustained_pct,24.15
olearia_warp_eco,bench_held_ready_400_cycles,465
olearia_warp_eco,bench_held_ready_400_frame_cycles_register,463
olearia_warp_eco,bench_held_ready_400_hit_latency_cycles,255
olearia_warp_eco,bench_held_ready_400_miss_count,0
olearia_warp_eco,bench_held_ready_400_split_count,0
olearia_warp_eco,bench_held_ready_400_sustained_pct,13.76
olearia_warp_eco,bench_hit_latency_cycles,18
olearia_warp_eco,bench_keystone_h80_beats,16000
olearia_warp_eco,bench_keystone_h80_cycles,17873
olearia_warp_eco,bench_keystone_h80_frame_cycles_register,17871
olearia_warp_eco,bench_keystone_h80_hit_latency_cycles,13
olearia_warp_eco,bench_keystone_h80_hit_latency_limit,13
olearia_warp_eco,bench_keystone_h80_miss_count,0
olearia_warp_eco,bench_keystone_h80_repeated_reads,0
olearia_warp_eco,bench_keystone_h80_split_count,1466
olearia_warp_eco,bench_keystone_h80_split_cycles_in_7_groups,2
olearia_warp_eco,bench_keystone_h80_sustained_pct,89.52
olearia_warp_eco,bench_keystone_hv80_beats,16000
olearia_warp_eco,bench_keystone_hv80_cycles,19113
olearia_warp_eco,bench_keystone_hv80_frame_cycles_register,19111
olearia_warp_eco,bench_keystone_hv80_hit_latency_cycles,18
olearia_warp_eco,bench_keystone_hv80_hit_latency_limit,18
olearia_warp_eco,bench_keystone_hv80_miss_count,15
olearia_warp_eco,bench_keystone_hv80_repeated_reads,0
olearia_warp_eco,bench_keystone_hv80_split_count,1570
olearia_warp_eco,bench_keystone_hv80_split_cycles_in_7_groups,7
olearia_warp_eco,bench_keystone_hv80_sustained_pct,83.71
olearia_warp_eco,bench_keystone_v80_beats,16000
olearia_warp_eco,bench_keystone_v80_cycles,17229
olearia_warp_eco,bench_keystone_v80_frame_cycles_register,17227
olearia_warp_eco,bench_keystone_v80_hit_latency_cycles,11
olearia_warp_eco,bench_keystone_v80_hit_latency_limit,11
olearia_warp_eco,bench_keystone_v80_miss_count,2
olearia_warp_eco,bench_keystone_v80_repeated_reads,0
olearia_warp_eco,bench_keystone_v80_split_count,297
olearia_warp_eco,bench_keystone_v80_split_cycles_in_7_groups,0
olearia_warp_eco,bench_keystone_v80_sustained_pct,92.87
olearia_warp_eco,bench_keystone_v90b_beats,16000
olearia_warp_eco,bench_keystone_v90b_cycles,17781
olearia_warp_eco,bench_keystone_v90b_frame_cycles_register,17779
olearia_warp_eco,bench_keystone_v90b_hit_latency_cycles,11
olearia_warp_eco,bench_keystone_v90b_hit_latency_limit,11
olearia_warp_eco,bench_keystone_v90b_miss_count,1
olearia_warp_eco,bench_keystone_v90b_repeated_reads,0
olearia_warp_eco,bench_keystone_v90b_split_count,471
olearia_warp_eco,bench_keystone_v90b_split_cycles_in_7_groups,0
olearia_warp_eco,bench_keystone_v90b_sustained_pct,89.98
olearia_warp_eco,bench_lanes,4
olearia_warp_eco,bench_line_stall_cycles,711
olearia_warp_eco,bench_line_stall_frame_cycles_register,709
olearia_warp_eco,bench_line_stall_held_hit_latency_cycles,20
olearia_warp_eco,bench_line_stall_held_ready_cycles,9
olearia_warp_eco,bench_line_stall_hit_latency_cycles,11
olearia_warp_eco,bench_line_stall_miss_count,9
olearia_warp_eco,bench_line_stall_split_count,0
olearia_warp_eco,bench_line_stall_sustained_pct,22.5
olearia_warp_eco,bench_mirror_cycles,1130
olearia_warp_eco,bench_mirror_frame_cycles_register,1128
olearia_warp_eco,bench_mirror_hit_latency_cycles,11
olearia_warp_eco,bench_mirror_miss_count,2
olearia_warp_eco,bench_mirror_right_cycles,468
olearia_warp_eco,bench_mirror_right_frame_cycles_register,466
olearia_warp_eco,bench_mirror_right_hit_latency_cycles,11
olearia_warp_eco,bench_mirror_right_miss_count,2
olearia_warp_eco,bench_mirror_right_split_count,7
olearia_warp_eco,bench_mirror_right_sustained_pct,61.54
olearia_warp_eco,bench_mirror_split_count,0
olearia_warp_eco,bench_mirror_split_cycles,472
olearia_warp_eco,bench_mirror_split_frame_cycles_register,470
olearia_warp_eco,bench_mirror_split_hit_latency_cycles,11
olearia_warp_eco,bench_mirror_split_miss_count,2
olearia_warp_eco,bench_mirror_split_split_count,5
olearia_warp_eco,bench_mirror_split_sustained_pct,61.02
olearia_warp_eco,bench_mirror_sustained_pct,25.49
olearia_warp_eco,bench_r1_boundary_bursts,15
olearia_warp_eco,bench_r1_split_bursts,10
olearia_warp_eco,bench_r2_model_extra_cycles,96
olearia_warp_eco,bench_r2_split_count,107
olearia_warp_eco,bench_row_straddle_cycles,704
olearia_warp_eco,bench_row_straddle_frame_cycles_register,702
olearia_warp_eco,bench_row_straddle_hit_latency_cycles,0
olearia_warp_eco,bench_row_straddle_miss_count,20
olearia_warp_eco,bench_row_straddle_split_count,10
olearia_warp_eco,bench_row_straddle_sustained_pct,0.57
olearia_warp_eco,bench_slow384_cycles,7306
olearia_warp_eco,bench_slow384_frame_cycles_register,7304
olearia_warp_eco,bench_slow384_hit_latency_cycles,11
olearia_warp_eco,bench_slow384_middle_cycles,7306
olearia_warp_eco,bench_slow384_middle_frame_cycles_register,7304
olearia_warp_eco,bench_slow384_middle_hit_latency_cycles,11
olearia_warp_eco,bench_slow384_middle_miss_count,2
olearia_warp_eco,bench_slow384_middle_misses_after_line_16,0
olearia_warp_eco,bench_slow384_middle_repeated_reads,0
olearia_warp_eco,bench_slow384_middle_split_count,0
olearia_warp_eco,bench_slow384_middle_sustained_pct,98.11
olearia_warp_eco,bench_slow384_miss_count,2
olearia_warp_eco,bench_slow384_misses_after_line_16,0
olearia_warp_eco,bench_slow384_repeated_reads,0
olearia_warp_eco,bench_slow384_split_count,0
olearia_warp_eco,bench_slow384_sustained_pct,98.11
olearia_warp_eco,bench_smooth_cycles,638
olearia_warp_eco,bench_smooth_first_group_cycles,76
olearia_warp_eco,bench_smooth_frame_cycles_register,636
olearia_warp_eco,bench_smooth_hit_latency_cycles,13
olearia_warp_eco,bench_smooth_miss_count,3
olearia_warp_eco,bench_smooth_split_count,19
olearia_warp_eco,bench_smooth_stalled_cycles,739
olearia_warp_eco,bench_smooth_stalled_frame_cycles_register,737
olearia_warp_eco,bench_smooth_stalled_hit_latency_cycles,19
olearia_warp_eco,bench_smooth_stalled_miss_count,3
olearia_warp_eco,bench_smooth_stalled_split_count,19
olearia_warp_eco,bench_smooth_stalled_sustained_pct,8.66
olearia_warp_eco,bench_smooth_sustained_pct,10.03
olearia_warp_eco,bench_split2_cycles,631
olearia_warp_eco,bench_split2_frame_cycles_register,629
olearia_warp_eco,bench_split2_hit_latency_cycles,0
olearia_warp_eco,bench_split2_hit_latency_limit,14
olearia_warp_eco,bench_split2_miss_count,2
olearia_warp_eco,bench_split2_split_count,50
olearia_warp_eco,bench_split2_stalled_cycles,674
olearia_warp_eco,bench_split2_stalled_frame_cycles_register,672
olearia_warp_eco,bench_split2_stalled_hit_latency_cycles,0
olearia_warp_eco,bench_split2_stalled_miss_count,2
olearia_warp_eco,bench_split2_stalled_split_count,59
olearia_warp_eco,bench_split2_stalled_sustained_pct,18.99
olearia_warp_eco,bench_split2_sustained_pct,20.29
olearia_warp_eco,bench_split2b_cycles,1845
olearia_warp_eco,bench_split2b_demand_cycles,1845
olearia_warp_eco,bench_split2b_demand_frame_cycles_register,1843
olearia_warp_eco,bench_split2b_demand_hit_latency_cycles,12
olearia_warp_eco,bench_split2b_demand_miss_count,2
olearia_warp_eco,bench_split2b_demand_split_count,107
olearia_warp_eco,bench_split2b_demand_sustained_pct,83.25
olearia_warp_eco,bench_split2b_frame_cycles_register,1843
olearia_warp_eco,bench_split2b_hit_latency_cycles,12
olearia_warp_eco,bench_split2b_miss_count,2
olearia_warp_eco,bench_split2b_split_count,107
olearia_warp_eco,bench_split2b_sustained_pct,83.25
olearia_warp_eco,bench_start_exact_reads,55
olearia_warp_eco,bench_steep384_cycles,3685
olearia_warp_eco,bench_steep384_frame_cycles_register,3683
olearia_warp_eco,bench_steep384_hit_latency_cycles,11
olearia_warp_eco,bench_steep384_miss_count,1
olearia_warp_eco,bench_steep384_misses_after_line_16,0
olearia_warp_eco,bench_steep384_repeated_reads,0
olearia_warp_eco,bench_steep384_split_count,0
olearia_warp_eco,bench_steep384_sustained_pct,97.26
olearia_warp_eco,bench_stride1280_cycles,2170
olearia_warp_eco,bench_stride1280_frame_cycles_register,2168
olearia_warp_eco,bench_stride1280_hit_latency_cycles,11
olearia_warp_eco,bench_stride1280_miss_count,2
olearia_warp_eco,bench_stride1280_split_count,35
olearia_warp_eco,bench_stride1280_sustained_pct,88.48
olearia_warp_eco,bench_sustained_pct,89.52
olearia_warp_eco,bench_tail_walk_first_read_cycles,99
olearia_warp_eco,bench_w_leads_cycles,332
olearia_warp_eco,bench_w_leads_frame_cycles_register,330
olearia_warp_eco,bench_w_leads_hit_latency_cycles,11
olearia_warp_eco,bench_w_leads_miss_count,1
olearia_warp_eco,bench_w_leads_split_count,1
olearia_warp_eco,bench_w_leads_sustained_pct,77.11
olearia_warp_eco,bench_walk_end_cycles,7980
olearia_warp_eco,bench_walk_end_frame_cycles_register,7978
olearia_warp_eco,bench_walk_end_hit_latency_cycles,25
olearia_warp_eco,bench_walk_end_miss_count,129
olearia_warp_eco,bench_walk_end_split_count,512
olearia_warp_eco,bench_walk_end_sustained_pct,3.21
olearia_warp_eco,bench_wide1920_cycles,4014
olearia_warp_eco,bench_wide1920_frame_cycles_register,4012
olearia_warp_eco,bench_wide1920_hit_latency_cycles,0
olearia_warp_eco,bench_wide1920_miss_count,2
olearia_warp_eco,bench_wide1920_split_count,636
olearia_warp_eco,bench_wide1920_sustained_pct,47.83
olearia_warp_eco,bench_wide384_cycles,6281
olearia_warp_eco,bench_wide384_frame_cycles_register,6279
olearia_warp_eco,bench_wide384_hit_latency_cycles,11
olearia_warp_eco,bench_wide384_miss_count,2
olearia_warp_eco,bench_wide384_misses_after_line_16,0
olearia_warp_eco,bench_wide384_repeated_reads,0
olearia_warp_eco,bench_wide384_split_count,240
olearia_warp_eco,bench_wide384_sustained_pct,85.59
olearia_warp_eco,bench_wide_line_mpix_per_s,209.4
olearia_warp_eco,bench_wide_mpix_per_s,200.9
olearia_warp_eco,bench_wneg_cycles,6400
olearia_warp_eco,bench_wneg_frame_cycles_register,6398
olearia_warp_eco,bench_wneg_hit_latency_cycles,13
olearia_warp_eco,bench_wneg_miss_count,101
olearia_warp_eco,bench_wneg_split_count,171
olearia_warp_eco,bench_wneg_sustained_pct,4
olearia_warp_eco,cell_area_um2,1.14687e+06
olearia_warp_eco,core_area_um2,1.04171e+07
olearia_warp_eco,die_area_um2,1.05531e+07
olearia_warp_eco,eco_moved_pct,0.180124
olearia_warp_eco,excepted_endpoints,160
olearia_warp_eco,exceptions,8
olearia_warp_eco,hold_slack_ns,0.084976
olearia_warp_eco,max_delays_ns,9.52
olearia_warp_eco,period_ns,9.52
olearia_warp_eco,power_mw,289.743
olearia_warp_eco,setup_slack_ns,0.059393
olearia_warp_eco,synth_cells,94718
olearia_warp_eco,timed_endpoints,62984
olearia_warp_eco,wire_length_um,6.40552e+06
