diff -ruN a/rtl/molonglo.sv b/rtl/molonglo.sv
--- a/rtl/molonglo.sv
+++ b/rtl/molonglo.sv
@@ -115,6 +115,8 @@
   logic         fifo_valid;
   logic         stall;
   logic         fifo_busy;
+  // STALLS
+  logic [31:0]  stalls_gray;
 
   reset_sync u_reset_sync (
     .clk           (clk),
@@ -142,6 +144,7 @@
     .reg_ack          (reg_ack),
     .reg_rdata        (reg_rdata),
     .busy             (busy),
+    .stalls_gray      (stalls_gray),
     .ctrl_enable      (ctrl_enable),
     .ctrl_rate        (ctrl_rate),
     .ctrl_last_column (ctrl_last_column)
@@ -316,6 +319,17 @@
     .busy       (fifo_busy)
   );
 
+  // back-pressure count for STALLS, taken before the rst_n gating of out_valid
+  stall_counter u_stall_counter (
+    .clk        (clk),
+    .reset      (reset),
+    .rst_reg_n  (rst_reg_n),
+    .scan_en    (scan_en),
+    .fifo_valid (fifo_valid),
+    .out_ready  (out_ready),
+    .count_gray (stalls_gray)
+  );
+
   // no transfer while the clk reset is asserted
   assign out_valid = fifo_valid & rst_n;
 
diff -ruN a/rtl/reg_block.sv b/rtl/reg_block.sv
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -1,4 +1,4 @@
-// Register port on clk_reg with CTRL, STATUS and INFO
+// Register port on clk_reg with CTRL, STATUS, INFO and STALLS
 module reg_block #(
   parameter int LANES = 6
 ) (
@@ -16,6 +16,7 @@
   output logic [31:0] reg_rdata,
 
   input  logic        busy,
+  input  logic [31:0] stalls_gray,
   output logic        ctrl_enable,
   output logic [3:0]  ctrl_rate,
   output logic [5:0]  ctrl_last_column
@@ -39,6 +40,8 @@
   logic        busy_sync;
   logic [6:0]  ctrl_columns;
   logic [31:0] selected;
+  logic [31:0] stalls_sync_gray;
+  logic [31:0] stalls;
 
   sync_2ff u_busy_sync (
     .clk      (clk_reg),
@@ -47,6 +50,21 @@
     .data_out (busy_sync)
   );
 
+  // The STALLS count arrives in Gray code, so a bit caught changing gives
+  // one of two neighbouring counts
+  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_stalls_sync
+    sync_2ff u_stalls_sync (
+      .clk      (clk_reg),
+      .reset    (reset),
+      .data_in  (stalls_gray[bit_index]),
+      .data_out (stalls_sync_gray[bit_index])
+    );
+  end
+
+  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_stalls_binary
+    assign stalls[bit_index] = ^(stalls_sync_gray >> bit_index);
+  end
+
   assign take = reg_req & ~acknowledge;
   assign ctrl_write = take & reg_write & (reg_addr == 2'd0);
   assign status_write = take & reg_write & (reg_addr == 2'd1);
@@ -93,7 +111,7 @@
       2'd0: selected = {6'd0, ctrl_columns, 3'd0, 4'd0, ctrl_rate, 7'd0, ctrl_enable};
       2'd1: selected = {23'd0, cfg_error, 7'd0, busy_sync};
       2'd2: selected = {28'd0, LANE_COUNT};
-      default: selected = 32'd0;
+      default: selected = stalls;
     endcase
   end
 
diff -ruN a/rtl/stall_counter.sv b/rtl/stall_counter.sv
--- a/rtl/stall_counter.sv
+++ b/rtl/stall_counter.sv
@@ -0,0 +1,74 @@
+// Stall counter of the STALLS register. It counts the clk edges at which a
+// word is offered and the fabric is not ready, and only the register-port
+// reset, brought into clk, clears it. The stall flag passes a second flop
+// before it is counted, so that the edges between the fall of rst_n and the
+// action of its synchronized reset, when out_valid is already 0 at the port,
+// are dropped again. The count and its Gray copy change together behind four
+// clock gates, and only the Gray copy leaves for clk_reg.
+module stall_counter (
+  input  logic        clk,
+  input  logic        reset,
+  input  logic        rst_reg_n,
+  input  logic        scan_en,
+  input  logic        fifo_valid,
+  input  logic        out_ready,
+  output logic [31:0] count_gray
+);
+
+  logic        clear;
+  logic        stall_sample;
+  logic        stall_counted;
+  logic        step;
+  logic        enable;
+  logic [31:0] count;
+  logic [31:0] count_next;
+  logic [31:0] gray_next;
+  logic [3:0]  gated_clk;
+
+  // register-port reset in clk, with no reset of its own
+  reset_sync u_clear_sync (
+    .clk           (clk),
+    .reset_n_async (rst_reg_n),
+    .reset         (clear)
+  );
+
+  // stall flag, a port register, and its second stage
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      stall_sample <= 1'b0;
+      stall_counted <= 1'b0;
+    end else begin
+      stall_sample <= fifo_valid & ~out_ready;
+      stall_counted <= stall_sample;
+    end
+  end
+
+  // The gate opens for a counted stall or for the clear. Unlike the other
+  // gates it is not forced open by the clk reset, which must leave the count.
+  assign step = stall_counted & ~reset;
+  assign enable = step | clear;
+  assign count_next = clear ? 32'd0 : count + 32'd1;
+  assign gray_next = count_next ^ (count_next >> 1);
+
+  // four gates of eight count and eight Gray flops each
+  for (genvar gate = 0; gate < 4; gate++) begin : g_gate
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (enable),
+      .test_enable (scan_en),
+      .gated_clk   (gated_clk[gate])
+    );
+
+    logic [7:0] count_part;
+    logic [7:0] gray_part;
+
+    always_ff @(posedge gated_clk[gate]) begin
+      count_part <= count_next[8*gate +: 8];
+      gray_part <= gray_next[8*gate +: 8];
+    end
+
+    assign count[8*gate +: 8] = count_part;
+    assign count_gray[8*gate +: 8] = gray_part;
+  end
+
+endmodule
