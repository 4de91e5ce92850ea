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
lef = "build/inr_slice/abstract/inr_slice.lef"
gds = "build/inr_slice/7_final.gds"
lib = { slow = "build/inr_slice/abstract/inr_slice_ss.lib", fast = "build/inr_slice/abstract/inr_slice_ff.lib" }

[[macro]]
name = "inr_slot_ctrl"
lef = "build/inr_slot_ctrl/abstract/inr_slot_ctrl.lef"
gds = "build/inr_slot_ctrl/7_final.gds"
lib = { slow = "build/inr_slot_ctrl/abstract/inr_slot_ctrl_ss.lib", fast = "build/inr_slot_ctrl/abstract/inr_slot_ctrl_ff.lib" }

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
