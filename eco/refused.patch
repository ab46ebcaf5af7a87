--- a/rtl/kvc_regs.v
+++ b/rtl/kvc_regs.v
@@ -98,6 +98,11 @@
     reg         axi_error_q;
     reg [10:0]  low_mark_q;
     reg         free_low_q;
+    reg         refused_q;
+
+    // A refusal is an answer with an error, also one that the bridge no longer takes: paging may answer an
+    // access that the bridge withdraws as its request falls or in the cycle after, with bus_abort.
+    wire refusal = bus_ack & bus_err;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -112,6 +117,7 @@
             axi_error_q <= 1'b0;
             low_mark_q <= 11'd0;
             free_low_q <= 1'b0;
+            refused_q <= 1'b0;
         end else begin
             flush_q <= plain_write & hit_ctrl & bus_wdata[8] & (power_state == POWER_ON);
             if (plain_write & hit_ctrl) begin
@@ -150,11 +156,16 @@
             end else if (plain_write & hit_status & bus_wdata[10]) begin
                 free_low_q <= 1'b0;
             end
+            if (refusal) begin
+                refused_q <= 1'b1;
+            end else if (plain_write & hit_status & bus_wdata[11]) begin
+                refused_q <= 1'b0;
+            end
         end
     end
 
     // read data
-    wire [31:0] status_word = {21'd0, free_low_q, axi_error_q, framing_q, 2'd0, kv_idle_status, init_done, 2'd0, power_state};
+    wire [31:0] status_word = {20'd0, refused_q, free_low_q, axi_error_q, framing_q, 2'd0, kv_idle_status, init_done, 2'd0, power_state};
 
     reg [31:0] read_word;
 
