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
--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
       "+test=workload",
       "+test=stalls +seed=1",
       "+test=stalls +seed=2",
-      "+test=access",
+      "+test=access,coef_refused",
       "+test=frames",
       "+test=edges",
       "+test=markers",
--- a/design_140.json
+++ b/design_140.json
@@ -71,7 +71,7 @@
       "+test=workload",
       "+test=stalls +seed=1",
       "+test=stalls +seed=2",
-      "+test=access",
+      "+test=access,coef_refused",
       "+test=frames",
       "+test=edges",
       "+test=markers",
--- a/tb/pse_tb_pkg.sv
+++ b/tb/pse_tb_pkg.sv
@@ -22,10 +22,12 @@
   localparam bit [7:0] ADDR_FWD8       = 8'h18;
   localparam bit [7:0] ADDR_COEF_ADDR  = 8'h20;
   localparam bit [7:0] ADDR_COEF_DATA0 = 8'h21;
+  localparam bit [7:0] ADDR_COEF_DATA1 = 8'h22;
+  localparam bit [7:0] ADDR_COEF_DATA2 = 8'h23;
   localparam bit [7:0] ADDR_COEF_DATA3 = 8'h24;
   localparam bit [7:0] ADDR_COEF_CMD   = 8'h25;
 
-  localparam bit [31:0] ID_VALUE = 32'h5053_4531;
+  localparam bit [31:0] ID_VALUE = 32'h5053_4532;
 
   // control and status bits
   localparam bit [31:0] CTRL_RUN   = 32'h1;
@@ -44,8 +46,9 @@
   localparam bit [31:0] ST_LONG_LINE     = 32'h0800;
   localparam bit [31:0] ST_EARLY_SOF     = 32'h1000;
   localparam bit [31:0] ST_NO_SOF        = 32'h2000;
+  localparam bit [31:0] ST_COEF_REFUSED  = 32'h4000;
   localparam bit [31:0] ST_LINE_ERRORS   = 32'h3C00;
-  localparam bit [31:0] ST_STICKY        = 32'h3F00;
+  localparam bit [31:0] ST_STICKY        = 32'h7F00;
   localparam bit [31:0] ST_RESET_VALUE   = 32'h0008;
 
   function automatic bit is_config(bit [7:0] addr);
@@ -56,6 +59,12 @@
     return addr >= ADDR_COEF_ADDR && addr <= ADDR_COEF_CMD;
   endfunction
 
+  function automatic string coef_name(bit [7:0] addr);
+    if (addr == ADDR_COEF_ADDR) return "COEF_ADDR";
+    if (addr == ADDR_COEF_CMD) return "COEF_CMD";
+    return $sformatf("COEF_DATA%0d", addr - ADDR_COEF_DATA0);
+  endfunction
+
   // readable bits of the plain read-write registers
   function automatic bit [31:0] field_mask(bit [7:0] addr);
     case (addr)
@@ -125,6 +134,10 @@
     int pending_max;
     int pending_command_max;
     int transfer_cycles;
+    int core_reset_min;
+    int core_reset_max;
+    int reg_reset_min;
+    int reg_reset_max;
     string error = "";
 
     // x = d + 5 Tc or d + 10 Tc with 0 < d <= Tc, and an interval of 5 + floor(x / 20 ns) cycles
@@ -140,20 +153,28 @@
       pending_max = 2 * interval_max;
       pending_command_max = interval_max + command_max;
       transfer_cycles = (command_max * 20000 + period_ps - 1) / period_ps;
+
+      // SYNC_PENDING after a reset: the first launch one edge after CORE_IN_RESET clears, or three
+      // edges after the register side leaves reset, and a plain interval to the answer
+      core_reset_min = 1 + interval_min;
+      core_reset_max = 1 + interval_max;
+      reg_reset_min = 3 + interval_min;
+      reg_reset_max = 3 + interval_max;
       compare();
     endfunction
 
     // the tabulated periods, and the range of 6.5 to 10 ns
     function void compare();
       int periods[4] = '{6500, 7140, 8510, 9970};
-      int table_rows[4][10] = '{
-        '{6, 6, 8, 8, 9, 14, 7, 12, 14, 25},
-        '{6, 7, 8, 8, 9, 15, 7, 14, 15, 23},
-        '{7, 7, 9, 9, 10, 16, 8, 14, 16, 22},
-        '{7, 7, 9, 10, 10, 17, 8, 14, 17, 21}};
-      int derived[10];
+      int table_rows[4][14] = '{
+        '{6, 6, 8, 8, 9, 14, 7, 12, 14, 25, 7, 7, 9, 9},
+        '{6, 7, 8, 8, 9, 15, 7, 14, 15, 23, 7, 8, 9, 10},
+        '{7, 7, 9, 9, 10, 16, 8, 14, 16, 22, 8, 8, 10, 10},
+        '{7, 7, 9, 10, 10, 17, 8, 14, 17, 21, 8, 8, 10, 10}};
+      int derived[14];
       derived = '{interval_min, interval_max, command_min, command_max, busy_min, busy_max,
-                  pending_min, pending_max, pending_command_max, transfer_cycles};
+                  pending_min, pending_max, pending_command_max, transfer_cycles,
+                  core_reset_min, core_reset_max, reg_reset_min, reg_reset_max};
       if (period_ps < 6500 || period_ps > 10000) begin
         error = $sformatf("no crossing figures are stated for a core period of %0d ps", period_ps);
         return;
@@ -165,14 +186,16 @@
               error = $sformatf("crossing figures derived for %0d ps differ from the table", period_ps);
       if (interval_min < 6 || interval_max > 8 || command_min < 8 || command_max > 10 || busy_min < 9 ||
           busy_max > 18 || pending_min < 7 || pending_max > 16 || pending_command_max > 18 ||
-          transfer_cycles < 20 || transfer_cycles > 25)
+          transfer_cycles < 20 || transfer_cycles > 25 || core_reset_min < 7 || core_reset_max > 9 ||
+          reg_reset_min < 9 || reg_reset_max > 11)
         error = $sformatf("crossing figures derived for %0d ps fall outside the table's last column", period_ps);
     endfunction
 
     function string text();
-      return $sformatf("interval %0d to %0d, with a command %0d to %0d, COEF_BUSY %0d to %0d, SYNC_PENDING %0d to %0d (%0d with a command), longest transfer %0d core cycles",
+      return $sformatf("interval %0d to %0d, with a command %0d to %0d, COEF_BUSY %0d to %0d, SYNC_PENDING %0d to %0d (%0d with a command, %0d to %0d after a core reset, %0d to %0d after a register reset), longest transfer %0d core cycles",
                        interval_min, interval_max, command_min, command_max, busy_min, busy_max,
-                       pending_min, pending_max, pending_command_max, transfer_cycles);
+                       pending_min, pending_max, pending_command_max, core_reset_min, core_reset_max,
+                       reg_reset_min, reg_reset_max, transfer_cycles);
     endfunction
   endclass
 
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
@@ -1944,27 +1944,282 @@
       set_test_mode(1'b0);
     endtask
 
+    // coefficient write refused flag
+
+    // a value that a refused write must not leave behind
+    function bit [31:0] changed_value(bit [7:0] addr, bit [31:0] command);
+      if (addr == ADDR_COEF_CMD) return command;
+      return reg_model[addr] ^ 32'hA5A5_A5A5;
+    endfunction
+
+    // set_mask and clear_mask hold the state that refuses the write
+    task refused_coef_write(bit [7:0] addr, bit [31:0] command, string state, bit [31:0] set_mask,
+                            bit [31:0] clear_mask, longint sampled = -1, bit clear = 1'b1);
+      string what;
+      what = $sformatf("%s write while %s", coef_name(addr), state);
+      if (sampled >= 0) reg_wr_at(addr, changed_value(addr, command), sampled, what);
+      else reg_wr(addr, changed_value(addr, command));
+      expect_status(ST_REFUSED | ST_COEF_REFUSED | set_mask, clear_mask, {what, ", COEF_REFUSED and REFUSED"});
+      if (clear) reg_wr(ADDR_STATUS, ST_REFUSED | ST_COEF_REFUSED);
+    endtask
+
+    task refused_coef_writes(bit [31:0] command, string state, bit [31:0] set_mask, bit [31:0] clear_mask);
+      for (int a = ADDR_COEF_ADDR; a <= ADDR_COEF_CMD; a++)
+        refused_coef_write(a, command, state, set_mask, clear_mask);
+    endtask
+
+    task coef_registers_kept(string what);
+      for (int a = ADDR_COEF_ADDR; a <= ADDR_COEF_DATA3; a++)
+        expect_reg(a, reg_model[a], $sformatf("%s, %s after the refused writes", what, coef_name(a)));
+    endtask
+
+    // writes to 0x26 and 0x27, reads and a refused configuration write leave COEF_REFUSED clear
+    task coef_refused_left(string state, bit [31:0] set_mask, bit [31:0] clear_mask, bit config_refused);
+      bit [31:0] value;
+      for (int a = 8'h26; a <= 8'h27; a++) begin
+        reg_wr(a, 32'hFFFF_FFFF);
+        expect_status(set_mask, ST_REFUSED | ST_COEF_REFUSED | clear_mask, $sformatf("write to 0x%02h while %s", a, state));
+      end
+      for (int a = ADDR_COEF_ADDR; a <= 8'h27; a++) reg_rd(a, value);
+      expect_status(set_mask, ST_REFUSED | ST_COEF_REFUSED | clear_mask, {"reads of 0x20 to 0x27 while ", state});
+      if (config_refused) begin
+        reg_wr(ADDR_THRESH, reg_model[ADDR_THRESH] ^ 32'h0000_0101);
+        expect_status(ST_REFUSED | set_mask, ST_COEF_REFUSED | clear_mask, {"configuration write while ", state});
+        reg_wr(ADDR_STATUS, ST_REFUSED);
+      end
+    endtask
+
+    task coef_data_to_model();
+      for (bit [7:0] a = ADDR_COEF_DATA0; a <= ADDR_COEF_DATA3; a++) reg_rd(a, reg_model[a]);
+    endtask
+
+    // a command, then a write on the last edge at which COEF_BUSY is certain to be 1
+    task command_then(bit [7:0] addr, bit [31:0] data, string what);
+      longint first_edge;
+      bit ok;
+      reg_wr(ADDR_COEF_CMD, CMD_READ);
+      watch_command({what, ", first command"});
+      first_edge = mst_sampled;
+      if (addr == ADDR_COEF_CMD) begin
+        refused_coef_write(addr, data, "COEF_BUSY is 1", 0, ST_CORE_IN_RESET | ST_SYNC_PENDING,
+                           first_edge + bounds.busy_min);
+      end else begin
+        reg_wr_at(addr, data, first_edge + bounds.busy_min, what);
+        if (is_coef(addr)) reg_model[addr] = data & field_mask(addr);
+        expect_status(0, ST_REFUSED | ST_COEF_REFUSED | ST_CORE_IN_RESET | ST_SYNC_PENDING, what);
+      end
+      wait_status(ST_COEF_BUSY, 0, 10000.0, what, ok);
+      coef_data_to_model();
+    endtask
+
+    // a CTRL write that leaves RUN at 0, then a write on the last edge at which SYNC_PENDING is certain to be 1
+    task ctrl_then(bit [7:0] addr, bit [31:0] command, string what, bit clear = 1'b1);
+      longint first_edge;
+      cfg_wr(ADDR_CTRL, 32'h0);
+      first_edge = mst_sampled;
+      if (is_coef(addr)) begin
+        refused_coef_write(addr, command, "SYNC_PENDING is 1 after a CTRL write", ST_IDLE,
+                           ST_COEF_BUSY | ST_CORE_IN_RESET, first_edge + bounds.pending_min, clear);
+      end else begin
+        reg_wr_at(addr, 32'hFFFF_FFFF, first_edge + bounds.pending_min, what);
+        expect_status(ST_IDLE, ST_REFUSED | ST_COEF_REFUSED | ST_COEF_BUSY | ST_CORE_IN_RESET, what);
+      end
+      wait_stopped(what);
+    endtask
+
+    task test_coef_refused();
+      pse_case c;
+      bit [31:0] value;
+      bit [31:0] running;
+      bit [31:0] in_reset;
+      bit [7:0] addr;
+      bit ok;
+      longint release_edge;
+      string state;
+      string what;
+      c = open_case("reset_small");
+      running = ST_IDLE | ST_SYNC_PENDING | ST_CORE_IN_RESET | ST_COEF_BUSY;
+
+      wait_stopped("coefficient refusals, start");
+      clear_sticky();
+      expect_reg(ADDR_ID, ID_VALUE, "identifier of release 1.7");
+      setup_case(c);
+      expect_status(ST_IDLE, ST_REFUSED | ST_COEF_REFUSED, "accepted coefficient writes and commands");
+
+      // RUN 1, with a frame held open
+      start_engine();
+      play(c, SRC_DENSE, SNK_READY);
+      wait_pixels(20);
+      src_on = 1'b0;
+      state = "running (RUN 1)";
+      expect_reg(ADDR_CTRL, CTRL_RUN, {state, ", CTRL"});
+      expect_status(0, running | ST_REFUSED | ST_COEF_REFUSED, state);
+      coef_refused_left(state, 0, running, 1'b1);
+      refused_coef_writes(CMD_READ, state, 0, running);
+      reg_wr(ADDR_COEF_CMD, 32'h0);
+      expect_status(ST_REFUSED | ST_COEF_REFUSED, running, "COEF_CMD write of 0 while running (RUN 1)");
+
+      // each W1C bit alone
+      reg_wr(ADDR_STATUS, 32'h0);
+      expect_status(ST_REFUSED | ST_COEF_REFUSED, 0, "STATUS write of 0");
+      reg_wr(ADDR_STATUS, ST_STICKY & ~ST_COEF_REFUSED);
+      expect_status(ST_COEF_REFUSED, ST_REFUSED, "STATUS write of bits 13 to 8");
+      reg_wr(ADDR_COEF_DATA1, changed_value(ADDR_COEF_DATA1, 0));
+      expect_status(ST_REFUSED | ST_COEF_REFUSED, 0, "COEF_DATA1 write while running, with COEF_REFUSED set");
+      reg_wr(ADDR_STATUS, ST_COEF_REFUSED);
+      expect_status(ST_REFUSED, ST_COEF_REFUSED, "STATUS write of bit 14 alone");
+      reg_wr(ADDR_COEF_ADDR, changed_value(ADDR_COEF_ADDR, 0));
+      expect_status(ST_REFUSED | ST_COEF_REFUSED, 0, "COEF_ADDR write while running, with REFUSED set");
+      reg_wr(ADDR_STATUS, ST_REFUSED);
+      expect_status(ST_COEF_REFUSED, ST_REFUSED, "STATUS write of bit 9 alone");
+      reg_wr(ADDR_STATUS, ST_COEF_REFUSED);
+      expect_status(0, ST_REFUSED | ST_COEF_REFUSED, "STATUS write of bit 14 after bit 9");
+      coef_registers_kept(state);
+
+      // IDLE 0: RUN cleared with the frame still open
+      cfg_wr(ADDR_CTRL, 32'h0);
+      wait_status(ST_SYNC_PENDING, 0, 10000.0, "RUN cleared in a frame", ok);
+      state = "the frame is open (IDLE 0)";
+      expect_reg(ADDR_CTRL, 32'h0, {state, ", CTRL"});
+      expect_status(0, running | ST_REFUSED | ST_COEF_REFUSED, state);
+      coef_refused_left(state, 0, running, 1'b1);
+      refused_coef_writes(CMD_WRITE, state, 0, running);
+      coef_registers_kept(state);
+      src_on = 1'b1;
+      wait_stream(c, "frame with refused coefficient writes");
+      check_errors(c, "frame with refused coefficient writes");
+      wait_stopped("frame with refused coefficient writes");
+
+      // accepted while stopped
+      state = "stopped";
+      coef_refused_left(state, ST_IDLE, ST_COEF_BUSY, 1'b0);
+      for (int a = ADDR_COEF_ADDR; a <= ADDR_COEF_DATA3; a++) begin
+        cfg_wr(a, changed_value(a, 0));
+        expect_status(0, ST_REFUSED | ST_COEF_REFUSED, $sformatf("%s write while stopped", coef_name(a)));
+      end
+      reg_wr(ADDR_COEF_CMD, 32'h0);
+      expect_status(0, ST_COEF_BUSY | ST_REFUSED | ST_COEF_REFUSED, "COEF_CMD write of 0 while stopped");
+      reg_wr(ADDR_COEF_CMD, CMD_READ);
+      watch_command("accepted coefficient read");
+      expect_status(ST_COEF_BUSY, ST_REFUSED | ST_COEF_REFUSED, "accepted coefficient read, COEF_BUSY 1");
+      wait_status(ST_COEF_BUSY, 0, 10000.0, "accepted coefficient read", ok);
+      expect_status(0, ST_REFUSED | ST_COEF_REFUSED, "accepted coefficient read, COEF_BUSY 0");
+      coef_data_to_model();
+      write_coef_word(5, c.coef[5]);
+      expect_status(0, ST_REFUSED | ST_COEF_REFUSED, "accepted coefficient write");
+
+      // COEF_BUSY 1: COEF_CMD refused, the other registers taken
+      command_then(ADDR_COEF_CMD, CMD_WRITE, "COEF_CMD write while COEF_BUSY");
+      command_then(ADDR_COEF_ADDR, 32'd17, "COEF_ADDR write while COEF_BUSY with the engine stopped");
+      expect_reg(ADDR_COEF_ADDR, 32'd17, "COEF_ADDR written while COEF_BUSY");
+      command_then(8'h26, 32'hFFFF_FFFF, "write to 0x26 while COEF_BUSY");
+      command_then(8'h27, 32'hFFFF_FFFF, "write to 0x27 while COEF_BUSY");
+      coef_registers_kept("COEF_BUSY");
+
+      // SYNC_PENDING 1 after a CTRL write
+      for (int a = ADDR_COEF_ADDR; a <= 8'h27; a++)
+        ctrl_then(a, CMD_READ, $sformatf("write to 0x%02h while SYNC_PENDING is 1 after a CTRL write", a));
+      coef_registers_kept("SYNC_PENDING");
+
+      // a core reset keeps it
+      ctrl_then(ADDR_COEF_DATA3, CMD_READ, "COEF_DATA3 write before a core reset", 1'b0);
+      reg_wr(ADDR_STATUS, ST_REFUSED);
+      core_reset_assert();
+      repeat (3) @(posedge reg_clk);
+      expect_status(ST_CORE_IN_RESET | ST_COEF_REFUSED, ST_REFUSED, "core reset, inside");
+      core_reset_release();
+      reg_rd(ADDR_STATUS, value, 1'b1);
+      if (!value[14])
+        fail($sformatf("core reset: COEF_REFUSED clear in the first access after the release, STATUS 0x%04h", value));
+      if (!value[3] || !value[8])
+        fail($sformatf("core reset: SYNC_PENDING or CORE_RESET clear in the first access after the release, STATUS 0x%04h",
+                       value));
+      reg_model[ADDR_CTRL] = 32'h0;
+      wait_stopped("after the core reset");
+      expect_status(ST_COEF_REFUSED | ST_CORE_RESET, ST_REFUSED, "core reset, once stopped");
+      clear_sticky();
+
+      // CORE_IN_RESET 1
+      core_reset_assert();
+      repeat (3) @(posedge reg_clk);
+      state = "the core is in reset (CORE_IN_RESET 1)";
+      in_reset = ST_CORE_IN_RESET | ST_SYNC_PENDING;
+      expect_status(in_reset, ST_COEF_BUSY | ST_IDLE | ST_REFUSED | ST_COEF_REFUSED, state);
+      coef_refused_left(state, in_reset, ST_COEF_BUSY | ST_IDLE, 1'b1);
+      refused_coef_writes(CMD_WRITE, state, in_reset, ST_COEF_BUSY | ST_IDLE);
+      reg_wr(ADDR_CTRL, CTRL_RUN);
+      expect_status(ST_REFUSED | in_reset, ST_COEF_REFUSED, {"CTRL write while ", state});
+      expect_reg(ADDR_CTRL, 32'h0, "CTRL after the refused write");
+      reg_wr(ADDR_STATUS, ST_REFUSED);
+      coef_registers_kept(state);
+      core_reset_release();
+      reg_wr(ADDR_COEF_DATA0, changed_value(ADDR_COEF_DATA0, 0), 1'b1);
+      expect_status(ST_REFUSED | ST_COEF_REFUSED, 0, "COEF_DATA0 write in the first cycle after a core reset");
+      wait_stopped("after the second core reset");
+      clear_sticky();
+
+      // A register reset clears it. The write after it is placed from the second edge after the
+      // release, the earlier of the two edges that can be read as the one that leaves reset.
+      ctrl_then(ADDR_COEF_ADDR, CMD_READ, "COEF_ADDR write before a register reset", 1'b0);
+      for (int n = 0; n < 2; n++) begin
+        addr = n == 0 ? ADDR_COEF_ADDR : ADDR_COEF_DATA2;
+        what = $sformatf("register reset %0d", n + 1);
+        reg_reset_assert();
+        #(RESET_MIN_NS);
+        set_reg_reset(1'b1);
+        release_edge = edge_from(time_ps());
+        reg_rd(ADDR_STATUS, value, 1'b1);
+        if (value[14])
+          fail($sformatf("%s: COEF_REFUSED set in the first access after the release, STATUS 0x%08h", what, value));
+        if (value !== ST_RESET_VALUE)
+          fail($sformatf("%s: STATUS 0x%08h in the first access after the release, reset value 0x%08h",
+                         what, value, ST_RESET_VALUE));
+        refused_coef_write(addr, 0, "SYNC_PENDING is 1 after a register reset", 0, ST_COEF_BUSY | ST_CORE_IN_RESET,
+                           release_edge + bounds.reg_reset_min, 1'b0);
+        coef_registers_kept(what);
+        wait_stopped({what, ", recovering"});
+      end
+      expect_status(ST_REFUSED | ST_COEF_REFUSED, ST_CORE_RESET, "after the register resets");
+      clear_sticky();
+      expect_reg(ADDR_ID, ID_VALUE, "identifier of release 1.7 after the resets");
+    endtask
+
   endclass
 
+  // tests separated by commas run one after another from one power-on
+  function automatic void split_tests(string list, ref string names[$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
   initial begin : main
     pse_steps steps;
+    string tests[$];
     steps = new;
     #0;
     if (bounds.error != "") fail(bounds.error);
+    split_tests(test_name, tests);
     steps.power_on();
-    case (test_name)
-      "workload": steps.test_workload();
-      "stalls":   steps.test_stalls();
-      "access":   steps.test_access();
-      "frames":   steps.test_frames();
-      "edges":    steps.test_edges();
-      "markers":  steps.test_cases("markers");
-      "extremes": steps.test_cases("extremes");
-      "resets":   steps.test_resets();
-      "meet":     steps.test_meet();
-      "testmode": steps.test_testmode();
-      default:    fail({"unknown test ", test_name});
-    endcase
+    foreach (tests[i])
+      case (tests[i])
+        "workload":     steps.test_workload();
+        "stalls":       steps.test_stalls();
+        "access":       steps.test_access();
+        "frames":       steps.test_frames();
+        "edges":        steps.test_edges();
+        "markers":      steps.test_cases("markers");
+        "extremes":     steps.test_cases("extremes");
+        "resets":       steps.test_resets();
+        "meet":         steps.test_meet();
+        "testmode":     steps.test_testmode();
+        "coef_refused": steps.test_coef_refused();
+        default:        fail({"unknown test ", tests[i]});
+      endcase
     finish_run();
   end
 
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
@@ -55,6 +55,10 @@
      - 1 + Imin to Imax + Icmax
    * - longest transfer, in core cycles
      - Icmax x 20 ns / Tc, rounded up
+   * - SYNC_PENDING after a core reset, from the edge on which CORE_IN_RESET clears
+     - 1 + Imin to 1 + Imax
+   * - SYNC_PENDING after a register reset, from the edge on which the register side leaves reset
+     - 3 + Imin to 3 + Imax
 
 A COEF_CMD write that the step expects to be accepted opens a watch on COEF_BUSY, and a CTRL write made through the register model opens one on SYNC_PENDING, with the longer bound while a COEF_BUSY watch is open or a command follows. Every STATUS read is judged against the open watches. A read k edges after the write, counted between the two sampling edges, fails the run if the bit reads 0 and k is at most the shortest duration, or if it reads 1 and k is above the longest. A watch ends at the first read of 0. A reset cancels the open watches, so a command that a reset cancels is not timed, and a new CTRL write replaces the open SYNC_PENDING watch.
 
@@ -101,9 +105,9 @@
    * - ``+test=stalls +seed=2``
      - As seed 1, with the order of gap patterns reversed, so that the first pass of each case has a gap after every pixel.
      - DR1, DR2, DR11; specification, Classifier (shadow flag)
-   * - ``+test=access``
-     - Read-back of all coefficient words, RUN set and cleared with no frame open, then a configuration write, a coefficient read and a coefficient write (COEF_ADDR, COEF_DATA0, COEF_CMD) while the shadow case runs with a gap after every pixel. Each must set REFUSED and leave the registers and the results unchanged. RUN is then cleared inside the frame, and IDLE must not be reported before its last result. Once stopped, every coefficient word is read back unchanged, a second command while COEF_BUSY is refused, every configuration and coefficient register is written with ones in all bits (WIDTH and HEIGHT with legal values) and read back through its field mask, undefined addresses read 0, and a configuration write made at once after a CTRL write must be refused, because SYNC_PENDING holds until the core answers. The second command and the refused configuration write must be sampled no later than the shortest COEF_BUSY and SYNC_PENDING after the write before them. The case is then run again.
-     - interface specification, Registers (refusals, COEF_CMD); DR2, DR5, DR14
+   * - ``+test=access,coef_refused``
+     - Read-back of all coefficient words, RUN set and cleared with no frame open, then a configuration write, a coefficient read and a coefficient write (COEF_ADDR, COEF_DATA0, COEF_CMD) while the shadow case runs with a gap after every pixel. Each must set REFUSED and leave the registers and the results unchanged. RUN is then cleared inside the frame, and IDLE must not be reported before its last result. Once stopped, every coefficient word is read back unchanged, a second command while COEF_BUSY is refused, every configuration and coefficient register is written with ones in all bits (WIDTH and HEIGHT with legal values) and read back through its field mask, undefined addresses read 0, and a configuration write made at once after a CTRL write must be refused, because SYNC_PENDING holds until the core answers. The second command and the refused configuration write must be sampled no later than the shortest COEF_BUSY and SYNC_PENDING after the write before them. The case is then run again. The refused coefficient accesses must also set COEF_REFUSED, and the refused configuration writes must leave it clear. The coef_refused test follows in the same run (see Coefficient write refused flag).
+     - interface specification, Registers (refusals, COEF_CMD, COEF_REFUSED); DR2, DR5, DR14
    * - ``+test=frames``
      - The frames case (three frames of 32 x 6) with no gap between frames, with a line period between them and with random gaps and stalls, each followed by silence in which every result must come out. The engine is stopped, frames_narrow (16 x 4) is run, and frames is run again.
      - specification, Relaxation stage; DR3
@@ -224,6 +228,46 @@
 
 The specification names the bypass of the reset synchronizers as the only effect of test_mode, and it gives the processing without regard to the mode. It does not state in so many words that pixels are processed as in functional use while test_mode is 1, so the last step rests on that reading.
 
+Coefficient write refused flag
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Release 1.7 adds STATUS bit 14, COEF_REFUSED, and the identifier 0x50534532. The coef_refused test checks the bit with reset_small loaded. It runs alone in the four-period runs of the ECO and after access in the sign-off run ``+test=access,coef_refused``, because the sign-off command takes twelve runs at most.
+
+A write is made to each of COEF_ADDR, COEF_DATA0 to COEF_DATA3 and COEF_CMD in every state below. After each write STATUS must show COEF_REFUSED and REFUSED set together with the bits that hold the state, and both bits are then cleared. The coefficient registers must keep their values, and a refused COEF_CMD must not set COEF_BUSY.
+
+.. list-table::
+   :header-rows: 1
+
+   * - State
+     - How it is reached
+     - Where the write is placed
+   * - RUN 1
+     - the engine started on reset_small, whose source is held after 20 pixels so that the frame stays open
+     - anywhere
+   * - IDLE 0
+     - RUN then cleared with the frame still open, once SYNC_PENDING has cleared. The source is released afterwards, and every result must match the model.
+     - anywhere
+   * - SYNC_PENDING 1
+     - a CTRL write of 0 while stopped, one for each register
+     - on the edge 1 + Imin after the CTRL write's sampling edge, the last at which the bit is certain to be 1
+   * - CORE_IN_RESET 1
+     - the core reset held, from three reg_clk cycles after it is asserted
+     - anywhere
+   * - COEF_BUSY 1 (COEF_CMD alone)
+     - an accepted READ command while stopped
+     - on the edge 1 + Icmin after the command's sampling edge
+   * - SYNC_PENDING 1 after a register reset (COEF_ADDR, then COEF_DATA2 after a second reset)
+     - a register reset of 80 ns while stopped
+     - on the edge 3 + Imin after the first reg_clk edge that follows the release, the last at which the bit is certain to be 1 (see below)
+
+The specification counts SYNC_PENDING after a register reset from the edge on which the register side leaves reset. The bench takes that edge to be the second after the release, one edge before the first sampling edge, because this is the earlier of the two readings and the write is refused under either.
+
+COEF_REFUSED must stay clear after writes to 0x26 and 0x27 in the first five states above and while stopped, after reads of 0x20 to 0x27, after a refused configuration write (RUN 1, IDLE 0 and CORE_IN_RESET 1), after a refused CTRL write (CORE_IN_RESET 1), and after accepted writes to COEF_ADDR and COEF_DATA0 to COEF_DATA3, a COEF_CMD write of 0 and an accepted READ and WRITE command while stopped. A COEF_ADDR write while COEF_BUSY is 1 with the engine stopped must be accepted, because only COEF_CMD is refused for COEF_BUSY. A COEF_CMD write of 0 while RUN is 1 must be refused and set the bit.
+
+With the engine running, a STATUS write of 0 must keep both bits, a write of bits 13 to 8 must clear REFUSED and keep COEF_REFUSED, a write of bit 14 alone must clear COEF_REFUSED and keep REFUSED, and a write of bit 9 alone must clear REFUSED and keep COEF_REFUSED.
+
+A core reset is asserted with COEF_REFUSED set. The bit must still be set three reg_clk cycles into the reset, in a STATUS read raised at once after the release (with SYNC_PENDING and CORE_RESET) and once the engine has stopped. A COEF_DATA0 write raised at once after a second core reset must be refused and set it. A register reset is asserted twice with COEF_REFUSED set, and the STATUS read raised at once after each release must return exactly 0x0000_0008. ID must read 0x50534532 at the start and at the end.
+
 Shadow flag
 ~~~~~~~~~~~
 
@@ -499,6 +543,25 @@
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
+   * - the test coef_refused, in the sign-off run ``+test=access,coef_refused``
+     - the new bit, with its twelve-run limit kept
+   * - ``+test`` takes several tests separated by commas, which run in turn after one power-on
+     - a test can join a run without a run of its own
+   * - the SYNC_PENDING figures after a core reset and after a register reset are derived and compared with the table
+     - the refused writes after a register reset are placed by them
+
 Running a run
 -------------
 
@@ -516,7 +579,7 @@
      - Meaning
    * - ``+test=NAME``
      - workload
-     - one of workload, stalls, access, frames, edges, markers, extremes, resets, meet, testmode
+     - one of workload, stalls, access, frames, edges, markers, extremes, resets, meet, testmode, coef_refused, or several separated by commas
    * - ``+seed=N``
      - 1
      - seed of the reg_clk offset, gaps, stalls and reset phases
@@ -533,7 +596,7 @@
      - tests/cases
      - folder of the test cases
 
-All twelve runs take 7.6 s of simulation on the RTL at 8.51 ns and 7.5 s at 7.14 ns, the sum of their wall times in ``signoff run signoff/pse.toml --only design,bench`` and the same with signoff/pse_140.toml, of which the two reset runs take 1.7 to 2.0 s each. Built with the command of Broken crossing copies and run one after another, they took 10.2 s and 9.6 s, against 8.3 s and 8.4 s for the testbench of release 1.1 on the same machine. The reset runs take 1.7 ms of simulated time at every period from 6.5 to 9.97 ns, and the meet run 0.41 ms at 6.5 ns up to 1.11 ms at 9.97 ns, where its trials wait for a common phase every 19.94 us. A watchdog ends a run after 3 ms of simulated time. The sign-off bench check accepts twelve runs at most, so a further test must join one of these.
+All twelve runs take 7.6 s of simulation on the RTL at 8.51 ns and 7.5 s at 7.14 ns, the sum of their wall times in ``signoff run signoff/pse.toml --only design,bench`` and the same with signoff/pse_140.toml, of which the two reset runs take 1.7 to 2.0 s each. Built with the command of Broken crossing copies and run one after another, they took 10.2 s and 9.6 s, against 8.3 s and 8.4 s for the testbench of release 1.1 on the same machine. The reset runs take 1.7 ms of simulated time at every period from 6.5 to 9.97 ns, and the meet run 0.41 ms at 6.5 ns up to 1.11 ms at 9.97 ns, where its trials wait for a common phase every 19.94 us. A watchdog ends a run after 3 ms of simulated time. The sign-off bench check accepts twelve runs at most, so a further test must join one of these. coef_refused joins the access run and lengthens it by 13,459 core cycles at 8.51 ns, from 1.09 s to 1.37 s of wall time with the testbench built as for the four-period runs.
 
 Not covered
 -----------
