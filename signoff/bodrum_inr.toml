include = "signoff/bodrum_inr.limits.toml"
design = "designs/bodrum_inr.json"

[files]
synth = "build/bodrum_inr/1_synth.v"
def = "build/bodrum_inr/7_final.def"
gds = "build/bodrum_inr/7_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bodrum_inr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bodrum_inr.shift.sdc"]

# PARTITIONS
[[macro]]
name = "inr_slice"
lef = "build/inr_slice/inr_slice.lef"
gds = "build/inr_slice/7_final.gds"
lib = { slow = "build/inr_slice/inr_slice.ss.lib", typical = "build/inr_slice/inr_slice.tt.lib", fast = "build/inr_slice/inr_slice.ff.lib" }

[[macro]]
name = "inr_slot_ctrl"
lef = "build/inr_slot_ctrl/inr_slot_ctrl.lef"
gds = "build/inr_slot_ctrl/7_final.gds"
lib = { slow = "build/inr_slot_ctrl/inr_slot_ctrl.ss.lib", typical = "build/inr_slot_ctrl/inr_slot_ctrl.tt.lib", fast = "build/inr_slot_ctrl/inr_slot_ctrl.ff.lib" }

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of its own domain"

# PORT BUDGETS
# The return handshakes take the budget of their interface.
[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "req_ready"
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "evt_ready"
modes = ["func"]
input_ns = [0.0, 0.555]

# The scan ports are quiet in the functional mode; the top's own chain on pclk (bit 39) is timed against pclk.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.050]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.250]

# The resets are asynchronous inputs, bounded by a maximum delay into their synchronizers.
[[timing.port]]
name = "*rst*n"
modes = ["func"]
input_ns = [0.0, 0.0]

# Scan shift runs at 10 ns, and the chains' ends take 4 ns each way.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
