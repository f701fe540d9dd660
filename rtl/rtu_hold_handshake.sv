// ------------------------------------------------------------------
// rtu_hold_handshake.sv
// Trace FIFO hold request and acknowledge, one side
// ------------------------------------------------------------------

module rtu_hold_handshake (
  input  logic clk,
  input  logic rst_n,

  // other side, asynchronous
  input  logic peer_request,
  input  logic peer_acknowledge,

  // to the other side, from registers
  output logic request,
  output logic acknowledge,

  // this side must not move
  output logic hold
);

  logic       peer_request_seen;
  logic       peer_acknowledge_seen;
  logic [1:0] settle;

  rtu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (peer_request),
    .sync_out (peer_request_seen)
  );

  rtu_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (peer_acknowledge),
    .sync_out (peer_acknowledge_seen)
  );

  // own request, raised by reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b1;
    end else if (peer_acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // three more cycles after the acknowledge, so that the pointers have settled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd3;
    end else if (!request && settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  // The acknowledge rises at the same edge at which this side clears its
  // pointers, because hold follows the synchronized request directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= peer_request_seen;
    end
  end

  assign hold = request | (settle != 2'd0) | peer_request_seen;

endmodule
