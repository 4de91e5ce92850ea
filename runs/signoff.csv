name,figure,value
bodrum_inr,bench_dropped_beat_start_cycles,898
bodrum_inr,bench_dropped_cell_start_cycles,901
bodrum_inr,bench_eight_peer_beats_per_cycle,0.9688
bodrum_inr,bench_eight_peer_cell_major_beats_per_cycle,1
bodrum_inr,bench_eight_peer_peer_major_beats_per_cycle,0.9688
bodrum_inr,bench_eight_peer_random_beats_per_cycle,0.9993
bodrum_inr,bench_few_peer_beats_per_cycle,1
bodrum_inr,bench_fullrate_beats_per_cycle,1
bodrum_inr,bench_keepup_in_turn_beats_per_cycle,1
bodrum_inr,bench_keepup_in_turn_paused_cycles,0
bodrum_inr,bench_keepup_in_turn_refused_cycles,0
bodrum_inr,bench_keepup_lockstep_beats_per_cycle,0.9287
bodrum_inr,bench_keepup_lockstep_paused_cycles,694
bodrum_inr,bench_keepup_lockstep_refused_cycles,250
bodrum_inr,bench_keepup_random_beats_per_cycle,1
bodrum_inr,bench_keepup_random_paused_cycles,0
bodrum_inr,bench_keepup_random_refused_cycles,0
bodrum_inr,bench_odd_gap_beat_1_cycles,897
bodrum_inr,bench_odd_gap_beat_200_cycles,897
bodrum_inr,bench_odd_gap_beat_2_cycles,897
bodrum_inr,bench_odd_gap_beat_3_cycles,897
bodrum_inr,bench_odd_gap_beat_5_cycles,897
bodrum_inr,bench_odd_gap_beat_9_cycles,897
bodrum_inr,bench_odd_gap_none_cycles,896
bodrum_inr,bench_one_row_room_cycles,448
bodrum_inr,bench_peer_major_beats_per_cycle,0.9688
bodrum_inr,bench_three_beat_start_cycles,895
bodrum_inr,bench_workload_random_end_ns,8049
bodrum_inr,cell_area_um2,2102.06
bodrum_inr,core_area_um2,129017
bodrum_inr,die_area_um2,130748
bodrum_inr,excepted_endpoints,340
bodrum_inr,exceptions,24
bodrum_inr,hold_slack_ns,0.013291
bodrum_inr,max_delays_ns,11.111
bodrum_inr,period_ns,1.111
bodrum_inr,power_mw,152.431
bodrum_inr,setup_slack_ns,0.097555
bodrum_inr,synth_cells,6996
bodrum_inr,timed_endpoints,12891
bodrum_inr,wire_length_um,209162
bodrum_inr-drain_priority,bench_drain_odd_gap_beats_per_cycle,0.9595
bodrum_inr-drain_priority,bench_drain_wait_bank1_longest_cycles,4
bodrum_inr-drain_priority,bench_drain_wait_longest_cycles,4
bodrum_inr-drain_priority,bench_drain_wait_three_beat_longest_cycles,4
bodrum_inr-drain_priority,bench_drain_wait_whole_cell_longest_cycles,4
bodrum_inr-drain_priority,bench_dropped_beat_start_cycles,898
bodrum_inr-drain_priority,bench_dropped_cell_start_cycles,901
bodrum_inr-drain_priority,bench_eight_peer_beats_per_cycle,0.9549
bodrum_inr-drain_priority,bench_eight_peer_cell_major_beats_per_cycle,0.9552
bodrum_inr-drain_priority,bench_eight_peer_peer_major_beats_per_cycle,0.9624
bodrum_inr-drain_priority,bench_eight_peer_random_beats_per_cycle,0.9549
bodrum_inr-drain_priority,bench_few_peer_beats_per_cycle,1
bodrum_inr-drain_priority,bench_fullrate_beats_per_cycle,0.9532
bodrum_inr-drain_priority,bench_fullrate_closing_beats_per_cycle,0.9459
bodrum_inr-drain_priority,bench_fullrate_quiet_cycles,63
bodrum_inr-drain_priority,bench_holed_stream_cycles,896
bodrum_inr-drain_priority,bench_keepup_in_turn_beats_per_cycle,0.9534
bodrum_inr-drain_priority,bench_keepup_in_turn_paused_cycles,0
bodrum_inr-drain_priority,bench_keepup_in_turn_refused_cycles,600
bodrum_inr-drain_priority,bench_keepup_lockstep_beats_per_cycle,0.9499
bodrum_inr-drain_priority,bench_keepup_lockstep_paused_cycles,0
bodrum_inr-drain_priority,bench_keepup_lockstep_refused_cycles,648
bodrum_inr-drain_priority,bench_keepup_random_beats_per_cycle,0.9514
bodrum_inr-drain_priority,bench_keepup_random_paused_cycles,0
bodrum_inr-drain_priority,bench_keepup_random_refused_cycles,628
bodrum_inr-drain_priority,bench_odd_gap_beat_1_cycles,897
bodrum_inr-drain_priority,bench_odd_gap_beat_200_cycles,897
bodrum_inr-drain_priority,bench_odd_gap_beat_2_cycles,897
bodrum_inr-drain_priority,bench_odd_gap_beat_3_cycles,897
bodrum_inr-drain_priority,bench_odd_gap_beat_5_cycles,897
bodrum_inr-drain_priority,bench_odd_gap_beat_9_cycles,897
bodrum_inr-drain_priority,bench_odd_gap_none_cycles,896
bodrum_inr-drain_priority,bench_one_row_room_cycles,448
bodrum_inr-drain_priority,bench_peer_major_beats_per_cycle,0.9624
bodrum_inr-drain_priority,bench_three_beat_start_cycles,895
bodrum_inr-drain_priority,bench_workload_random_end_ns,7689
bodrum_inr-drain_priority,cell_area_um2,2102.06
bodrum_inr-drain_priority,core_area_um2,129017
bodrum_inr-drain_priority,die_area_um2,130748
bodrum_inr-drain_priority,excepted_endpoints,340
bodrum_inr-drain_priority,exceptions,24
bodrum_inr-drain_priority,hold_slack_ns,0.013291
bodrum_inr-drain_priority,max_delays_ns,11.111
bodrum_inr-drain_priority,period_ns,1.111
bodrum_inr-drain_priority,power_mw,153.782
bodrum_inr-drain_priority,setup_slack_ns,0.097555
bodrum_inr-drain_priority,synth_cells,6996
bodrum_inr-drain_priority,timed_endpoints,12891
bodrum_inr-drain_priority,wire_length_um,209162
bodrum_inr-min_contributors,bench_drain_odd_gap_beats_per_cycle,0.9595
bodrum_inr-min_contributors,bench_drain_wait_bank1_longest_cycles,4
bodrum_inr-min_contributors,bench_drain_wait_longest_cycles,3
bodrum_inr-min_contributors,bench_drain_wait_three_beat_longest_cycles,4
bodrum_inr-min_contributors,bench_drain_wait_whole_cell_longest_cycles,4
bodrum_inr-min_contributors,bench_dropped_beat_start_cycles,898
bodrum_inr-min_contributors,bench_dropped_cell_start_cycles,901
bodrum_inr-min_contributors,bench_eight_peer_beats_per_cycle,0.9481
bodrum_inr-min_contributors,bench_eight_peer_cell_major_beats_per_cycle,0.9481
bodrum_inr-min_contributors,bench_eight_peer_peer_major_beats_per_cycle,0.9624
bodrum_inr-min_contributors,bench_eight_peer_random_beats_per_cycle,0.9549
bodrum_inr-min_contributors,bench_few_peer_beats_per_cycle,1
bodrum_inr-min_contributors,bench_fullrate_beats_per_cycle,0.9532
bodrum_inr-min_contributors,bench_fullrate_closing_beats_per_cycle,0.9459
bodrum_inr-min_contributors,bench_fullrate_quiet_cycles,63
bodrum_inr-min_contributors,bench_holed_stream_cycles,896
bodrum_inr-min_contributors,bench_keepup_in_turn_beats_per_cycle,0.9534
bodrum_inr-min_contributors,bench_keepup_in_turn_paused_cycles,0
bodrum_inr-min_contributors,bench_keepup_in_turn_refused_cycles,600
bodrum_inr-min_contributors,bench_keepup_lockstep_beats_per_cycle,0.9499
bodrum_inr-min_contributors,bench_keepup_lockstep_paused_cycles,0
bodrum_inr-min_contributors,bench_keepup_lockstep_refused_cycles,648
bodrum_inr-min_contributors,bench_keepup_random_beats_per_cycle,0.9502
bodrum_inr-min_contributors,bench_keepup_random_paused_cycles,0
bodrum_inr-min_contributors,bench_keepup_random_refused_cycles,644
bodrum_inr-min_contributors,bench_odd_gap_beat_1_cycles,897
bodrum_inr-min_contributors,bench_odd_gap_beat_200_cycles,897
bodrum_inr-min_contributors,bench_odd_gap_beat_2_cycles,897
bodrum_inr-min_contributors,bench_odd_gap_beat_3_cycles,897
bodrum_inr-min_contributors,bench_odd_gap_beat_5_cycles,897
bodrum_inr-min_contributors,bench_odd_gap_beat_9_cycles,897
bodrum_inr-min_contributors,bench_odd_gap_none_cycles,896
bodrum_inr-min_contributors,bench_one_row_room_cycles,448
bodrum_inr-min_contributors,bench_peer_major_beats_per_cycle,0.9624
bodrum_inr-min_contributors,bench_three_beat_start_cycles,895
bodrum_inr-min_contributors,bench_workload_random_end_ns,7689
bodrum_inr-min_contributors,cell_area_um2,2143
bodrum_inr-min_contributors,core_area_um2,129017
bodrum_inr-min_contributors,die_area_um2,130748
bodrum_inr-min_contributors,eco_changed_cells_pct,0
bodrum_inr-min_contributors,excepted_endpoints,340
bodrum_inr-min_contributors,exceptions,24
bodrum_inr-min_contributors,hold_slack_ns,0.013317
bodrum_inr-min_contributors,max_delays_ns,11.111
bodrum_inr-min_contributors,period_ns,1.111
bodrum_inr-min_contributors,power_mw,153.865
bodrum_inr-min_contributors,setup_slack_ns,0.097136
bodrum_inr-min_contributors,synth_cells,7174
bodrum_inr-min_contributors,timed_endpoints,13105
bodrum_inr-min_contributors,wire_length_um,214102
bodrum_inr-timeout_status,bench_dropped_beat_start_cycles,898
bodrum_inr-timeout_status,bench_dropped_cell_start_cycles,901
bodrum_inr-timeout_status,bench_eight_peer_beats_per_cycle,0.9481
bodrum_inr-timeout_status,bench_eight_peer_cell_major_beats_per_cycle,0.9481
bodrum_inr-timeout_status,bench_eight_peer_peer_major_beats_per_cycle,0.9624
bodrum_inr-timeout_status,bench_eight_peer_random_beats_per_cycle,0.9549
bodrum_inr-timeout_status,bench_few_peer_beats_per_cycle,1
bodrum_inr-timeout_status,bench_fullrate_beats_per_cycle,0.9532
bodrum_inr-timeout_status,bench_fullrate_closing_beats_per_cycle,0.9459
bodrum_inr-timeout_status,bench_fullrate_quiet_cycles,63
bodrum_inr-timeout_status,bench_keepup_in_turn_beats_per_cycle,0.9534
bodrum_inr-timeout_status,bench_keepup_in_turn_paused_cycles,0
bodrum_inr-timeout_status,bench_keepup_in_turn_refused_cycles,600
bodrum_inr-timeout_status,bench_keepup_lockstep_beats_per_cycle,0.9499
bodrum_inr-timeout_status,bench_keepup_lockstep_paused_cycles,0
bodrum_inr-timeout_status,bench_keepup_lockstep_refused_cycles,648
bodrum_inr-timeout_status,bench_keepup_random_beats_per_cycle,0.9502
bodrum_inr-timeout_status,bench_keepup_random_paused_cycles,0
bodrum_inr-timeout_status,bench_keepup_random_refused_cycles,644
bodrum_inr-timeout_status,bench_odd_gap_beat_1_cycles,897
bodrum_inr-timeout_status,bench_odd_gap_beat_200_cycles,897
bodrum_inr-timeout_status,bench_odd_gap_beat_2_cycles,897
bodrum_inr-timeout_status,bench_odd_gap_beat_3_cycles,897
bodrum_inr-timeout_status,bench_odd_gap_beat_5_cycles,897
bodrum_inr-timeout_status,bench_odd_gap_beat_9_cycles,897
bodrum_inr-timeout_status,bench_odd_gap_none_cycles,896
bodrum_inr-timeout_status,bench_one_row_room_cycles,448
bodrum_inr-timeout_status,bench_peer_major_beats_per_cycle,0.9624
bodrum_inr-timeout_status,bench_three_beat_start_cycles,895
bodrum_inr-timeout_status,bench_timeout_clear_step,25
bodrum_inr-timeout_status,bench_workload_random_end_ns,7689
bodrum_inr-timeout_status,cell_area_um2,2143
bodrum_inr-timeout_status,core_area_um2,129017
bodrum_inr-timeout_status,die_area_um2,130748
bodrum_inr-timeout_status,eco_changed_cells_pct,0
bodrum_inr-timeout_status,excepted_endpoints,340
bodrum_inr-timeout_status,exceptions,24
bodrum_inr-timeout_status,hold_slack_ns,0.012641
bodrum_inr-timeout_status,max_delays_ns,11.111
bodrum_inr-timeout_status,period_ns,1.111
bodrum_inr-timeout_status,power_mw,153.868
bodrum_inr-timeout_status,setup_slack_ns,0.097702
bodrum_inr-timeout_status,synth_cells,7191
bodrum_inr-timeout_status,timed_endpoints,13107
bodrum_inr-timeout_status,wire_length_um,215183
inr_slice,bench_dropped_beat_start_cycles,898
inr_slice,bench_dropped_cell_start_cycles,901
inr_slice,bench_eight_peer_beats_per_cycle,0.9688
inr_slice,bench_eight_peer_cell_major_beats_per_cycle,1
inr_slice,bench_eight_peer_peer_major_beats_per_cycle,0.9688
inr_slice,bench_eight_peer_random_beats_per_cycle,0.9993
inr_slice,bench_few_peer_beats_per_cycle,1
inr_slice,bench_fullrate_beats_per_cycle,1
inr_slice,bench_keepup_in_turn_beats_per_cycle,1
inr_slice,bench_keepup_in_turn_paused_cycles,0
inr_slice,bench_keepup_in_turn_refused_cycles,0
inr_slice,bench_keepup_lockstep_beats_per_cycle,0.9287
inr_slice,bench_keepup_lockstep_paused_cycles,694
inr_slice,bench_keepup_lockstep_refused_cycles,250
inr_slice,bench_keepup_random_beats_per_cycle,1
inr_slice,bench_keepup_random_paused_cycles,0
inr_slice,bench_keepup_random_refused_cycles,0
inr_slice,bench_odd_gap_beat_1_cycles,897
inr_slice,bench_odd_gap_beat_200_cycles,897
inr_slice,bench_odd_gap_beat_2_cycles,897
inr_slice,bench_odd_gap_beat_3_cycles,897
inr_slice,bench_odd_gap_beat_5_cycles,897
inr_slice,bench_odd_gap_beat_9_cycles,897
inr_slice,bench_odd_gap_none_cycles,896
inr_slice,bench_one_row_room_cycles,448
inr_slice,bench_peer_major_beats_per_cycle,0.9688
inr_slice,bench_three_beat_start_cycles,895
inr_slice,bench_workload_random_end_ns,8049
inr_slice,cell_area_um2,4775.43
inr_slice,core_area_um2,24177.3
inr_slice,die_area_um2,24667.3
inr_slice,excepted_endpoints,0
inr_slice,exceptions,2
inr_slice,hold_slack_ns,0.011961
inr_slice,period_ns,1.111
inr_slice,power_mw,36.3048
inr_slice,setup_slack_ns,0.141698
inr_slice,synth_cells,21524
inr_slice,timed_endpoints,30498
inr_slice,wire_length_um,198041
inr_slice-drain_priority,bench_drain_odd_gap_beats_per_cycle,0.9595
inr_slice-drain_priority,bench_drain_wait_bank1_longest_cycles,4
inr_slice-drain_priority,bench_drain_wait_longest_cycles,4
inr_slice-drain_priority,bench_drain_wait_three_beat_longest_cycles,4
inr_slice-drain_priority,bench_drain_wait_whole_cell_longest_cycles,4
inr_slice-drain_priority,bench_dropped_beat_start_cycles,898
inr_slice-drain_priority,bench_dropped_cell_start_cycles,901
inr_slice-drain_priority,bench_eight_peer_beats_per_cycle,0.9549
inr_slice-drain_priority,bench_eight_peer_cell_major_beats_per_cycle,0.9552
inr_slice-drain_priority,bench_eight_peer_peer_major_beats_per_cycle,0.9624
inr_slice-drain_priority,bench_eight_peer_random_beats_per_cycle,0.9549
inr_slice-drain_priority,bench_few_peer_beats_per_cycle,1
inr_slice-drain_priority,bench_fullrate_beats_per_cycle,0.9532
inr_slice-drain_priority,bench_fullrate_closing_beats_per_cycle,0.9459
inr_slice-drain_priority,bench_fullrate_quiet_cycles,63
inr_slice-drain_priority,bench_holed_stream_cycles,896
inr_slice-drain_priority,bench_keepup_in_turn_beats_per_cycle,0.9534
inr_slice-drain_priority,bench_keepup_in_turn_paused_cycles,0
inr_slice-drain_priority,bench_keepup_in_turn_refused_cycles,600
inr_slice-drain_priority,bench_keepup_lockstep_beats_per_cycle,0.9499
inr_slice-drain_priority,bench_keepup_lockstep_paused_cycles,0
inr_slice-drain_priority,bench_keepup_lockstep_refused_cycles,648
inr_slice-drain_priority,bench_keepup_random_beats_per_cycle,0.9514
inr_slice-drain_priority,bench_keepup_random_paused_cycles,0
inr_slice-drain_priority,bench_keepup_random_refused_cycles,628
inr_slice-drain_priority,bench_odd_gap_beat_1_cycles,897
inr_slice-drain_priority,bench_odd_gap_beat_200_cycles,897
inr_slice-drain_priority,bench_odd_gap_beat_2_cycles,897
inr_slice-drain_priority,bench_odd_gap_beat_3_cycles,897
inr_slice-drain_priority,bench_odd_gap_beat_5_cycles,897
inr_slice-drain_priority,bench_odd_gap_beat_9_cycles,897
inr_slice-drain_priority,bench_odd_gap_none_cycles,896
inr_slice-drain_priority,bench_one_row_room_cycles,448
inr_slice-drain_priority,bench_peer_major_beats_per_cycle,0.9624
inr_slice-drain_priority,bench_three_beat_start_cycles,895
inr_slice-drain_priority,bench_workload_random_end_ns,7689
inr_slice-drain_priority,cell_area_um2,4774.02
inr_slice-drain_priority,core_area_um2,24177.3
inr_slice-drain_priority,die_area_um2,24667.3
inr_slice-drain_priority,eco_changed_cells_pct,0.00356646
inr_slice-drain_priority,excepted_endpoints,0
inr_slice-drain_priority,exceptions,2
inr_slice-drain_priority,hold_slack_ns,0.011943
inr_slice-drain_priority,period_ns,1.111
inr_slice-drain_priority,power_mw,36.6447
inr_slice-drain_priority,setup_slack_ns,0.141589
inr_slice-drain_priority,synth_cells,21442
inr_slice-drain_priority,timed_endpoints,30514
inr_slice-drain_priority,wire_length_um,202359
inr_slot_ctrl,bench_dropped_beat_start_cycles,898
inr_slot_ctrl,bench_dropped_cell_start_cycles,901
inr_slot_ctrl,bench_eight_peer_beats_per_cycle,0.9688
inr_slot_ctrl,bench_eight_peer_cell_major_beats_per_cycle,1
inr_slot_ctrl,bench_eight_peer_peer_major_beats_per_cycle,0.9688
inr_slot_ctrl,bench_eight_peer_random_beats_per_cycle,0.9993
inr_slot_ctrl,bench_few_peer_beats_per_cycle,1
inr_slot_ctrl,bench_fullrate_beats_per_cycle,1
inr_slot_ctrl,bench_keepup_in_turn_beats_per_cycle,1
inr_slot_ctrl,bench_keepup_in_turn_paused_cycles,0
inr_slot_ctrl,bench_keepup_in_turn_refused_cycles,0
inr_slot_ctrl,bench_keepup_lockstep_beats_per_cycle,0.9287
inr_slot_ctrl,bench_keepup_lockstep_paused_cycles,694
inr_slot_ctrl,bench_keepup_lockstep_refused_cycles,250
inr_slot_ctrl,bench_keepup_random_beats_per_cycle,1
inr_slot_ctrl,bench_keepup_random_paused_cycles,0
inr_slot_ctrl,bench_keepup_random_refused_cycles,0
inr_slot_ctrl,bench_odd_gap_beat_1_cycles,897
inr_slot_ctrl,bench_odd_gap_beat_200_cycles,897
inr_slot_ctrl,bench_odd_gap_beat_2_cycles,897
inr_slot_ctrl,bench_odd_gap_beat_3_cycles,897
inr_slot_ctrl,bench_odd_gap_beat_5_cycles,897
inr_slot_ctrl,bench_odd_gap_beat_9_cycles,897
inr_slot_ctrl,bench_odd_gap_none_cycles,896
inr_slot_ctrl,bench_one_row_room_cycles,448
inr_slot_ctrl,bench_peer_major_beats_per_cycle,0.9688
inr_slot_ctrl,bench_three_beat_start_cycles,895
inr_slot_ctrl,bench_workload_random_end_ns,8049
inr_slot_ctrl,cell_area_um2,2335.79
inr_slot_ctrl,core_area_um2,4111.56
inr_slot_ctrl,die_area_um2,4332.24
inr_slot_ctrl,excepted_endpoints,0
inr_slot_ctrl,exceptions,2
inr_slot_ctrl,hold_slack_ns,0.011677
inr_slot_ctrl,period_ns,1.111
inr_slot_ctrl,power_mw,1.89291
inr_slot_ctrl,setup_slack_ns,0.209572
inr_slot_ctrl,synth_cells,13252
inr_slot_ctrl,timed_endpoints,12308
inr_slot_ctrl,wire_length_um,118836
