// ------------------------------------------------------------------
// rtu_slice.sv
// Trace slice for one core
// ------------------------------------------------------------------

module rtu_slice
  import rtu_pkg::*;
(
  input  logic                   clk_trace,
  input  logic                   rst_n,

  // records and halt, north edge
  input  logic [LANES-1:0]       rec_valid,
  input  logic [LANES*RECORD_BITS-1:0] rec_data,
  output logic                   halt_req,

  // drain, south edge
  output logic [255:0]           drain_data,
  output logic                   drain_valid,
  output logic                   drain_last,
  output logic [4:0]             drain_lines,
  input  logic                   drain_grant,

  // register bus
  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_rvalid,
  output logic [31:0]            reg_rdata,

  // breakpoints and halt
  output logic [COMPARATORS-1:0] bp_hit,
  input  logic                   halt_in,

  // timestamp
  input  logic [47:0]            ts_value,
  input  logic                   ts_sync,

  // scan
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

endmodule
