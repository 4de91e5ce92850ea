include = "signoff/inr_slice.limits.toml"
design = "designs/inr_slice.json"

[files]
synth = "build/inr_slice/1_synth.v"
def = "build/inr_slice/7_final.def"
gds = "build/inr_slice/7_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/inr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inr_slice.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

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

# DERIVATIVE TARGETS
# Release 2.0 keeps at least release 1.1's slice setup slack at SS (+54.3 ps).
[[goal]]
figure = "setup_slack_ns"
min = 0.0543

# Release 2.0 holds each slice to 30,500 placed cells.
[[goal]]
figure = "placed_cells"
max = 30500

# POWER
# The activity is the workload run's up to the end of its random interleave
# and that stream's drain: the stimulus of the power figures of the earlier
# releases, which the top's power target was set against. The cell-major and
# peer-major parts that follow it in the same run measure throughput only.
[power]
workload = "test=workload"
to_ns = "workload_random_end_ns"
