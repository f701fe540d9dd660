// ------------------------------------------------------------------
// rtu_pkg.sv
// Shared sizes, record fields and packet codes
// ------------------------------------------------------------------

package rtu_pkg;

  // sizing
  localparam int COMPARATORS  = 4;
  localparam int SLICES       = 8;
  localparam int LANES        = 4;

  // commit record
  localparam int RECORD_BITS  = 258;
  localparam int PC_LSB       = 0;
  localparam int RW_VALID_BIT = 48;
  localparam int RW_INDEX_LSB = 49;
  localparam int RW_VALUE_LSB = 55;
  localparam int FLAGS_LSB    = 119;
  localparam int ST_ADDR_LSB  = 127;
  localparam int ST_DATA_LSB  = 175;
  localparam int ST_BE_LSB    = 239;
  localparam int EXC_BIT      = 247;
  localparam int INT_BIT      = 248;
  localparam int VECTOR_LSB   = 249;

  // byte stream
  localparam int LINE_BYTES    = 32;
  localparam int CHUNK_BYTES   = 48;
  localparam int WINDOW_BYTES  = 96;
  localparam int LANE_BYTES    = 35;
  localparam int RING_LINES    = 512;
  localparam int BLOCK_LINES   = 16;
  localparam int BLOCKS        = 32;

  // packet header bits [1:0]
  localparam logic [1:0] PKT_CONTROL     = 2'b00;
  localparam logic [1:0] PKT_INSTRUCTION = 2'b01;
  localparam logic [1:0] PKT_REGISTER    = 2'b10;
  localparam logic [1:0] PKT_STORE       = 2'b11;

  // control packet headers
  localparam logic [7:0] HDR_PAD       = 8'h00;
  localparam logic [7:0] HDR_OVERFLOW  = 8'h04;
  localparam logic [7:0] HDR_TIMESTAMP = 8'h08;
  localparam logic [7:0] HDR_SYNC      = 8'h0C;

  // control packet lengths in bytes
  localparam int OVERFLOW_BYTES  = 2;
  localparam int TIMESTAMP_BYTES = 7;
  localparam int SYNC_BYTES      = 13;

  // comparator field select
  localparam logic [2:0] FIELD_PC       = 3'd0;
  localparam logic [2:0] FIELD_ST_ADDR  = 3'd1;
  localparam logic [2:0] FIELD_ST_DATA  = 3'd2;
  localparam logic [2:0] FIELD_RW_VALUE = 3'd3;
  localparam logic [2:0] FIELD_VECTOR   = 3'd4;

  // latencies seen at the slice ports
  localparam int DRAIN_LATENCY = 3;
  localparam int REG_LATENCY   = 2;

endpackage
