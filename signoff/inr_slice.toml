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
