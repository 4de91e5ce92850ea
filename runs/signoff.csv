name,figure,value
bodrum_inr,bench_eight_peer_beats_per_cycle,1
bodrum_inr,bench_few_peer_beats_per_cycle,1
bodrum_inr,bench_fullrate_beats_per_cycle,1
bodrum_inr,cell_area_um2,2168.28
bodrum_inr,core_area_um2,128717
bodrum_inr,die_area_um2,130439
bodrum_inr,excepted_endpoints,392
bodrum_inr,exceptions,19
bodrum_inr,hold_slack_ns,0.013172
bodrum_inr,max_delays_ns,11.111
bodrum_inr,period_ns,1.111
bodrum_inr,power_mw,152.723
bodrum_inr,setup_slack_ns,0.044813
bodrum_inr,timed_endpoints,15605
bodrum_inr,wire_length_um,214905
inr_slice,bench_eight_peer_beats_per_cycle,1
inr_slice,bench_few_peer_beats_per_cycle,1
inr_slice,bench_fullrate_beats_per_cycle,1
inr_slice,cell_area_um2,5392.17
inr_slice,core_area_um2,25059.9
inr_slice,die_area_um2,25524.6
inr_slice,excepted_endpoints,0
inr_slice,exceptions,1
inr_slice,hold_slack_ns,0.00952
inr_slice,period_ns,1.111
inr_slice,power_mw,36.3743
inr_slice,setup_slack_ns,0.056388
inr_slice,timed_endpoints,33445
inr_slice,wire_length_um,234204
inr_slot_ctrl,bench_eight_peer_beats_per_cycle,1
inr_slot_ctrl,bench_few_peer_beats_per_cycle,1
inr_slot_ctrl,bench_fullrate_beats_per_cycle,1
inr_slot_ctrl,cell_area_um2,2352.54
inr_slot_ctrl,core_area_um2,3930.3
inr_slot_ctrl,die_area_um2,4163.58
inr_slot_ctrl,excepted_endpoints,0
inr_slot_ctrl,exceptions,1
inr_slot_ctrl,hold_slack_ns,0.010515
inr_slot_ctrl,period_ns,1.111
inr_slot_ctrl,power_mw,1.87722
inr_slot_ctrl,setup_slack_ns,0.112001
inr_slot_ctrl,timed_endpoints,15347
inr_slot_ctrl,wire_length_um,122991
