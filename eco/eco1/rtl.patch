diff --git a/rtl/yaqui_engine.sv b/rtl/yaqui_engine.sv
index 08722d5..6597ad0 100644
--- a/rtl/yaqui_engine.sv
+++ b/rtl/yaqui_engine.sv
@@ -132,6 +132,7 @@ module yaqui_engine #(
   // Results
   logic [3*32-1:0] lane_result;
   logic [2:0]      lane_mac_done;
+  logic [2:0]      lane_clipped;
   logic [1:0]      lane_macs;
   logic [31:0]     cordic_result;
   logic [31:0]     recip_result;
@@ -152,6 +153,7 @@ module yaqui_engine #(
 
   // Load port
   logic        start;
+  logic        started;
   logic        stop;
   logic [8:0]  start_pc;
   logic        ld_fw_en;
@@ -221,7 +223,8 @@ module yaqui_engine #(
     .macs         (macs),
     .first_mac    (first_mac),
     .last_mac     (last_mac),
-    .last_write   (last_write)
+    .last_write   (last_write),
+    .started      (started)
   );
 
   yaqui_prof u_prof (
@@ -384,11 +387,13 @@ module yaqui_engine #(
         .x_op     (lane_x[32*l +: 32]),
         .y_op     (lane_y[32*l +: 32]),
         .result   (lane_result[32*l +: 32]),
-        .mac_done (lane_mac_done[l])
+        .mac_done (lane_mac_done[l]),
+        .clipped  (lane_clipped[l])
       );
     end else begin : absent
       assign lane_result[32*l +: 32] = 32'd0;
       assign lane_mac_done[l]        = 1'b0;
+      assign lane_clipped[l]         = 1'b0;
     end
   end
 
@@ -475,6 +480,8 @@ module yaqui_engine #(
     .running        (running),
     .halted         (halted),
     .quiesced       (quiesced_q),
+    .started        (started),
+    .lane_clipped   (|lane_clipped),
     .in_empty       (in_empty),
     .out_empty      (out_empty),
     .recip_busy     (recip_busy),
diff --git a/rtl/yaqui_lane.sv b/rtl/yaqui_lane.sv
index 641694f..aa3e45d 100644
--- a/rtl/yaqui_lane.sv
+++ b/rtl/yaqui_lane.sv
@@ -12,7 +12,9 @@ module yaqui_lane #(
   input  logic [31:0] y_op,
   output logic [31:0] result,
   // high in the M2 cycle in which this lane accumulates
-  output logic        mac_done
+  output logic        mac_done,
+  // high in the cycle after an enabled M3 that saturated
+  output logic        clipped
 );
 
   localparam int ACC_WIDTH = 40;
@@ -29,6 +31,7 @@ module yaqui_lane #(
   logic       r_read_sel;
   logic [3:0] r_shift;
   logic       r_round;
+  logic       r_enable;
 
   logic       m1_accumulate;
   logic       m1_clear;
@@ -40,6 +43,7 @@ module yaqui_lane #(
   logic       m1_read_sel;
   logic [3:0] m1_shift;
   logic       m1_round;
+  logic       m1_enable;
 
   logic       m2_accumulate;
   logic       m2_take_0;
@@ -52,10 +56,12 @@ module yaqui_lane #(
   logic       m2_read_sel;
   logic [3:0] m2_shift;
   logic       m2_round;
+  logic       m2_enable;
 
   logic       m3_read_sel;
   logic [3:0] m3_shift;
   logic       m3_round;
+  logic       m3_enable;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -67,6 +73,7 @@ module yaqui_lane #(
       r_read_sel   <= 1'b0;
       r_shift      <= 4'd0;
       r_round      <= 1'b0;
+      r_enable     <= 1'b0;
     end else begin
       r_accumulate <= x_mac[0] & x_mac[11 + LANE];
       r_clear      <= x_mac[1];
@@ -76,6 +83,7 @@ module yaqui_lane #(
       r_read_sel   <= x_mac[5];
       r_shift      <= x_mac[9:6];
       r_round      <= x_mac[10];
+      r_enable     <= x_mac[11 + LANE];
     end
   end
 
@@ -91,6 +99,7 @@ module yaqui_lane #(
       m1_read_sel   <= 1'b0;
       m1_shift      <= 4'd0;
       m1_round      <= 1'b0;
+      m1_enable     <= 1'b0;
     end else begin
       m1_accumulate <= r_accumulate;
       m1_clear      <= r_clear;
@@ -102,6 +111,7 @@ module yaqui_lane #(
       m1_read_sel   <= r_read_sel;
       m1_shift      <= r_shift;
       m1_round      <= r_round;
+      m1_enable     <= r_enable;
     end
   end
 
@@ -119,6 +129,7 @@ module yaqui_lane #(
       m2_read_sel   <= 1'b0;
       m2_shift      <= 4'd0;
       m2_round      <= 1'b0;
+      m2_enable     <= 1'b0;
     end else begin
       m2_accumulate <= m1_accumulate;
       m2_take_0     <= ~m1_clear & ~m1_write_sel;
@@ -131,6 +142,7 @@ module yaqui_lane #(
       m2_read_sel   <= m1_read_sel;
       m2_shift      <= m1_shift;
       m2_round      <= m1_round;
+      m2_enable     <= m1_enable;
     end
   end
 
@@ -139,10 +151,12 @@ module yaqui_lane #(
       m3_read_sel <= 1'b0;
       m3_shift    <= 4'd0;
       m3_round    <= 1'b0;
+      m3_enable   <= 1'b0;
     end else begin
       m3_read_sel <= m2_read_sel;
       m3_shift    <= m2_shift;
       m3_round    <= m2_round;
+      m3_enable   <= m2_enable;
     end
   end
 
@@ -261,26 +275,32 @@ module yaqui_lane #(
 
   logic [15:0] scaled_i;
   logic [15:0] scaled_q;
+  logic        clipped_i;
+  logic        clipped_q;
 
   yaqui_lane_scale u_scale_i (
-    .acc    (acc_i[m3_read_sel]),
-    .shift  (m3_shift),
-    .round  (m3_round),
-    .value  (scaled_i)
+    .acc     (acc_i[m3_read_sel]),
+    .shift   (m3_shift),
+    .round   (m3_round),
+    .value   (scaled_i),
+    .clipped (clipped_i)
   );
 
   yaqui_lane_scale u_scale_q (
-    .acc    (acc_q[m3_read_sel]),
-    .shift  (m3_shift),
-    .round  (m3_round),
-    .value  (scaled_q)
+    .acc     (acc_q[m3_read_sel]),
+    .shift   (m3_shift),
+    .round   (m3_round),
+    .value   (scaled_q),
+    .clipped (clipped_q)
   );
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      result <= '0;
+      result  <= '0;
+      clipped <= 1'b0;
     end else begin
-      result <= {scaled_q, scaled_i};
+      result  <= {scaled_q, scaled_i};
+      clipped <= m3_enable & (clipped_i | clipped_q);
     end
   end
 
diff --git a/rtl/yaqui_lane_scale.sv b/rtl/yaqui_lane_scale.sv
index 6c01ffc..8b90141 100644
--- a/rtl/yaqui_lane_scale.sv
+++ b/rtl/yaqui_lane_scale.sv
@@ -6,7 +6,8 @@ module yaqui_lane_scale (
   input  logic [39:0] acc,
   input  logic [3:0]  shift,
   input  logic        round,
-  output logic [15:0] value
+  output logic [15:0] value,
+  output logic        clipped
 );
 
   logic [40:0]        bias;
@@ -27,4 +28,6 @@ module yaqui_lane_scale (
   assign fits  = &shifted[40:15] | ~|shifted[40:15];
   assign value = fits ? shifted[15:0] : {shifted[40], {15{~shifted[40]}}};
 
+  assign clipped = ~fits;
+
 endmodule
diff --git a/rtl/yaqui_load.sv b/rtl/yaqui_load.sv
index 8aa52f3..52ba816 100644
--- a/rtl/yaqui_load.sv
+++ b/rtl/yaqui_load.sv
@@ -21,6 +21,8 @@ module yaqui_load (
     input  logic         running,
     input  logic         halted,
     input  logic         quiesced,
+    input  logic         started,
+    input  logic         lane_clipped,
     input  logic         in_empty,
     input  logic         out_empty,
     input  logic         recip_busy,
@@ -318,11 +320,12 @@ module yaqui_load (
 
     logic [31:0] local_rdata;
     logic [31:0] ag_rdata;
+    logic        saturated;
     logic [63:0] wide_rdata;
 
     always_comb begin
         case (offset_q[3:0])
-            REG_STATUS:     local_rdata = {23'd0, in_last, recip_busy, bank_dropped, out_empty, in_empty, quiesced, halted, running};
+            REG_STATUS:     local_rdata = {22'd0, saturated, in_last, recip_busy, bank_dropped, out_empty, in_empty, quiesced, halted, running};
             REG_START_PC:   local_rdata = {23'd0, start_pc};
             REG_PC:         local_rdata = {23'd0, pc_p};
             REG_ERROR:      local_rdata = {30'd0, bank_dropped};
@@ -384,4 +387,13 @@ module yaqui_load (
         end
     end
 
+    // Saturation flag, cleared with the counters by a taken start
+    always_ff @(posedge clk) begin
+        if (rst | started) begin
+            saturated <= 1'b0;
+        end else if (lane_clipped) begin
+            saturated <= 1'b1;
+        end
+    end
+
 endmodule
diff --git a/rtl/yaqui_seq.sv b/rtl/yaqui_seq.sv
index 179b0c5..f27b6f3 100644
--- a/rtl/yaqui_seq.sv
+++ b/rtl/yaqui_seq.sv
@@ -36,7 +36,8 @@ module yaqui_seq (
     output logic [31:0] macs,
     output logic [31:0] first_mac,
     output logic [31:0] last_mac,
-    output logic [31:0] last_write
+    output logic [31:0] last_write,
+    output logic        started
 );
 
     localparam logic [2:0] OP_MODE      = 3'd1;
@@ -180,6 +181,7 @@ module yaqui_seq (
     logic [4:0] drain;
 
     assign start_ok = start & halted & ~quiesce;
+    assign started  = start_ok;
     assign stop_now = stop & running;
     assign halt_now = issue & (p_op == OP_HALT);
 
