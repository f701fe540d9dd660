# ------------------------------------------------------------------
# wickham_rtu.toml
# Top-level sign-off configuration
# ------------------------------------------------------------------

include  = "signoff/wickham_rtu.limits.toml"
design   = "design.json"
patience = 4

# the slice's views; CI points them at the placed slice's
[vars]
slice_views = "build/flow/rtu_slice/views"

[files]
synth = "build/flow/wickham_rtu/results/1_synth.v"
def   = "build/flow/wickham_rtu/results/6_final.def"
gds   = "build/flow/wickham_rtu/results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/wickham_rtu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wickham_rtu_shift.sdc"]

# hardened slice
[[macro]]
name = "rtu_slice"
lef  = "$slice_views/rtu_slice.lef"
gds  = "build/flow/rtu_slice/results/6_final.gds"
lib  = { slow = "$slice_views/rtu_slice_slow.lib", typical = "$slice_views/rtu_slice_typical.lib", fast = "$slice_views/rtu_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_trace_n", "rst_fabric_n"]
reason = "reset pins, asynchronous at the pins and synchronized in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo*"]
reason = "Gray-coded FIFO pointers and the hold request and acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo*"]
reason = "FIFO entries, read only behind a synchronized write pointer"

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
