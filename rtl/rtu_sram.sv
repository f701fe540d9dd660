// ------------------------------------------------------------------
// rtu_sram.sv
// Single-port 256x64 trace ring memory
// ------------------------------------------------------------------

module rtu_sram (
  input  logic        clk,
  input  logic        write_en,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic       access;
  logic [7:0] address;

  assign access  = write_en | read_en;
  assign address = write_en ? write_address : read_address;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (access),
    .we_in   (write_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
