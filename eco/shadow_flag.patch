diff --git a/rtl/pse_classify.sv b/rtl/pse_classify.sv
index 6ea98aa..347de76 100644
--- a/rtl/pse_classify.sv
+++ b/rtl/pse_classify.sv
@@ -46,6 +46,11 @@ module pse_classify (
   logic         low_g;
   logic         low_b;
   logic [1:0]   found_case;
+  logic         flagged;
+  logic         c1_flag_q;
+  logic         c2_flag_q;
+  logic         c3_flag_q;
+  logic         c4_flag_q;
   held_t        classified;
   held_t        c1_q;
   held_t        c2_q;
@@ -86,6 +91,9 @@ module pse_classify (
     end
   end
 
+  // shadow flag: any low channel of a pixel that is not dark, at any x
+  assign flagged = !dark && !entry.drain && (low_r || low_g || low_b);
+
   always_comb begin
     classified.pixel       = !entry.drain;
     classified.r           = entry.r;
@@ -101,7 +109,7 @@ module pse_classify (
     substituted.r      = c4_q.r;
     substituted.g      = c4_q.g;
     substituted.b      = c4_q.b;
-    substituted.shadow = c4_q.shadow_case != 2'd0;
+    substituted.shadow = c4_flag_q;
     substituted.marks  = c4_q.marks;
     case (c4_q.shadow_case)
       2'd1:    substituted.r = prediction;
@@ -134,6 +142,22 @@ module pse_classify (
     end
   end
 
+  // The flag has registers of its own beside the packed words, on the same
+  // gated clock, so that it stays with its pixel through a stall.
+  always_ff @(posedge loop_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      c1_flag_q <= 1'b0;
+      c2_flag_q <= 1'b0;
+      c3_flag_q <= 1'b0;
+      c4_flag_q <= 1'b0;
+    end else begin
+      c1_flag_q <= flagged;
+      c2_flag_q <= c1_flag_q;
+      c3_flag_q <= c2_flag_q;
+      c4_flag_q <= c3_flag_q;
+    end
+  end
+
   // The coefficient address leaves with the pixel in c3, so that the macro
   // samples it on the advance that takes the pixel into l1.
   assign row_case  = c1_q.shadow_case;
