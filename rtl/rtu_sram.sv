// ------------------------------------------------------------------
// rtu_sram.sv
// Single-port 256x64 trace ring memory
// ------------------------------------------------------------------

module rtu_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic       access;
  logic [7:0] address;
  logic       ram_clk;

  assign access  = write_en | read_en;
  assign address = write_en ? write_address : read_address;

  // The macro draws its clock power on every edge, with or without an
  // access, so its clock runs only in cycles that access it.
  rtu_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (access),
    .we_in   (write_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // ----------------------------------------------------------------
  // checks
  // ----------------------------------------------------------------

  // The macro must see a clock edge in exactly the cycles in which it
  // is accessed. A gate held open changes no output, only the power,
  // so only this check shows it. Each clk edge compares the macro's
  // edges at the previous clk edge with the access sampled there.
  // Checks start once rst_n has been low for four cycles in a row, as
  // in the ring, since the power-up state is random. These variables
  // are not built, and rst_n serves only them.
  bit [3:0]  reset_history;
  bit        checking;
  bit [31:0] ram_edges;
  bit [31:0] edges_seen;
  logic      access_seen;
  logic      scan_seen;

  always_ff @(posedge ram_clk) begin
    ram_edges <= ram_edges + 32'd1;
  end

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], ~rst_n};
    checking      <= checking | (reset_history == 4'hF);
    edges_seen    <= ram_edges;
    access_seen   <= access;
    scan_seen     <= scan_en;
    if (checking && rst_n && !scan_seen && !scan_en && (access_seen == 1'b0 || access_seen == 1'b1)) begin
      assert (ram_edges - edges_seen == 32'(access_seen))
        else $error("rtu_sram: %0d clock edges in a cycle with access %b", ram_edges - edges_seen, access_seen);
    end
  end

endmodule
