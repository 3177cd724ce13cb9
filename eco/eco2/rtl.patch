--- a/rtl/yaqui_engine.sv
+++ b/rtl/yaqui_engine.sv
@@ -180,6 +180,7 @@
   logic [1:0]  ld_ag_reg;
   logic [31:0] ld_ag_wdata;
   logic [1:0]  error_flags;
+  logic        saturated;
 
   // Power-down handshake
   logic quiesce;
@@ -502,6 +503,7 @@
     .stop           (stop),
     .start_pc       (start_pc),
     .bank_dropped   (error_flags),
+    .saturated      (saturated),
     .ld_fw_en       (ld_fw_en),
     .ld_fw_we       (ld_fw_we),
     .ld_fw_addr     (ld_fw_addr),
@@ -577,7 +579,7 @@
       out_empty_q <= out_empty;
       quiesced_q  <= quiesce_sync & halted & out_empty & ~s_axis_tready;
       ready_q     <= 1'b1;
-      error_q     <= |error_flags;
+      error_q     <= |error_flags | saturated;
       event_q     <= event_q ^ (x_valid & x_strm[1]);
     end
   end
--- a/rtl/yaqui_load.sv
+++ b/rtl/yaqui_load.sv
@@ -42,6 +42,7 @@
     output logic         stop,
     output logic [8:0]   start_pc,
     output logic [1:0]   bank_dropped,
+    output logic         saturated,
 
     // firmware
     output logic         ld_fw_en,
@@ -320,7 +321,6 @@
 
     logic [31:0] local_rdata;
     logic [31:0] ag_rdata;
-    logic        saturated;
     logic [63:0] wide_rdata;
 
     always_comb begin
@@ -328,7 +328,7 @@
             REG_STATUS:     local_rdata = {22'd0, saturated, in_last, recip_busy, bank_dropped, out_empty, in_empty, quiesced, halted, running};
             REG_START_PC:   local_rdata = {23'd0, start_pc};
             REG_PC:         local_rdata = {23'd0, pc_p};
-            REG_ERROR:      local_rdata = {30'd0, bank_dropped};
+            REG_ERROR:      local_rdata = {29'd0, saturated, bank_dropped};
             REG_MODE:       local_rdata = {26'd0, mode_macdly, 1'b0, mode_wbdly};
             REG_CYCLES:     local_rdata = cycles;
             REG_MACS:       local_rdata = macs;
@@ -365,10 +365,10 @@
     // ------------------------------------------------------------------------
 
     logic       local_write;
-    logic [1:0] error_clear;
+    logic [2:0] error_clear;
 
     assign local_write = access_q & to_local & write_q;
-    assign error_clear = {2{local_write & (offset_q[3:0] == REG_ERROR)}} & word_q[1:0];
+    assign error_clear = {3{local_write & (offset_q[3:0] == REG_ERROR)}} & word_q[2:0];
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -379,7 +379,7 @@
         end else begin
             start        <= local_write & (offset_q[3:0] == REG_CTRL) & word_q[0];
             stop         <= local_write & (offset_q[3:0] == REG_CTRL) & word_q[1];
-            bank_dropped <= bank_drop | (bank_dropped & ~error_clear);
+            bank_dropped <= bank_drop | (bank_dropped & ~error_clear[1:0]);
 
             if (local_write & (offset_q[3:0] == REG_START_PC)) begin
                 start_pc <= word_q[8:0];
@@ -387,12 +387,15 @@
         end
     end
 
-    // Saturation flag, cleared with the counters by a taken start
+    // Saturation flag, cleared with the counters by a taken start. A clip
+    // wins over a clear by an ERROR write in the same cycle.
     always_ff @(posedge clk) begin
         if (rst | started) begin
             saturated <= 1'b0;
         end else if (lane_clipped) begin
             saturated <= 1'b1;
+        end else if (error_clear[2]) begin
+            saturated <= 1'b0;
         end
     end
 
