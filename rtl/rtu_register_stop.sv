// ------------------------------------------------------------------
// rtu_register_stop.sv
// Register bus stage for one slice column
// ------------------------------------------------------------------

module rtu_register_stop (
  input  logic        clk,
  input  logic        rst_n,

  // requests from the decoder
  input  logic        north_request,
  input  logic        south_request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,

  // register bus of the column's two slices
  output logic        north_valid,
  output logic        south_valid,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic        north_rvalid,
  input  logic [31:0] north_rdata,
  input  logic        south_rvalid,
  input  logic [31:0] south_rdata,

  // read data toward the decoder
  output logic [31:0] response
);

  // requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      south_valid <= 1'b0;
    end else begin
      north_valid <= north_request;
      south_valid <= south_request;
    end
  end

  always_ff @(posedge clk) begin
    write      <= request_write;
    address    <= request_address;
    write_data <= request_data;
  end

  // read data, zero unless a slice answers
  always_ff @(posedge clk) begin
    response <= ({32{north_rvalid}} & north_rdata) | ({32{south_rvalid}} & south_rdata);
  end

endmodule
