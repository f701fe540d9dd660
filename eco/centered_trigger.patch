# ------------------------------------------------------------------
# centered_trigger.patch
# Revision 2, centered trigger of the ring
# ------------------------------------------------------------------
#
# Applied with patch -p1 to a copy of the base tree (make eco-tree).

diff --git a/rtl/rtu_ring.sv b/rtl/rtu_ring.sv
index 677ad27..e7c2c70 100644
--- a/rtl/rtu_ring.sv
+++ b/rtl/rtu_ring.sv
@@ -17,6 +17,14 @@ module rtu_ring
   input  logic                      line_last,
   input  logic                      line_stop,
   input  logic                      ring_start,
+  input  logic                      ring_mode,
+  input  logic [1:0]                sync_ahead,
+
+  // centered trigger
+  input  logic                      center,
+  input  logic                      writer_active,
+  output logic                      capture_valid,
+  output logic [8:0]                capture_line,
 
   // ring writes that went ahead, to the drain
   output logic [1:0]                half_write,
@@ -50,24 +58,30 @@ module rtu_ring
   logic [LINE_BYTES*8-1:0] write_data;
 
   rtu_write_enable u_write_enable (
-    .clk         (clk),
-    .rst_n       (rst_n),
-    .line_emit   (line_emit),
-    .line_index  (line_index),
-    .line_last   (line_last),
-    .line_stop   (line_stop),
-    .ring_start  (ring_start),
-    .sync_write  (sync_write),
-    .sync_half   (sync_block[4]),
-    .enter_write (enter_write),
-    .enter_half  (enter_block[4]),
-    .table_sync  (table_sync),
-    .table_enter (table_enter),
-    .half_write  (half_write),
-    .write_valid (write_valid),
-    .write_line  (write_line),
-    .write_close (write_close),
-    .stopped     (stopped)
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .line_emit     (line_emit),
+    .line_index    (line_index),
+    .line_last     (line_last),
+    .line_stop     (line_stop),
+    .ring_start    (ring_start),
+    .ring_mode     (ring_mode),
+    .sync_write    (sync_write),
+    .sync_half     (sync_block[4]),
+    .sync_ahead    (sync_ahead),
+    .enter_write   (enter_write),
+    .enter_half    (enter_block[4]),
+    .center        (center),
+    .writer_active (writer_active),
+    .table_sync    (table_sync),
+    .table_enter   (table_enter),
+    .half_write    (half_write),
+    .write_valid   (write_valid),
+    .write_line    (write_line),
+    .write_close   (write_close),
+    .stopped       (stopped),
+    .capture_valid (capture_valid),
+    .capture_line  (capture_line)
   );
 
   always_ff @(posedge clk) begin
diff --git a/rtl/rtu_slice.sv b/rtl/rtu_slice.sv
index 728a664..999462b 100644
--- a/rtl/rtu_slice.sv
+++ b/rtl/rtu_slice.sv
@@ -81,6 +81,7 @@ module rtu_slice
 
   logic                          trace_enable;
   logic                          trace_mode;
+  logic                          trace_center;
   logic [COMPARATORS*64-1:0]     cmp_value;
   logic [COMPARATORS*64-1:0]     cmp_mask;
   logic [COMPARATORS*3-1:0]      cmp_field;
@@ -163,7 +164,7 @@ module rtu_slice
   );
 
   // ----------------------------------------------------------------
-  // ring, write enables and stop, S5
+  // ring, write enables, stop and capture, S5
   // ----------------------------------------------------------------
 
   logic [1:0]              half_write;
@@ -171,6 +172,8 @@ module rtu_slice
   logic [8:0]              write_line;
   logic                    write_close;
   logic                    stopped;
+  logic                    capture_valid;
+  logic [8:0]              capture_line;
   logic                    read_en;
   logic [8:0]              read_line;
   logic [LINE_BYTES*8-1:0] read_data;
@@ -179,31 +182,37 @@ module rtu_slice
   logic [8:0]              table_offset;
 
   rtu_ring u_ring (
-    .clk          (clk_trace),
-    .rst_n        (rst_q),
-    .scan_en      (scan_en),
-    .line_emit    (line_emit),
-    .line_index   (line_index),
-    .line_data    (line_data),
-    .line_last    (line_last),
-    .line_stop    (line_stop),
-    .ring_start   (ring_start),
-    .half_write   (half_write),
-    .write_valid  (write_valid),
-    .write_line   (write_line),
-    .write_close  (write_close),
-    .stopped      (stopped),
-    .read_en      (read_en),
-    .read_line    (read_line),
-    .read_data    (read_data),
-    .sync_write   (sync_write),
-    .sync_block   (sync_block),
-    .sync_offset  (sync_offset),
-    .enter_write  (enter_write),
-    .enter_block  (enter_block),
-    .table_block  (table_block),
-    .table_valid  (table_valid),
-    .table_offset (table_offset)
+    .clk           (clk_trace),
+    .rst_n         (rst_q),
+    .scan_en       (scan_en),
+    .line_emit     (line_emit),
+    .line_index    (line_index),
+    .line_data     (line_data),
+    .line_last     (line_last),
+    .line_stop     (line_stop),
+    .ring_start    (ring_start),
+    .ring_mode     (ring_mode),
+    .sync_ahead    (chunk_offset[6:5]),
+    .center        (trace_center),
+    .writer_active (writer_active),
+    .capture_valid (capture_valid),
+    .capture_line  (capture_line),
+    .half_write    (half_write),
+    .write_valid   (write_valid),
+    .write_line    (write_line),
+    .write_close   (write_close),
+    .stopped       (stopped),
+    .read_en       (read_en),
+    .read_line     (read_line),
+    .read_data     (read_data),
+    .sync_write    (sync_write),
+    .sync_block    (sync_block),
+    .sync_offset   (sync_offset),
+    .enter_write   (enter_write),
+    .enter_block   (enter_block),
+    .table_block   (table_block),
+    .table_valid   (table_valid),
+    .table_offset  (table_offset)
   );
 
   // ----------------------------------------------------------------
@@ -255,6 +264,7 @@ module rtu_slice
     .reg_rdata     (reg_rdata),
     .trace_enable  (trace_enable),
     .trace_mode    (trace_mode),
+    .trace_center  (trace_center),
     .flush_write   (flush_write),
     .cmp_value     (cmp_value),
     .cmp_mask      (cmp_mask),
@@ -266,6 +276,8 @@ module rtu_slice
     .writer_active (writer_active),
     .stopped       (stopped),
     .stop_line     (write_line),
+    .capture_valid (capture_valid),
+    .capture_line  (capture_line),
     .blocks_ready  (blocks_ready),
     .dropped       (dropped),
     .lost_lines    (lost_lines)
diff --git a/rtl/rtu_slice_regs.sv b/rtl/rtu_slice_regs.sv
index 1c68e08..6661bcb 100644
--- a/rtl/rtu_slice_regs.sv
+++ b/rtl/rtu_slice_regs.sv
@@ -21,6 +21,7 @@ module rtu_slice_regs
   // control
   output logic                      trace_enable,
   output logic                      trace_mode,
+  output logic                      trace_center,
   output logic                      flush_write,
 
   // comparators
@@ -36,6 +37,8 @@ module rtu_slice_regs
   input  logic                      writer_active,
   input  logic                      stopped,
   input  logic [8:0]                stop_line,
+  input  logic                      capture_valid,
+  input  logic [8:0]                capture_line,
   input  logic [5:0]                blocks_ready,
   input  logic [2:0]                dropped,
   input  logic [31:0]               lost_lines
@@ -46,6 +49,7 @@ module rtu_slice_regs
   localparam logic [7:0] ADDR_STOP    = 8'h02;
   localparam logic [7:0] ADDR_DROPPED = 8'h03;
   localparam logic [7:0] ADDR_LOST    = 8'h04;
+  localparam logic [7:0] ADDR_CAPTURE = 8'h05;
   localparam logic [7:0] ADDR_CMP     = 8'h10;
 
   // ----------------------------------------------------------------
@@ -87,11 +91,13 @@ module rtu_slice_regs
     if (!rst_n) begin
       trace_enable <= 1'b0;
       trace_mode   <= 1'b0;
+      trace_center <= 1'b0;
       flush_write  <= 1'b0;
     end else begin
       if (ctrl_write) begin
         trace_enable <= request_data[0];
         trace_mode   <= request_data[1];
+        trace_center <= request_data[4];
       end
       flush_write  <= ctrl_write & request_data[2];
     end
@@ -164,17 +170,18 @@ module rtu_slice_regs
   // read
   // ----------------------------------------------------------------
 
-  // Unmapped addresses and CAPTURE read 0. STOP reads 0 until the
-  // ring stops, since its line register follows every write before.
+  // Unmapped addresses read 0. STOP reads 0 until the ring stops,
+  // since its line register follows every write before.
   logic [31:0] read_value;
 
   always_comb begin
     read_value = '0;
-    read_value |= {32{request_addr == ADDR_CTRL}}    & {30'd0, trace_mode, trace_enable};
+    read_value |= {32{request_addr == ADDR_CTRL}}    & {27'd0, trace_center, 2'd0, trace_mode, trace_enable};
     read_value |= {32{request_addr == ADDR_STATUS}}  & {10'd0, blocks_ready, 5'd0, stopped, writer_active, next_line};
     read_value |= {32{request_addr == ADDR_STOP && stopped}} & {1'b1, 22'd0, stop_line};
     read_value |= {32{request_addr == ADDR_DROPPED}} & dropped_records;
     read_value |= {32{request_addr == ADDR_LOST}}    & lost_lines;
+    read_value |= {32{request_addr == ADDR_CAPTURE && capture_valid}} & {1'b1, 22'd0, capture_line};
     for (int k = 0; k < COMPARATORS; k++)
       for (int w = 0; w < CMP_WORDS; w++)
         read_value |= {32{request_addr == ADDR_CMP + 8'(8 * k + w)}} & cmp_word[k][w];
diff --git a/rtl/rtu_top_regs.sv b/rtl/rtu_top_regs.sv
index 0676d47..5523fe0 100644
--- a/rtl/rtu_top_regs.sv
+++ b/rtl/rtu_top_regs.sv
@@ -34,7 +34,7 @@ module rtu_top_regs
   localparam logic [7:0] ADDRESS_HALT    = 8'h04;
   localparam logic [7:0] ADDRESS_XTRIG   = 8'h10;
 
-  localparam logic [31:0] IDENTITY = {16'h5754, 8'd1, 8'(COMPARATORS)};
+  localparam logic [31:0] IDENTITY = {16'h5754, 8'd2, 8'(COMPARATORS)};
 
   // slices 0 to 3 in the low word, 4 to 7 in the high word
   localparam int HALF = SLICES / 2;
diff --git a/rtl/rtu_write_enable.sv b/rtl/rtu_write_enable.sv
index 3cd7096..b6f70fb 100644
--- a/rtl/rtu_write_enable.sv
+++ b/rtl/rtu_write_enable.sv
@@ -1,6 +1,6 @@
 // ------------------------------------------------------------------
 // rtu_write_enable.sv
-// Ring write enables and the stop
+// Ring write enables, the stop and the centered trigger
 // ------------------------------------------------------------------
 
 module rtu_write_enable (
@@ -13,11 +13,17 @@ module rtu_write_enable (
   input  logic       line_last,
   input  logic       line_stop,
   input  logic       ring_start,
+  input  logic       ring_mode,
   input  logic       sync_write,
   input  logic       sync_half,
+  input  logic [1:0] sync_ahead,
   input  logic       enter_write,
   input  logic       enter_half,
 
+  // centered trigger
+  input  logic       center,
+  input  logic       writer_active,
+
   // side-table writes and halves touched, S4
   output logic       table_sync,
   output logic       table_enter,
@@ -29,17 +35,102 @@ module rtu_write_enable (
   output logic       write_close,
 
   // status
-  output logic       stopped
+  output logic       stopped,
+  output logic       capture_valid,
+  output logic [8:0] capture_line
 );
 
   // A stopped ring takes nothing from the writer until the next start.
   logic accept;
   logic emit;
 
-  assign accept      = ~stopped | ring_start;
-  assign emit        = line_emit & accept;
-  assign table_sync  = sync_write & accept;
-  assign table_enter = enter_write & accept;
+  assign accept = ~stopped | ring_start;
+  assign emit   = line_emit & accept;
+
+  // ----------------------------------------------------------------
+  // centered trigger
+  // ----------------------------------------------------------------
+
+  // writer activity of the cycle before, which tells the stop line of
+  // a hit from that of a trace disable
+  logic active_previous;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      active_previous <= 1'b0;
+    else
+      active_previous <= writer_active;
+  end
+
+  // A capture in the cycle of a start belongs to the new trace, which
+  // ring_mode already describes, so the start clears only an older one.
+  logic captured;
+  logic stop_kept;
+  logic capture;
+
+  assign captured  = capture_valid & ~ring_start;
+  assign stop_kept = active_previous & (captured | (ring_mode & center));
+  assign capture   = line_stop & accept & ~captured & ring_mode & center & active_previous;
+
+  // The line before the opposite point is found by one compare. Lines
+  // are taken in order from there, so the gates of the last two lines
+  // are registers and stay off the enable path of the side table.
+  logic [8:0] before_opposite;
+  logic       near_start;
+  logic       opposite_near;
+  logic       opposite_next;
+  logic       enter_hold;
+  logic       opposite_end;
+  logic       ending;
+
+  assign before_opposite = {~capture_line[8], capture_line[7:0]} - 9'd2;
+  assign near_start      = capture_valid & (line_index == before_opposite);
+  assign opposite_end    = emit & opposite_next;
+  assign ending          = (line_stop & ~stop_kept) | opposite_end;
+
+  // Block starts above the opposite point are reached from line T - 1
+  // only when T ends its block, and from T when T is one of the last
+  // two lines of its block.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      opposite_near <= 1'b0;
+      opposite_next <= 1'b0;
+      enter_hold    <= 1'b0;
+    end else if (ring_start || ending) begin
+      opposite_near <= 1'b0;
+      opposite_next <= 1'b0;
+      enter_hold    <= 1'b0;
+    end else if (emit) begin
+      opposite_near <= near_start | (opposite_near & ~opposite_next);
+      opposite_next <= opposite_near & ~opposite_next;
+      enter_hold    <= (near_start & capture_line[3:0] == 4'hF)
+                    || (opposite_near & ~opposite_next & capture_line[3:1] == 3'h7);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      capture_valid <= 1'b0;
+    else
+      capture_valid <= capture | captured;
+  end
+
+  always_ff @(posedge clk) begin
+    if (capture)
+      capture_line <= line_index;
+  end
+
+  // ----------------------------------------------------------------
+  // write enables
+  // ----------------------------------------------------------------
+
+  // Near the opposite point a sync packet one or two lines ahead of
+  // the line taken lies past T, and so does every block entered.
+  logic sync_past;
+
+  assign sync_past   = (opposite_near & sync_ahead[1]) | (opposite_next & sync_ahead[0]);
+  assign table_sync  = sync_write & accept & ~sync_past;
+  assign table_enter = enter_write & accept & ~enter_hold;
 
   for (genvar h = 0; h < 2; h++) begin : g_half
     assign half_write[h] = (emit        && line_index[8] == 1'(h))
@@ -49,8 +140,9 @@ module rtu_write_enable (
 
   // The stop ends writing after the line that carries it. Without a
   // line it refers to the last line written, which write_line holds.
-  // The close needs no gate, because the stop has closed the range and
-  // a close finds nothing open until the next line is taken.
+  // A captured line or a later hit keeps the range open. The close
+  // needs no gate, because the stop has closed the range and a close
+  // finds nothing open until the next line is taken.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_valid <= 1'b0;
@@ -58,8 +150,8 @@ module rtu_write_enable (
       stopped     <= 1'b0;
     end else begin
       write_valid <= emit;
-      write_close <= line_last | line_stop;
-      stopped     <= line_stop | (stopped & ~ring_start);
+      write_close <= line_last | ending;
+      stopped     <= ending | (stopped & ~ring_start);
     end
   end
 
