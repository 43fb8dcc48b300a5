--- a/rtl/pse_regs.sv
+++ b/rtl/pse_regs.sv
@@ -24,7 +24,7 @@
   input  logic [127:0] answer_coef_word
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5053_4531;
+  localparam logic [31:0] ID_VALUE = 32'h5053_4532;
 
   localparam logic [7:0] ADDR_ID         = 8'h00;
   localparam logic [7:0] ADDR_CTRL       = 8'h01;
@@ -81,7 +81,7 @@
   logic        ctrl_accept;
   logic        command_accept;
   logic        read_done;
-  logic [13:8] status_clear;
+  logic [14:8] status_clear;
   logic [31:0] read_value;
   logic [31:0] status_value;
 
@@ -122,6 +122,7 @@
   logic sync_pending;
   logic core_reset_seen;
   logic refused;
+  logic coef_refused;
   logic short_line;
   logic long_line;
   logic early_sof;
@@ -194,7 +195,7 @@
   assign accept         = write && !refuse;
   assign ctrl_accept    = accept && is_ctrl;
   assign command_accept = accept && is_coef_cmd && (wdata_sample[0] || wdata_sample[1]);
-  assign status_clear   = (accept && is_status) ? wdata_sample[13:8] : 6'd0;
+  assign status_clear   = (accept && is_status) ? wdata_sample[14:8] : 7'd0;
 
   assign read_done = core_running
                   && answer
@@ -479,6 +480,7 @@
     if (!rst_n) begin
       core_reset_seen <= 1'b0;
       refused         <= 1'b0;
+      coef_refused    <= 1'b0;
       short_line      <= 1'b0;
       long_line       <= 1'b0;
       early_sof       <= 1'b0;
@@ -486,6 +488,7 @@
     end else begin
       core_reset_seen <= !core_running || (core_reset_seen && !status_clear[8]);
       refused         <= refuse || (refused && !status_clear[9]);
+      coef_refused    <= (refuse && (is_coef_reg || is_coef_cmd)) || (coef_refused && !status_clear[14]);
       short_line      <= (answer && core_running && answer_errors.short_line) || (short_line && !status_clear[10]);
       long_line       <= (answer && core_running && answer_errors.long_line) || (long_line && !status_clear[11]);
       early_sof       <= (answer && core_running && answer_errors.early_sof) || (early_sof && !status_clear[12]);
@@ -495,7 +498,8 @@
 
   // read data
   assign status_value = {
-    18'd0,
+    17'd0,
+    coef_refused,
     no_sof,
     early_sof,
     long_line,
