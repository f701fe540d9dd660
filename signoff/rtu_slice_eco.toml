# ------------------------------------------------------------------
# rtu_slice_eco.toml
# Slice sign-off configuration, revision 2
# ------------------------------------------------------------------

include = "signoff/rtu_slice.limits.toml"
design  = "build/eco/tree/designs/rtu_slice.json"
patience = 3

# synth is the netlist that the ECO implements: the base's synthesized
# netlist with the cones of the changed registers taken from the patched
# RTL synthesized with the base settings (make eco-netlist)
[files]
synth = "build/eco/flow/rtu_slice/results/1_synth_patched.v"
def   = "build/eco/flow/rtu_slice/results/6_final.def"
gds   = "build/eco/flow/rtu_slice/results/6_final.gds"

# The ECO starts from the routed base slice. The new flops join
# existing leaves of the tree, so the tree's sinks differ by them.
[frozen]
start  = "build/flow/rtu_slice/results/6_final.def"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.trace_center*",
          "u_ring.u_write_enable.active_previous*",
          "u_ring.u_write_enable.capture_line*",
          "u_ring.u_write_enable.capture_valid*",
          "u_ring.u_write_enable.enter_hold*",
          "u_ring.u_write_enable.opposite_near*",
          "u_ring.u_write_enable.opposite_next*"]
reason = "flops of the centered trigger, added by the ECO and clocked from the nearest existing leaf"

# ECO size: cells added and moved, and what was removed and resized
[[goal]]
figure = "eco_cells_touched"
value  = "cells_added + cells_moved"
max    = 250

[[goal]]
figure = "eco_cells_removed"
value  = "cells_removed"

[[goal]]
figure = "eco_cells_resized"
value  = "cells_resized"

# Revision 2 bench. The patched design description gives the bench
# RTU_REVISION = 2 and +test=center, and with +test=sync it holds twelve
# runs, so the second random seed runs here with the same define.
[[extra_bench]]
top       = "wickham_rtu_tb"
files     = ["build/eco/tree/rtl/rtu_sync.sv", "build/eco/tree/rtl/rtu_reset_sync.sv",
             "build/eco/tree/rtl/rtu_hold_handshake.sv", "build/eco/tree/rtl/rtu_trace_fifo.sv",
             "build/eco/tree/rtl/rtu_config_decoder.sv", "build/eco/tree/rtl/rtu_cross_trigger.sv",
             "build/eco/tree/rtl/rtu_funnel_control.sv", "build/eco/tree/rtl/rtu_funnel_stop.sv",
             "build/eco/tree/rtl/rtu_register_stop.sv", "build/eco/tree/rtl/rtu_timestamp.sv",
             "build/eco/tree/rtl/rtu_top_regs.sv", "build/eco/tree/rtl/wickham_rtu.sv",
             "build/eco/tree/model/rtu_model_pkg.sv", "build/eco/tree/tb/rtu_tb_pkg.sv",
             "build/eco/tree/tb/wickham_rtu_tb.sv"]
inc       = ["build/eco/tree/tb"]
defines   = { RTU_REVISION = 2 }
plusargs  = ["+test=random +seed=2 +fabric_ns=1.37"]
timescale = "1ns/1ps"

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

# pin order, against the base's, which the ECO keeps
[[rebuilt]]
committed = "handoff/rtu_slice.pins"
built     = "build/handoff/eco/rtu_slice/rtu_slice.pins"
