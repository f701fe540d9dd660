// ------------------------------------------------------------------
// rtu_lane_layout.sv
// Instruction, register and store packets of one lane
// ------------------------------------------------------------------

module rtu_lane_layout
  import rtu_pkg::*;
(
  input  logic [RECORD_BITS-1:0]  record,
  input  logic [2:0]              pc_length,
  input  logic [47:0]             pc_delta,
  input  logic [2:0]              address_length,
  input  logic [47:0]             address_delta,
  output logic [LANE_BYTES*8-1:0] lane_bytes
);

  logic        register_write;
  logic        store;
  logic        event_taken;

  assign register_write = record[RW_VALID_BIT];
  assign store          = |record[ST_BE_LSB +: 8];
  assign event_taken    = record[EXC_BIT] | record[INT_BIT];

  // instruction header and PC delta; delta bytes above pc_length are zero
  logic [7:0]  instruction_header;
  logic [55:0] instruction_head;

  assign instruction_header = {pc_length, event_taken, store, register_write, PKT_INSTRUCTION};
  assign instruction_head   = {pc_delta, instruction_header};

  // store packet
  logic [7:0]   store_header;
  logic [111:0] store_data;
  logic [127:0] store_packet;

  assign store_header = {address_length, 3'b000, PKT_STORE};
  assign store_data   = {48'd0, record[ST_DATA_LSB +: 64]} << {address_length, 3'b000};
  assign store_packet = store ? ({store_data, 16'd0} | {64'd0, address_delta, record[ST_BE_LSB +: 8], store_header})
                              : 128'd0;

  // register and store packets
  logic [71:0]  register_packet;
  logic [199:0] data_packets;

  assign register_packet = {record[RW_VALUE_LSB +: 64], record[RW_INDEX_LSB +: 6], PKT_REGISTER};
  assign data_packets    = register_write ? {store_packet, register_packet} : {72'd0, store_packet};

  // flags, event bytes and the packets behind them
  logic [15:0]  event_bytes;
  logic [223:0] tail;

  assign event_bytes = {5'd0, record[INT_BIT], record[EXC_BIT], record[VECTOR_LSB +: 9]};
  assign tail        = event_taken ? {data_packets, event_bytes, record[FLAGS_LSB +: 8]}
                                   : {16'd0, data_packets, record[FLAGS_LSB +: 8]};

  // tail follows the PC delta
  logic [LANE_BYTES*8-1:0] tail_placed;

  assign tail_placed = (LANE_BYTES*8)'({tail, 8'd0}) << {pc_length, 3'b000};
  assign lane_bytes  = tail_placed | (LANE_BYTES*8)'(instruction_head);

endmodule
