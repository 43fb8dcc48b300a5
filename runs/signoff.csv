name,figure,value
pse,bench_coef_busy_checked,128
pse,bench_coef_busy_lasted_from,10
pse,bench_coef_busy_lasted_to,16
pse,bench_coef_busy_read_at_shortest,128
pse,bench_coef_busy_read_past_longest,128
pse,bench_core_reset_offsets,39
pse,bench_core_reset_offsets_reached,39
pse,bench_cycles,41455
pse,bench_drain_stop_steps,18
pse,bench_line_cycles,1035
pse,bench_meet_abort_margin_cycles,170
pse,bench_meet_config_launch_steps,1
pse,bench_meet_config_steps,9
pse,bench_meet_joined_read_steps,2
pse,bench_meet_joined_steps,2
pse,bench_meet_read_steps,9
pse,bench_meet_write_steps,9
pse,bench_refused_command_edge,6
pse,bench_refused_write_edge,5
pse,bench_register_reset_offsets,39
pse,bench_register_reset_offsets_reached,39
pse,bench_sync_pending_checked,10
pse,bench_sync_pending_lasted_from,8
pse,bench_sync_pending_lasted_to,14
pse,bench_sync_pending_read_at_shortest,10
pse,bench_sync_pending_read_past_longest,10
pse,cell_area_um2,1.04258e+06
pse,core_area_um2,3.84922e+06
pse,die_area_um2,3.93731e+06
pse,die_aspect,1.6
pse,excepted_endpoints,7752
pse,exceptions,20
pse,hold_slack_ns,0.043616
pse,max_delays_ns,68.51
pse,period_ns,8.51
pse,power_mw,84.2806
pse,setup_slack_ns,1.46626
pse,synth_cells,44842
pse,timed_endpoints,41266
pse,wire_length_um,3.41155e+06
pse_140,bench_coef_busy_checked,128
pse_140,bench_coef_busy_lasted_from,9
pse_140,bench_coef_busy_lasted_to,15
pse_140,bench_coef_busy_read_at_shortest,128
pse_140,bench_coef_busy_read_past_longest,128
pse_140,bench_core_reset_offsets,43
pse_140,bench_core_reset_offsets_reached,43
pse_140,bench_cycles,43084
pse_140,bench_drain_stop_steps,21
pse_140,bench_line_cycles,1035
pse_140,bench_meet_abort_margin_cycles,162
pse_140,bench_meet_config_launch_steps,1
pse_140,bench_meet_config_steps,8
pse_140,bench_meet_joined_read_steps,1
pse_140,bench_meet_joined_steps,1
pse_140,bench_meet_read_steps,8
pse_140,bench_meet_write_steps,8
pse_140,bench_refused_command_edge,6
pse_140,bench_refused_write_edge,5
pse_140,bench_register_reset_offsets,43
pse_140,bench_register_reset_offsets_reached,43
pse_140,bench_sync_pending_checked,10
pse_140,bench_sync_pending_lasted_from,7
pse_140,bench_sync_pending_lasted_to,14
pse_140,bench_sync_pending_read_at_shortest,10
pse_140,bench_sync_pending_read_past_longest,10
pse_140,cell_area_um2,1.04258e+06
pse_140,core_area_um2,3.84922e+06
pse_140,die_area_um2,3.93731e+06
pse_140,die_aspect,1.6
pse_140,excepted_endpoints,7752
pse_140,exceptions,20
pse_140,hold_slack_ns,0.043616
pse_140,max_delays_ns,67.14
pse_140,period_ns,7.14
pse_140,power_mw,97.0362
pse_140,setup_slack_ns,0.096264
pse_140,synth_cells,44842
pse_140,timed_endpoints,41266
pse_140,wire_length_um,3.41155e+06
pse_140_coef_refused,bench_coef_busy_checked,128
pse_140_coef_refused,bench_coef_busy_lasted_from,9
pse_140_coef_refused,bench_coef_busy_lasted_to,15
pse_140_coef_refused,bench_coef_busy_read_at_shortest,128
pse_140_coef_refused,bench_coef_busy_read_past_longest,128
pse_140_coef_refused,bench_core_reset_offsets,43
pse_140_coef_refused,bench_core_reset_offsets_reached,43
pse_140_coef_refused,bench_cycles,43084
pse_140_coef_refused,bench_line_cycles,1035
pse_140_coef_refused,bench_meet_abort_margin_cycles,163
pse_140_coef_refused,bench_meet_config_launch_steps,1
pse_140_coef_refused,bench_meet_config_steps,8
pse_140_coef_refused,bench_meet_joined_read_steps,1
pse_140_coef_refused,bench_meet_joined_steps,1
pse_140_coef_refused,bench_meet_read_steps,8
pse_140_coef_refused,bench_meet_write_steps,8
pse_140_coef_refused,bench_refused_command_edge,6
pse_140_coef_refused,bench_refused_write_edge,5
pse_140_coef_refused,bench_register_reset_offsets,43
pse_140_coef_refused,bench_register_reset_offsets_reached,43
pse_140_coef_refused,bench_sync_pending_checked,10
pse_140_coef_refused,bench_sync_pending_lasted_from,7
pse_140_coef_refused,bench_sync_pending_lasted_to,14
pse_140_coef_refused,bench_sync_pending_read_at_shortest,10
pse_140_coef_refused,bench_sync_pending_read_past_longest,10
pse_140_coef_refused,cell_area_um2,1.04976e+06
pse_140_coef_refused,core_area_um2,3.84922e+06
pse_140_coef_refused,die_area_um2,3.93731e+06
pse_140_coef_refused,die_aspect,1.6
pse_140_coef_refused,excepted_endpoints,7746
pse_140_coef_refused,exceptions,20
pse_140_coef_refused,hold_slack_ns,0.035785
pse_140_coef_refused,max_delays_ns,67.14
pse_140_coef_refused,period_ns,7.14
pse_140_coef_refused,power_mw,97.236
pse_140_coef_refused,setup_slack_ns,0.075043
pse_140_coef_refused,synth_cells,44785
pse_140_coef_refused,timed_endpoints,41238
pse_140_coef_refused,wire_length_um,3.31502e+06
pse_coef_refused,bench_coef_busy_checked,128
pse_coef_refused,bench_coef_busy_lasted_from,10
pse_coef_refused,bench_coef_busy_lasted_to,16
pse_coef_refused,bench_coef_busy_read_at_shortest,128
pse_coef_refused,bench_coef_busy_read_past_longest,128
pse_coef_refused,bench_core_reset_offsets,39
pse_coef_refused,bench_core_reset_offsets_reached,39
pse_coef_refused,bench_cycles,41455
pse_coef_refused,bench_line_cycles,1035
pse_coef_refused,bench_meet_abort_margin_cycles,171
pse_coef_refused,bench_meet_config_launch_steps,1
pse_coef_refused,bench_meet_config_steps,9
pse_coef_refused,bench_meet_joined_read_steps,2
pse_coef_refused,bench_meet_joined_steps,2
pse_coef_refused,bench_meet_read_steps,9
pse_coef_refused,bench_meet_write_steps,9
pse_coef_refused,bench_refused_command_edge,6
pse_coef_refused,bench_refused_write_edge,5
pse_coef_refused,bench_register_reset_offsets,39
pse_coef_refused,bench_register_reset_offsets_reached,39
pse_coef_refused,bench_sync_pending_checked,10
pse_coef_refused,bench_sync_pending_lasted_from,8
pse_coef_refused,bench_sync_pending_lasted_to,14
pse_coef_refused,bench_sync_pending_read_at_shortest,10
pse_coef_refused,bench_sync_pending_read_past_longest,10
pse_coef_refused,cell_area_um2,1.04976e+06
pse_coef_refused,core_area_um2,3.84922e+06
pse_coef_refused,die_area_um2,3.93731e+06
pse_coef_refused,die_aspect,1.6
pse_coef_refused,excepted_endpoints,7746
pse_coef_refused,exceptions,20
pse_coef_refused,hold_slack_ns,0.035785
pse_coef_refused,max_delays_ns,68.51
pse_coef_refused,period_ns,8.51
pse_coef_refused,power_mw,84.4587
pse_coef_refused,setup_slack_ns,1.44504
pse_coef_refused,synth_cells,44785
pse_coef_refused,timed_endpoints,41238
pse_coef_refused,wire_length_um,3.31502e+06
pse_shadow_flag,bench_cycles,41455
pse_shadow_flag,bench_line_cycles,1035
pse_shadow_flag,cell_area_um2,1.13888e+06
pse_shadow_flag,core_area_um2,3.84922e+06
pse_shadow_flag,die_area_um2,3.93731e+06
pse_shadow_flag,die_aspect,1.6
pse_shadow_flag,excepted_endpoints,7744
pse_shadow_flag,exceptions,20
pse_shadow_flag,hold_slack_ns,0.072677
pse_shadow_flag,max_delays_ns,68.51
pse_shadow_flag,period_ns,8.51
pse_shadow_flag,power_mw,87.3204
pse_shadow_flag,setup_slack_ns,1.07892
pse_shadow_flag,synth_cells,44675
pse_shadow_flag,timed_endpoints,41038
pse_shadow_flag,wire_length_um,3.3281e+06
