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

# port budgets, split from the top's (see constraints/rtu_slice_func.sdc)
[[timing.port]]
name      = "rec*"
modes     = ["func"]
input_ns  = [0.0, 0.485]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "halt_req"
modes     = ["func"]
output_ns = [0.0, 0.490]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan*"
modes     = ["func"]
input_ns  = [0.0, 0.655]
output_ns = [0.0, 0.655]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ring memories
[[macro]]
name = "fakeram_256x64"

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# power from the steady part of the workload, without its drain
[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# pin order, against the one that make handoff writes
[[rebuilt]]
committed = "handoff/rtu_slice.pins"
built     = "build/handoff/base/rtu_slice/rtu_slice.pins"
