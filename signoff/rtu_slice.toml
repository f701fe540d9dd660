# ------------------------------------------------------------------
# rtu_slice.toml
# Slice sign-off configuration
# ------------------------------------------------------------------

include = "signoff/rtu_slice.limits.toml"
design  = "designs/rtu_slice.json"
patience = 3

[files]
synth = "build/flow/rtu_slice/results/1_synth.v"
def   = "build/flow/rtu_slice/results/6_final.def"
gds   = "build/flow/rtu_slice/results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/rtu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtu_slice_shift.sdc"]

# ring memories
[[macro]]
name = "fakeram_256x64"

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"
