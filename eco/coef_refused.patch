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
--- a/tb/pse_tb_pkg.sv
+++ b/tb/pse_tb_pkg.sv
@@ -25,7 +25,7 @@
   localparam bit [7:0] ADDR_COEF_DATA3 = 8'h24;
   localparam bit [7:0] ADDR_COEF_CMD   = 8'h25;
 
-  localparam bit [31:0] ID_VALUE = 32'h5053_4531;
+  localparam bit [31:0] ID_VALUE = 32'h5053_4532;
 
   // control and status bits
   localparam bit [31:0] CTRL_RUN   = 32'h1;
@@ -44,8 +44,9 @@
   localparam bit [31:0] ST_LONG_LINE     = 32'h0800;
   localparam bit [31:0] ST_EARLY_SOF     = 32'h1000;
   localparam bit [31:0] ST_NO_SOF        = 32'h2000;
+  localparam bit [31:0] ST_COEF_REFUSED  = 32'h4000;
   localparam bit [31:0] ST_LINE_ERRORS   = 32'h3C00;
-  localparam bit [31:0] ST_STICKY        = 32'h3F00;
+  localparam bit [31:0] ST_STICKY        = 32'h7F00;
   localparam bit [31:0] ST_RESET_VALUE   = 32'h0008;
 
   function automatic bit is_config(bit [7:0] addr);
--- a/tb/pse_tb.sv
+++ b/tb/pse_tb.sv
@@ -828,7 +828,7 @@
       set_reg_reset(1'b1);
       wait_stopped("after power-on");
       expect_reg(ADDR_ID, ID_VALUE, "identifier");
-      expect_status(0, ST_REFUSED | ST_LINE_ERRORS, "after power-on");
+      expect_status(0, ST_REFUSED | ST_COEF_REFUSED | ST_LINE_ERRORS, "after power-on");
       clear_sticky();
       start_cycle = core_cycle;
     endtask
@@ -871,12 +871,12 @@
           if (!value[3]) fail($sformatf("%s: SYNC_PENDING clear in the first access, STATUS 0x%04h", what, value));
           if (core_was_reset && !reg_was_reset && !value[8])
             fail($sformatf("%s: CORE_RESET clear after a core reset, STATUS 0x%04h", what, value));
-          if (reg_was_reset && (value & (ST_REFUSED | ST_LINE_ERRORS)) != 0)
+          if (reg_was_reset && (value & (ST_REFUSED | ST_COEF_REFUSED | ST_LINE_ERRORS)) != 0)
             fail($sformatf("%s: sticky bits set after the register reset, STATUS 0x%04h", what, value));
         end
         1: begin
           reg_wr(ADDR_THRESH, reg_model[ADDR_THRESH] ^ 32'h0011_2233, 1'b1);
-          expect_status(ST_REFUSED, 0, {what, ", configuration write in the first cycle"});
+          expect_status(ST_REFUSED, reg_was_reset ? ST_COEF_REFUSED : 0, {what, ", configuration write in the first cycle"});
           expect_reg(ADDR_THRESH, reg_model[ADDR_THRESH], {what, ", refused write"});
         end
         2: begin
@@ -887,7 +887,7 @@
         end
         3: begin
           reg_wr(ADDR_COEF_CMD, CMD_READ, 1'b1);
-          expect_status(ST_REFUSED, ST_COEF_BUSY, {what, ", coefficient read in the first cycle"});
+          expect_status(ST_REFUSED | ST_COEF_REFUSED, ST_COEF_BUSY, {what, ", coefficient read in the first cycle"});
         end
       endcase
     endtask
@@ -1030,12 +1030,12 @@
       expect_status(0, ST_REFUSED | ST_IDLE, "running");
 
       reg_wr(ADDR_THRESH, 32'h00FF_0101);
-      expect_status(ST_REFUSED, 0, "configuration write while running");
+      expect_status(ST_REFUSED, ST_COEF_REFUSED, "configuration write while running");
       expect_reg(ADDR_THRESH, reg_model[ADDR_THRESH], "refused configuration write");
       clear_sticky();
 
       reg_wr(ADDR_COEF_CMD, CMD_READ);
-      expect_status(ST_REFUSED, ST_COEF_BUSY, "coefficient read while running");
+      expect_status(ST_REFUSED | ST_COEF_REFUSED, ST_COEF_BUSY, "coefficient read while running");
       for (int k = 0; k < 4; k++)
         expect_reg(ADDR_COEF_DATA0 + k, reg_model[ADDR_COEF_DATA0 + k], "COEF_DATA after a refused read");
       clear_sticky();
@@ -1043,7 +1043,7 @@
       reg_wr(ADDR_COEF_ADDR, 5);
       reg_wr(ADDR_COEF_DATA0, ~c.coef[5][31:0]);
       reg_wr(ADDR_COEF_CMD, CMD_WRITE);
-      expect_status(ST_REFUSED, ST_COEF_BUSY, "coefficient write while running");
+      expect_status(ST_REFUSED | ST_COEF_REFUSED, ST_COEF_BUSY, "coefficient write while running");
       expect_reg(ADDR_COEF_ADDR, reg_model[ADDR_COEF_ADDR], "COEF_ADDR after a refused write");
       expect_reg(ADDR_COEF_DATA0, reg_model[ADDR_COEF_DATA0], "COEF_DATA0 after a refused write");
       clear_sticky();
@@ -1066,7 +1066,7 @@
       first_edge = mst_sampled;
       reg_wr(ADDR_COEF_CMD, CMD_READ);
       refused_within(first_edge, bounds.busy_min, "second command", "COEF_BUSY");
-      expect_status(ST_REFUSED, 0, "second command while COEF_BUSY");
+      expect_status(ST_REFUSED | ST_COEF_REFUSED, 0, "second command while COEF_BUSY");
       wait_stopped("command after COEF_BUSY");
       clear_sticky();
 
@@ -1082,14 +1082,14 @@
       expect_reg(8'h26, 32'h0, "undefined address");
       expect_reg(8'hFF, 32'h0, "undefined address");
       expect_reg(ADDR_ID, ID_VALUE, "identifier");
-      expect_status(0, ST_REFUSED, "writes while stopped");
+      expect_status(0, ST_REFUSED | ST_COEF_REFUSED, "writes while stopped");
 
       // a CTRL write leaves SYNC_PENDING set for at least a round trip, and the engine is not stopped until it clears
       cfg_wr(ADDR_CTRL, 32'h0);
       first_edge = mst_sampled;
       reg_wr(ADDR_THRESH, reg_model[ADDR_THRESH] ^ 32'h0000_0101, 1'b1);
       refused_within(first_edge, bounds.pending_min, "configuration write", "SYNC_PENDING");
-      expect_status(ST_REFUSED, 0, "configuration write while SYNC_PENDING");
+      expect_status(ST_REFUSED, ST_COEF_REFUSED, "configuration write while SYNC_PENDING");
       expect_reg(ADDR_THRESH, reg_model[ADDR_THRESH], "configuration write while SYNC_PENDING");
       wait_stopped("after the CTRL write");
       clear_sticky();
@@ -1356,7 +1356,7 @@
                         {what, ", inside"});
           expect_reg(ADDR_CTRL, 32'h0, {what, ", RUN inside"});
           reg_wr(ADDR_CTRL, CTRL_RUN);
-          expect_status(ST_REFUSED, 0, {what, ", CTRL write inside"});
+          expect_status(ST_REFUSED, ST_COEF_REFUSED, {what, ", CTRL write inside"});
           expect_reg(ADDR_CTRL, 32'h0, {what, ", RUN after the refused write"});
           core_reset_release();
           first_access(n, 1'b1, 1'b0, what);
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -14,7 +14,7 @@
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_STATUS = 8'h02;
-  localparam logic [31:0] ID_VALUE = 32'h5053_4531;
+  localparam logic [31:0] ID_VALUE = 32'h5053_4532;
   localparam logic [31:0] STATUS_RESET = 32'h0000_0008;
   localparam logic [31:0] STATUS_STOPPED = 32'h0000_0001;
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -499,6 +499,19 @@
    * - a release of reg_rst_n, or reg_req raised at once, that falls exactly on a rising edge of reg_clk is moved 1 ps later
      - it raced with the synchronizer, which showed as a reg_ack one cycle off at 8 ns with reg_clk at 2.5 ns
 
+Changes for release 1.7
+-----------------------
+
+.. list-table::
+   :header-rows: 1
+
+   * - Change
+     - Reason
+   * - ID_VALUE is 0x50534532, in pse_tb and reset_x_tb
+     - the metal revision of release 1.7
+   * - the sticky bits that the bench clears and checks include bit 14, the refused coefficient accesses of the access and reset runs expect COEF_REFUSED set, and the refused configuration and CTRL writes expect it clear where it was clear before
+     - STATUS bit 14 COEF_REFUSED
+
 Running a run
 -------------
 
