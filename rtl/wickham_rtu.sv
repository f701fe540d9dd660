// ------------------------------------------------------------------
// wickham_rtu.sv
// Retirement trace unit of one eight-core cluster
// ------------------------------------------------------------------

module wickham_rtu
  import rtu_pkg::*;
(
  input  logic          clk_trace,
  input  logic          rst_trace_n,
  input  logic          clk_fabric,
  input  logic          rst_fabric_n,

  // records, north for cores 0 to 3, south for 4 to 7
  input  logic [3:0]    rec0_valid,
  input  logic [1031:0] rec0_data,
  input  logic [3:0]    rec1_valid,
  input  logic [1031:0] rec1_data,
  input  logic [3:0]    rec2_valid,
  input  logic [1031:0] rec2_data,
  input  logic [3:0]    rec3_valid,
  input  logic [1031:0] rec3_data,
  input  logic [3:0]    rec4_valid,
  input  logic [1031:0] rec4_data,
  input  logic [3:0]    rec5_valid,
  input  logic [1031:0] rec5_data,
  input  logic [3:0]    rec6_valid,
  input  logic [1031:0] rec6_data,
  input  logic [3:0]    rec7_valid,
  input  logic [1031:0] rec7_data,

  // halts
  output logic [7:0]    halt_req,

  // configuration packets
  input  logic          cfg_in_valid,
  input  logic [31:0]   cfg_in_data,
  output logic          cfg_in_ready,
  output logic          cfg_out_valid,
  output logic [31:0]   cfg_out_data,
  input  logic          cfg_out_ready,

  // trace output, fabric clock
  output logic          trace_valid,
  output logic [255:0]  trace_data,
  input  logic          trace_ready,

  // scan
  input  logic          scan_en,
  input  logic [33:0]   scan_in,
  output logic [33:0]   scan_out
);

endmodule
