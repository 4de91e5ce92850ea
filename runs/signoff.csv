name,figure,value
bodrum_inr,bench_eight_peer_beats_per_cycle,1
bodrum_inr,bench_few_peer_beats_per_cycle,1
bodrum_inr,bench_fullrate_beats_per_cycle,1
bodrum_inr,cell_area_um2,2149.97
bodrum_inr,core_area_um2,129017
bodrum_inr,die_area_um2,130748
bodrum_inr,excepted_endpoints,340
bodrum_inr,exceptions,24
bodrum_inr,hold_slack_ns,0.008678
bodrum_inr,max_delays_ns,11.111
bodrum_inr,period_ns,1.111
bodrum_inr,power_mw,154.872
bodrum_inr,setup_slack_ns,0.070331
bodrum_inr,synth_cells,6996
bodrum_inr,timed_endpoints,12869
bodrum_inr,wire_length_um,215980
bodrum_inr-drain_priority,bench_drain_wait_longest_cycles,8
bodrum_inr-drain_priority,bench_eight_peer_beats_per_cycle,0.954
bodrum_inr-drain_priority,bench_few_peer_beats_per_cycle,1
bodrum_inr-drain_priority,bench_fullrate_beats_per_cycle,0.9532
bodrum_inr-drain_priority,bench_fullrate_closing_beats_per_cycle,0.9449
bodrum_inr-drain_priority,bench_fullrate_quiet_cycles,71
bodrum_inr-drain_priority,bench_holed_stream_cycles,896
bodrum_inr-drain_priority,cell_area_um2,2149.97
bodrum_inr-drain_priority,core_area_um2,129017
bodrum_inr-drain_priority,die_area_um2,130748
bodrum_inr-drain_priority,excepted_endpoints,340
bodrum_inr-drain_priority,exceptions,24
bodrum_inr-drain_priority,hold_slack_ns,0.008678
bodrum_inr-drain_priority,max_delays_ns,11.111
bodrum_inr-drain_priority,period_ns,1.111
bodrum_inr-drain_priority,power_mw,155.634
bodrum_inr-drain_priority,setup_slack_ns,0.070331
bodrum_inr-drain_priority,synth_cells,6996
bodrum_inr-drain_priority,timed_endpoints,12869
bodrum_inr-drain_priority,wire_length_um,215980
bodrum_inr-min_contributors,bench_drain_wait_longest_cycles,8
bodrum_inr-min_contributors,bench_eight_peer_beats_per_cycle,0.954
bodrum_inr-min_contributors,bench_few_peer_beats_per_cycle,1
bodrum_inr-min_contributors,bench_fullrate_beats_per_cycle,0.9532
bodrum_inr-min_contributors,bench_fullrate_closing_beats_per_cycle,0.9457
bodrum_inr-min_contributors,bench_fullrate_quiet_cycles,65
bodrum_inr-min_contributors,bench_holed_stream_cycles,896
bodrum_inr-min_contributors,cell_area_um2,2197.75
bodrum_inr-min_contributors,core_area_um2,129017
bodrum_inr-min_contributors,die_area_um2,130748
bodrum_inr-min_contributors,eco_changed_cells_pct,0
bodrum_inr-min_contributors,excepted_endpoints,340
bodrum_inr-min_contributors,exceptions,24
bodrum_inr-min_contributors,hold_slack_ns,0.008192
bodrum_inr-min_contributors,max_delays_ns,11.111
bodrum_inr-min_contributors,period_ns,1.111
bodrum_inr-min_contributors,power_mw,155.732
bodrum_inr-min_contributors,setup_slack_ns,0.066788
bodrum_inr-min_contributors,synth_cells,7174
bodrum_inr-min_contributors,timed_endpoints,13083
bodrum_inr-min_contributors,wire_length_um,226364
inr_slice,bench_eight_peer_beats_per_cycle,1
inr_slice,bench_few_peer_beats_per_cycle,1
inr_slice,bench_fullrate_beats_per_cycle,1
inr_slice,cell_area_um2,5430.64
inr_slice,core_area_um2,25059.9
inr_slice,die_area_um2,25524.6
inr_slice,excepted_endpoints,0
inr_slice,exceptions,2
inr_slice,hold_slack_ns,0.007878
inr_slice,period_ns,1.111
inr_slice,power_mw,36.7456
inr_slice,setup_slack_ns,0.054272
inr_slice,synth_cells,26831
inr_slice,timed_endpoints,27004
inr_slice,wire_length_um,244556
inr_slice-drain_priority,bench_drain_wait_longest_cycles,8
inr_slice-drain_priority,bench_eight_peer_beats_per_cycle,0.954
inr_slice-drain_priority,bench_few_peer_beats_per_cycle,1
inr_slice-drain_priority,bench_fullrate_beats_per_cycle,0.9532
inr_slice-drain_priority,bench_fullrate_closing_beats_per_cycle,0.9449
inr_slice-drain_priority,bench_fullrate_quiet_cycles,71
inr_slice-drain_priority,bench_holed_stream_cycles,896
inr_slice-drain_priority,cell_area_um2,5431.74
inr_slice-drain_priority,core_area_um2,25059.9
inr_slice-drain_priority,die_area_um2,25524.6
inr_slice-drain_priority,eco_changed_cells_pct,0
inr_slice-drain_priority,excepted_endpoints,0
inr_slice-drain_priority,exceptions,2
inr_slice-drain_priority,hold_slack_ns,0.007394
inr_slice-drain_priority,period_ns,1.111
inr_slice-drain_priority,power_mw,36.9534
inr_slice-drain_priority,setup_slack_ns,0.054236
inr_slice-drain_priority,synth_cells,26735
inr_slice-drain_priority,timed_endpoints,27020
inr_slice-drain_priority,wire_length_um,248716
inr_slot_ctrl,bench_eight_peer_beats_per_cycle,1
inr_slot_ctrl,bench_few_peer_beats_per_cycle,1
inr_slot_ctrl,bench_fullrate_beats_per_cycle,1
inr_slot_ctrl,cell_area_um2,2335.76
inr_slot_ctrl,core_area_um2,4120.66
inr_slot_ctrl,die_area_um2,4344.61
inr_slot_ctrl,excepted_endpoints,0
inr_slot_ctrl,exceptions,2
inr_slot_ctrl,hold_slack_ns,0.012089
inr_slot_ctrl,period_ns,1.111
inr_slot_ctrl,power_mw,1.8579
inr_slot_ctrl,setup_slack_ns,0.177027
inr_slot_ctrl,synth_cells,13252
inr_slot_ctrl,timed_endpoints,12294
inr_slot_ctrl,wire_length_um,122553
