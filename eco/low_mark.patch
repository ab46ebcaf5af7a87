diff --git a/rtl/kvc_regs.v b/rtl/kvc_regs.v
index d3b1f4f..8f296ea 100644
--- a/rtl/kvc_regs.v
+++ b/rtl/kvc_regs.v
@@ -58,6 +58,7 @@ module kvc_regs (
     localparam [9:0] A_PT_ENTRY = 10'd9;
     localparam [9:0] A_PT_FILLED = 10'd10;
     localparam [9:0] A_RELEASE_COUNT = 10'd11;
+    localparam [9:0] A_LOW_MARK = 10'd12;
 
     localparam [31:0] BLOCK_ID = 32'h4B564301;
     localparam [1:0] POWER_ON = 2'd2;
@@ -79,8 +80,9 @@ module kvc_regs (
     wire hit_pt_entry = (bus_addr == A_PT_ENTRY);
     wire hit_pt_filled = (bus_addr == A_PT_FILLED);
     wire hit_release_count = (bus_addr == A_RELEASE_COUNT);
+    wire hit_low_mark = (bus_addr == A_LOW_MARK);
 
-    wire mapped = (bus_addr <= A_RELEASE_COUNT);
+    wire mapped = (bus_addr <= A_LOW_MARK);
     wire table_access = hit_pt_entry | hit_pt_filled | (hit_release & bus_write);
     wire plain_write = bus_req & ~bus_abort & bus_write & mapped & ~table_access;
 
@@ -94,6 +96,8 @@ module kvc_regs (
     reg [9:0]   pt_index_q;
     reg         framing_q;
     reg         axi_error_q;
+    reg [10:0]  low_mark_q;
+    reg         free_low_q;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -106,6 +110,8 @@ module kvc_regs (
             pt_index_q <= 10'd0;
             framing_q <= 1'b0;
             axi_error_q <= 1'b0;
+            low_mark_q <= 11'd0;
+            free_low_q <= 1'b0;
         end else begin
             flush_q <= plain_write & hit_ctrl & bus_wdata[8] & (power_state == POWER_ON);
             if (plain_write & hit_ctrl) begin
@@ -124,6 +130,9 @@ module kvc_regs (
             if (plain_write & hit_pt_index) begin
                 pt_index_q <= bus_wdata[9:0];
             end
+            if (plain_write & hit_low_mark) begin
+                low_mark_q <= bus_wdata[10:0];
+            end
 
             // sticky flags, a new event wins over a clear in the same cycle
             if (st_framing) begin
@@ -136,11 +145,16 @@ module kvc_regs (
             end else if (plain_write & hit_status & bus_wdata[9]) begin
                 axi_error_q <= 1'b0;
             end
+            if (free_count < low_mark_q) begin
+                free_low_q <= 1'b1;
+            end else if (plain_write & hit_status & bus_wdata[10]) begin
+                free_low_q <= 1'b0;
+            end
         end
     end
 
     // read data
-    wire [31:0] status_word = {22'd0, axi_error_q, framing_q, 2'd0, kv_idle_status, init_done, 2'd0, power_state};
+    wire [31:0] status_word = {21'd0, free_low_q, axi_error_q, framing_q, 2'd0, kv_idle_status, init_done, 2'd0, power_state};
 
     reg [31:0] read_word;
 
@@ -173,6 +187,9 @@ module kvc_regs (
         if (hit_release_count) begin
             read_word = {16'd0, release_count};
         end
+        if (hit_low_mark) begin
+            read_word = {21'd0, low_mark_q};
+        end
     end
 
     // answer
