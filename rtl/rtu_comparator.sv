// ------------------------------------------------------------------
// rtu_comparator.sv
// Masked breakpoint comparator across the four lanes
// ------------------------------------------------------------------

module rtu_comparator
  import rtu_pkg::*;
(
  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES-1:0]             lane_store,
  input  logic [LANES*RECORD_BITS-1:0] lane_data,
  input  logic [63:0]                  value,
  input  logic [63:0]                  mask,
  input  logic [2:0]                   field,
  input  logic [LANES-1:0]             lane_enable,
  output logic                         hit
);

  // field select, decoded once for all lanes
  logic       select_pc;
  logic       select_address;
  logic       select_data;
  logic       select_register;
  logic       select_vector;
  logic [63:0] masked_value;

  assign select_pc       = field == FIELD_PC;
  assign select_address  = field == FIELD_ST_ADDR;
  assign select_data     = field == FIELD_ST_DATA;
  assign select_register = field == FIELD_RW_VALUE;
  assign select_vector   = field == FIELD_VECTOR;
  assign masked_value    = value & mask;

  logic [LANES-1:0] lane_hit;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [RECORD_BITS-1:0] record;
    logic                   event_taken;
    logic [63:0]            selected;
    logic                   present;

    assign record      = lane_data[l*RECORD_BITS +: RECORD_BITS];
    assign event_taken = record[EXC_BIT] | record[INT_BIT];

    assign selected = ({64{select_pc}}       & 64'(record[PC_LSB +: 48]))
                    | ({64{select_address}}  & 64'(record[ST_ADDR_LSB +: 48]))
                    | ({64{select_data}}     & record[ST_DATA_LSB +: 64])
                    | ({64{select_register}} & record[RW_VALUE_LSB +: 64])
                    | ({64{select_vector}}   & 64'(record[VECTOR_LSB +: 9]));

    assign present = select_pc
                   | ((select_address | select_data) & lane_store[l])
                   | (select_register & record[RW_VALID_BIT])
                   | (select_vector & event_taken);

    assign lane_hit[l] = lane_valid[l] & lane_enable[l] & present & ((selected & mask) == masked_value);
  end

  assign hit = |lane_hit;

endmodule
