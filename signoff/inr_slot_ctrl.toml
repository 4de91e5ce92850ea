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
