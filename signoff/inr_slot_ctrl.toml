include = "signoff/inr_slot_ctrl.limits.toml"
design = "designs/inr_slot_ctrl.json"

[files]
synth = "build/inr_slot_ctrl/1_synth.v"
def = "build/inr_slot_ctrl/7_final.def"
gds = "build/inr_slot_ctrl/7_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/inr_slot_ctrl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inr_slot_ctrl.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# PORT BUDGETS
# Partition pins are registered on both sides, so each side has half the period, wire included.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Scan shift runs at 10 ns, and the chains' ends take 4 ns each way.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["rec_data[30]", "rec_data[31]", "rec_data[44]", "rec_data[45]", "rec_data[46]", "rec_data[47]", "rec_data[48]", "rec_data[49]", "rec_data[50]", "rec_data[51]", "rec_data[52]", "rec_data[53]", "rec_data[54]", "rec_data[55]", "rec_data[56]", "rec_data[57]", "rec_data[58]", "rec_data[59]", "rec_data[60]", "rec_data[61]", "rec_data[62]", "rec_data[63]"]
reason = "reserved bits of the completion record, driven to 0 as the event layout requires; bit 30 is the minimum-contributors flag, which the top sets"

# POWER
# The activity is the workload run's up to the end of its random interleave
# and that stream's drain: the stimulus of the power figures of the earlier
# releases, which the top's power target was set against. The cell-major and
# peer-major parts that follow it in the same run measure throughput only.
[power]
workload = "test=workload"
to_ns = "workload_random_end_ns"
