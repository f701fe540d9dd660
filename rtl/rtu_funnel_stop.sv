// ------------------------------------------------------------------
// rtu_funnel_stop.sv
// Trace funnel stop for one slice column
// ------------------------------------------------------------------

module rtu_funnel_stop #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // north slice COLUMN
  input  logic [255:0] north_data,
  input  logic         north_valid,
  input  logic         north_last,
  input  logic [4:0]   north_lines,
  output logic         north_grant,

  // south slice COLUMN + 4
  input  logic [255:0] south_data,
  input  logic         south_valid,
  input  logic         south_last,
  input  logic [4:0]   south_lines,
  output logic         south_grant,

  // line counts toward the controller
  output logic [4:0]   north_lines_seen,
  output logic [4:0]   south_lines_seen,

  // bus from the east
  input  logic         east_valid,
  input  logic         east_last,
  input  logic [2:0]   east_slice,
  input  logic [255:0] east_data,

  // bus to the west
  output logic         west_valid,
  output logic         west_last,
  output logic [2:0]   west_slice,
  output logic [255:0] west_data,

  // grants from the west and on to the east
  input  logic         grant_valid,
  input  logic [2:0]   grant_slice,
  output logic         grant_east_valid,
  output logic [2:0]   grant_east_slice
);

  localparam logic [2:0] NORTH_SLICE = 3'(COLUMN);
  localparam logic [2:0] SOUTH_SLICE = 3'(COLUMN + 4);

  // grants to the column
  assign north_grant = grant_valid && grant_slice == NORTH_SLICE;
  assign south_grant = grant_valid && grant_slice == SOUTH_SLICE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_east_valid <= 1'b0;
      grant_east_slice <= 3'd0;
    end else begin
      grant_east_valid <= grant_valid;
      grant_east_slice <= grant_slice;
    end
  end

  // line counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_lines_seen <= 5'd0;
      south_lines_seen <= 5'd0;
    end else begin
      north_lines_seen <= north_lines;
      south_lines_seen <= south_lines;
    end
  end

  // Beats never meet at a stop, because the controller spaces bursts by
  // their round trip, so the merge is an OR of the valid inputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_last  <= 1'b0;
      west_slice <= 3'd0;
    end else begin
      west_valid <= north_valid | south_valid | east_valid;
      west_last  <= (north_valid & north_last) | (south_valid & south_last) | (east_valid & east_last);
      west_slice <= ({3{north_valid}} & NORTH_SLICE) | ({3{south_valid}} & SOUTH_SLICE) | ({3{east_valid}} & east_slice);
    end
  end

  always_ff @(posedge clk) begin
    west_data <= ({256{north_valid}} & north_data) | ({256{south_valid}} & south_data) | ({256{east_valid}} & east_data);
  end

  // Checks start once rst_n has been low for four cycles in a row,
  // since a random power-up state can pulse it low for fewer. These
  // two-state variables start at 0 in simulation and are not built.
  bit [3:0] reset_history;
  bit       checking;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], ~rst_n};
    checking      <= checking | (reset_history == 4'hF);
  end

  // one beat at a time
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (32'(north_valid) + 32'(south_valid) + 32'(east_valid) <= 1)
        else $error("rtu_funnel_stop: beats meet at column %0d", COLUMN);
    end
  end

endmodule
