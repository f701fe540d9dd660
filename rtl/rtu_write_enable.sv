// ------------------------------------------------------------------
// rtu_write_enable.sv
// Ring write enables and the stop
// ------------------------------------------------------------------

module rtu_write_enable (
  input  logic       clk,
  input  logic       rst_n,

  // writer, S4
  input  logic       line_emit,
  input  logic [8:0] line_index,
  input  logic       line_last,
  input  logic       line_stop,
  input  logic       ring_start,
  input  logic       sync_write,
  input  logic       sync_half,
  input  logic       enter_write,
  input  logic       enter_half,

  // side-table writes and halves touched, S4
  output logic       table_sync,
  output logic       table_enter,
  output logic [1:0] half_write,

  // ring write, S5
  output logic       write_valid,
  output logic [8:0] write_line,
  output logic       write_close,

  // status
  output logic       stopped
);

  // A stopped ring takes nothing from the writer until the next start.
  logic accept;
  logic emit;

  assign accept      = ~stopped | ring_start;
  assign emit        = line_emit & accept;
  assign table_sync  = sync_write & accept;
  assign table_enter = enter_write & accept;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_write[h] = (emit        && line_index[8] == 1'(h))
                        || (table_sync  && sync_half     == 1'(h))
                        || (table_enter && enter_half    == 1'(h));
  end

  // The stop ends writing after the line that carries it. Without a
  // line it refers to the last line written, which write_line holds.
  // The close needs no gate, because the stop has closed the range and
  // a close finds nothing open until the next line is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_close <= 1'b0;
      stopped     <= 1'b0;
    end else begin
      write_valid <= emit;
      write_close <= line_last | line_stop;
      stopped     <= line_stop | (stopped & ~ring_start);
    end
  end

  // last line written, qualified by write_valid or a close
  always_ff @(posedge clk) begin
    if (emit)
      write_line <= line_index;
  end

endmodule
