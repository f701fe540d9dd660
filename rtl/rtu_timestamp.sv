// ------------------------------------------------------------------
// rtu_timestamp.sv
// Timestamp counter and its sync pulse
// ------------------------------------------------------------------

module rtu_timestamp #(
  parameter int COLUMNS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [4:0]                sync_shift,

  // counter, for the top registers
  output logic [47:0]               count,

  // one register stage for each column, so every slice sees the same value
  output logic [COLUMNS-1:0][47:0]  column_value,
  output logic [COLUMNS-1:0]        column_sync
);

  logic [30:0] sync_mask;
  logic        sync_due;
  logic        low_wraps;

  // Two 24-bit halves, the carry registered a cycle ahead, so that no
  // 48-bit increment sits in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= 48'd0;
      low_wraps <= 1'b0;
    end else begin
      count[23:0] <= count[23:0] + 24'd1;
      low_wraps   <= count[23:0] == 24'hFFFFFE;
      if (low_wraps) begin
        count[47:24] <= count[47:24] + 24'd1;
      end
    end
  end

  // low bits that must be zero
  always_comb begin
    for (int i = 0; i < 31; i++) begin
      sync_mask[i] = 5'(i) < sync_shift;
    end
  end

  assign sync_due = sync_shift != 5'd0 && (count[30:0] & sync_mask) == 31'd0;

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (!rst_n) begin
        column_value[c] <= 48'd0;
        column_sync[c]  <= 1'b0;
      end else begin
        column_value[c] <= count;
        column_sync[c]  <= sync_due;
      end
    end
  end

endmodule
