diff -ruN a/rtl/cfg_cross.sv b/rtl/cfg_cross.sv
--- a/rtl/cfg_cross.sv
+++ b/rtl/cfg_cross.sv
@@ -1,9 +1,12 @@
 // Configuration crossing into clk. ENABLE is synchronized, RATE and WIDTH are
 // captured on its synchronized rising edge, when they are stable, and each
-// tensor takes its working copy from them at its first beat.
+// tensor takes its working copy from them at its first beat. No new tensor is
+// accepted while the register-port reset, synchronized into clk, is asserted,
+// so none starts on a CTRL that the register reset has not yet defined.
 module cfg_cross (
   input  logic       clk,
   input  logic       reset,
+  input  logic       reg_clear,
 
   // from the register block
   input  logic       ctrl_enable,
@@ -47,12 +50,13 @@
   end
 
   // New tensors are accepted from the cycle after the capture. A falling
-  // ENABLE stops them one edge after the synchronizer.
+  // ENABLE stops them one edge after the synchronizer, and the register-port
+  // reset one edge after its own synchronizer.
   always_ff @(posedge clk) begin
     if (reset) begin
       accept_enable <= 1'b0;
     end else begin
-      accept_enable <= enable_sync & enable_seen;
+      accept_enable <= enable_sync & enable_seen & ~reg_clear;
     end
   end
 
diff -ruN a/rtl/line_stager.sv b/rtl/line_stager.sv
--- a/rtl/line_stager.sv
+++ b/rtl/line_stager.sv
@@ -169,7 +169,9 @@
   // within the cycle. Both cases, frozen and running, come from flops so
   // that freeze and in_last enter last. Two cycles ahead of a slot the reader
   // is never at its final read, and no held group-ending beat can start.
-  assign stream_open = in_tensor | accept_enable;
+  // The synchronized reset closes the stream too, since it can act at an
+  // edge after rst_n has risen.
+  assign stream_open = (in_tensor | accept_enable) & ~reset;
   assign any_running = stream_open & (~input_full | write_running) & (~read_active | read_penultimate) & slot_ahead_two;
   assign any_frozen = stream_open & (~input_full | write_frozen) & reader_free & slot_ahead;
   assign plain_running = stream_open & (~input_full | write_running) & ~next_group_end;
diff -ruN a/rtl/molonglo.sv b/rtl/molonglo.sv
--- a/rtl/molonglo.sv
+++ b/rtl/molonglo.sv
@@ -44,6 +44,7 @@
   // resets
   logic         reset;
   logic         reset_reg;
+  logic         reg_clear;
 
   // configuration
   logic         ctrl_enable;
@@ -153,6 +154,7 @@
   cfg_cross u_cfg_cross (
     .clk                 (clk),
     .reset               (reset),
+    .reg_clear           (reg_clear),
     .ctrl_enable         (ctrl_enable),
     .ctrl_rate           (ctrl_rate),
     .ctrl_last_column    (ctrl_last_column),
@@ -327,11 +329,17 @@
     .scan_en    (scan_en),
     .fifo_valid (fifo_valid),
     .out_ready  (out_ready),
-    .count_gray (stalls_gray)
+    .count_gray (stalls_gray),
+    .clear      (reg_clear)
   );
 
-  // no transfer while the clk reset is asserted
-  assign out_valid = fifo_valid & rst_n;
+  // no transfer while rst_n is low or the clk reset acts
+  valid_gate u_valid_gate (
+    .rst_n     (rst_n),
+    .reset     (reset),
+    .valid     (fifo_valid),
+    .out_valid (out_valid)
+  );
 
   // BUSY for STATUS
   assign busy_any = stager_busy | float_busy | transform_busy | (|lane_busy) | packer_busy | fifo_busy;
diff -ruN a/rtl/reg_block.sv b/rtl/reg_block.sv
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -27,6 +27,8 @@
   logic        acknowledge;
   logic [31:0] read_data;
   logic        take;
+  logic        port_open;
+  logic        fields_kept;
   logic        ctrl_write;
   logic        status_write;
   logic [3:0]  write_rate;
@@ -65,7 +67,9 @@
     assign stalls[bit_index] = ^(stalls_sync_gray >> bit_index);
   end
 
-  assign take = reg_req & ~acknowledge;
+  // No request is taken at an edge that rst_reg_n reaches low, so that none
+  // acts in the edges before its synchronized reset does
+  assign take = reg_req & ~acknowledge & rst_reg_n;
   assign ctrl_write = take & reg_write & (reg_addr == 2'd0);
   assign status_write = take & reg_write & (reg_addr == 2'd1);
 
@@ -78,18 +82,32 @@
   assign fields_same = (write_rate == ctrl_rate) & (write_last_column == ctrl_last_column);
   assign fields_accepted = rate_ok & width_ok & (~ctrl_enable | fields_same);
 
-  // WIDTH is held as its last beat column, WIDTH / 8 - 1
+  // WIDTH is held as its last beat column, WIDTH / 8 - 1. ENABLE falls at the
+  // first edge that rst_reg_n reaches low. RATE and WIDTH return to their
+  // reset values only at a reset edge before which ENABLE was already 0, so,
+  // as in a write, they never change in the clk_reg cycle after ENABLE falls,
+  // when the clk side may still capture them.
+  // The fields' reset is written as the inverse of a keep condition, which
+  // maps them to the same flops as in the release, so the ECO keeps them.
+  assign fields_kept = ~reset | ctrl_enable;
+
   always_ff @(posedge clk_reg) begin
     if (reset) begin
       ctrl_enable <= 1'b0;
-      ctrl_rate <= 4'd8;
-      ctrl_last_column <= 6'd63;
+    end else if (!rst_reg_n) begin
+      ctrl_enable <= 1'b0;
     end else if (ctrl_write) begin
       ctrl_enable <= reg_wdata[0] & (fields_accepted | ctrl_enable);
-      if (fields_accepted) begin
-        ctrl_rate <= write_rate;
-        ctrl_last_column <= write_last_column;
-      end
+    end
+  end
+
+  always_ff @(posedge clk_reg) begin
+    if (!fields_kept) begin
+      ctrl_rate <= 4'd8;
+      ctrl_last_column <= 6'd63;
+    end else if (!reset & ctrl_write & fields_accepted) begin
+      ctrl_rate <= write_rate;
+      ctrl_last_column <= write_last_column;
     end
   end
 
@@ -125,8 +143,10 @@
     end
   end
 
-  // no acknowledge while the port's reset is asserted
-  assign reg_ack = acknowledge & rst_reg_n;
-  assign reg_rdata = read_data & {32{rst_reg_n}};
+  // no acknowledge and no read data while rst_reg_n is low or its
+  // synchronized reset acts, which can be after rst_reg_n has risen
+  assign port_open = rst_reg_n & ~reset;
+  assign reg_ack = acknowledge & port_open;
+  assign reg_rdata = read_data & {32{port_open}};
 
 endmodule
diff -ruN a/rtl/stall_counter.sv b/rtl/stall_counter.sv
--- a/rtl/stall_counter.sv
+++ b/rtl/stall_counter.sv
@@ -4,7 +4,8 @@
 // before it is counted, so that the edges between the fall of rst_n and the
 // action of its synchronized reset, when out_valid is already 0 at the port,
 // are dropped again. The count and its Gray copy change together behind four
-// clock gates, and only the Gray copy leaves for clk_reg.
+// clock gates, and only the Gray copy leaves for clk_reg. The clear also leaves
+// for cfg_cross, which accepts no new tensor while it is asserted.
 module stall_counter (
   input  logic        clk,
   input  logic        reset,
@@ -12,10 +13,10 @@
   input  logic        scan_en,
   input  logic        fifo_valid,
   input  logic        out_ready,
-  output logic [31:0] count_gray
+  output logic [31:0] count_gray,
+  output logic        clear
 );
 
-  logic        clear;
   logic        stall_sample;
   logic        stall_counted;
   logic        step;
diff -ruN a/rtl/valid_gate.sv b/rtl/valid_gate.sv
--- a/rtl/valid_gate.sv
+++ b/rtl/valid_gate.sv
@@ -0,0 +1,14 @@
+// Final gate of out_valid. Synthesis keeps this module whole: with the reset
+// terms flattened into the top, it mapped the output FIFO's flag memory with
+// merged ports, which renamed 384 of its flops.
+(* keep_hierarchy *)
+module valid_gate (
+  input  logic rst_n,
+  input  logic reset,
+  input  logic valid,
+  output logic out_valid
+);
+
+  assign out_valid = valid & rst_n & ~reset;
+
+endmodule
