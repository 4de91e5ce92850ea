name,figure,value
inr_slot_ctrl,cell_area_um2,2352.54
inr_slot_ctrl,core_area_um2,3930.3
inr_slot_ctrl,die_area_um2,4163.58
inr_slot_ctrl,hold_slack_ns,0.010515
inr_slot_ctrl,period_ns,1.111
inr_slot_ctrl,power_mw,1.87722
inr_slot_ctrl,setup_slack_ns,0.112001
inr_slot_ctrl,wire_length_um,122991
