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
diff --git a/design.json b/design.json
index 3a2b501..bdf7cab 100644
--- a/design.json
+++ b/design.json
@@ -79,10 +79,10 @@
       "+test=resets +seed=6",
       "+test=paging_errors +seed=7",
       "+test=numerics +seed=8",
-      "+test=decode +seed=9",
       "+test=axi_random +seed=10",
       "+test=power +seed=11",
-      "+test=numerics +seed=12"
+      "+test=low_mark +seed=13",
+      "+test=low_mark +seed=14"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/calypso_kvc_tb.sv b/tb/calypso_kvc_tb.sv
index d56cc32..b8c98e2 100644
--- a/tb/calypso_kvc_tb.sv
+++ b/tb/calypso_kvc_tb.sv
@@ -308,6 +308,8 @@ module calypso_kvc_tb;
       last_descriptor_cycle = cycle;
     end
     desc_ready <= !desc_hold && ($urandom_range(0, 99) < desc_ready_percent);
+
+    model.low_mark_cycle();
   end
 
   // no unknown APB output after reset
@@ -339,7 +341,13 @@ module calypso_kvc_tb;
       model.register_write(address, data);
       axi.pool_base = model.pool_base;
     end
+    if (!write)
+      model.read_start();
     apb.transfer(write, address, data, 0, read_data, slverr, status, waits);
+    if (write && !expect_slverr)
+      model.write_done(status == APB_DONE && !slverr, status == APB_DROPPED);
+    if (!write && status == APB_DONE && !slverr)
+      model.read_done(address, read_data);
     if (status != APB_DONE)
       fail($sformatf("APB %s of %h %s", write ? "write" : "read", address, status == APB_DROPPED ? "dropped" : "timed out"));
     else if (slverr != expect_slverr)
@@ -413,9 +421,12 @@ module calypso_kvc_tb;
     int polls;
     polls = 0;
     forever begin
+      model.read_start();
       apb.transfer(0, REG_STATUS, 0, 0, data, slverr, status, waits);
-      if (status == APB_DONE && !slverr && data[4])
+      if (status == APB_DONE && !slverr && data[4]) begin
+        model.read_done(REG_STATUS, data);
         break;
+      end
       polls++;
       if (polls > 200) begin
         fail("STATUS.INIT_DONE never rose");
@@ -601,7 +612,7 @@ module calypso_kvc_tb;
     end
     if (axi.outstanding != 0)
       fail($sformatf("%0d bursts still wait for responses", axi.outstanding));
-    if (test != "resets" && axi.bursts_accepted != 2 * model.descriptors_checked)
+    if (test != "resets" && test != "low_mark" && axi.bursts_accepted != 2 * model.descriptors_checked)
       fail($sformatf("%0d bursts for %0d pages, expected two a page", axi.bursts_accepted, model.descriptors_checked));
     $display("[%0t] %0d vectors, %0d descriptors (%0d evictions, %0d errors), %0d bursts, at most %0d waiting for responses",
              $realtime, vectors_accepted, model.descriptors_checked, model.evictions_seen, model.errors_seen, axi.bursts_accepted, axi.max_outstanding);
@@ -939,6 +950,7 @@ module calypso_kvc_tb;
     reg_expect(REG_BIAS, 0);
     reg_expect(REG_IDLE, 256);
     reg_expect(REG_POOL_BASE, 0);
+    reg_expect(REG_LOW_MARK, 0);
     reg_expect(REG_STATUS, 32'h10, 32'h313);
     check_entry(0);
     configure($urandom_range(0, 6), $urandom_range(0, 6));
@@ -1146,6 +1158,271 @@ module calypso_kvc_tb;
     check_entry(entry_index(1, 3, 16 * 5));
   endtask
 
+  // Free-list low mark
+
+  int next_entry = 0;
+
+  // One-token pages on invalid entries, so that every page takes a frame. Call it drained, since the
+  // shadow's VALID bits are only current then.
+  function automatic void take_frames(input int count);
+    logic [9:0] entry;
+    int tries;
+    for (int i = 0; i < count; i++) begin
+      tries = 0;
+      while (model.pt_valid[next_entry % 1024] && tries < 1024) begin
+        next_entry++;
+        tries++;
+      end
+      entry = 10'(next_entry % 1024);
+      next_entry++;
+      push(entry[9], entry[8:6], 16 * entry[5:0] + $urandom_range(0, 15));
+    end
+  endfunction
+
+  // Closes the last pages and waits for their descriptors, after which FREE_COUNT is exact
+  task automatic settle();
+    flush();
+    drain();
+    reg_expect(REG_FREE_COUNT, model.free_frames);
+  endtask
+
+  // Reads STATUS at random times while the driver still has vectors
+  task automatic poll_status();
+    logic [31:0] data;
+    while (ingress.pending() > 0) begin
+      clocks($urandom_range(20, 300));
+      reg_read(REG_STATUS, data);
+    end
+  endtask
+
+  task automatic expect_free_low(input bit value);
+    logic [31:0] data;
+    reg_read(REG_STATUS, data);
+    if (data[10] !== value)
+      fail($sformatf("STATUS.FREE_LOW reads %b, expected %0d (THRESHOLD %0d, FREE_COUNT %0d)", data[10], value, model.low_mark, model.free_frames));
+    if (model.free_low_must != value || model.free_low_may != value)
+      fail($sformatf("testbench: FREE_LOW %0d expected, the model allows %0d to %0d", value, model.free_low_must, model.free_low_may));
+  endtask
+
+  task automatic clear_free_low();
+    reg_write(REG_STATUS, 1 << 10);
+  endtask
+
+  // Software unmaps entries and returns their frames
+  task automatic release_frames(input int count);
+    int frame;
+    for (int entry = 0; entry < 1024 && count > 0; entry++)
+      if (model.pt_valid[entry] && model.pt_page[entry] >= 0) begin
+        frame = model.pt_page[entry];
+        reg_write(REG_PT_INDEX, entry);
+        reg_write(REG_PT_ENTRY, 0);
+        reg_write(REG_RELEASE, frame);
+        count--;
+      end
+    if (count > 0)
+      fail($sformatf("testbench: %0d frames short of mapped frames to release", count));
+    reg_expect(REG_FREE_COUNT, model.free_frames);
+  endtask
+
+  task automatic test_low_mark();
+    logic [31:0] data;
+    bit slverr;
+    int status;
+    int waits;
+    int above [2] = '{1025, 2047};
+    int mark;
+    int steps;
+    int first_steps;
+    int beyond;
+    bit deep;
+    deep = (seed % 2) == 0;
+    axi.aw_ready_percent = 80;
+    axi.w_ready_percent = 80;
+    axi.b_delay_max = 8;
+    desc_ready_percent = 80;
+    ingress.gap_percent = 5;
+    configure($urandom_range(0, 6), $urandom_range(0, 6));
+    reg_write(REG_IDLE, 0);
+    power_on();
+
+    // field and decode
+    reg_expect(REG_LOW_MARK, 0);
+    expect_free_low(0);
+    reg_write(REG_LOW_MARK, 32'hFFFF_FFFF);
+    reg_expect(REG_LOW_MARK, 32'h0000_07FF);
+    expect_free_low(1);
+    reg_write(REG_LOW_MARK, 32'hFFFF_F800);
+    reg_expect(REG_LOW_MARK, 0);
+    expect_free_low(1);
+    clear_free_low();
+    expect_free_low(0);
+    reg_write(REG_LOW_MARK + 12'h4, 32'h7FF, 1);
+    reg_access(0, REG_LOW_MARK + 12'h4, 0, 1, data);
+    reg_expect(REG_LOW_MARK, 0);
+
+    // above 1,024 the mark is set with a full list, and a clear cannot end it
+    foreach (above[i]) begin
+      reg_write(REG_LOW_MARK, above[i]);
+      expect_free_low(1);
+      clear_free_low();
+      expect_free_low(1);
+    end
+    reg_write(REG_LOW_MARK, 1024);
+    clear_free_low();
+    expect_free_low(0);
+    clocks(300);
+    expect_free_low(0);
+    take_frames(1);
+    settle();
+    expect_free_low(1);
+    clear_free_low();
+    expect_free_low(1);
+
+    // LOW_MARK written while lookups take frames, near the falling count
+    reg_write(REG_LOW_MARK, 0);
+    clear_free_low();
+    take_frames(96);
+    while (ingress.pending() > 0) begin
+      clocks($urandom_range(0, 40));
+      mark = model.free_count_low() + $urandom_range(0, 6) - 3;
+      reg_write(REG_LOW_MARK, (mark < 0) ? 0 : mark);
+      reg_read(REG_STATUS, data);
+      if ($urandom_range(0, 1))
+        clear_free_low();
+    end
+    settle();
+    reg_write(REG_LOW_MARK, model.free_frames);
+    clear_free_low();
+    expect_free_low(0);
+    reg_write(REG_LOW_MARK, model.free_frames + 1);
+    expect_free_low(1);
+
+    // THRESHOLD 0 never sets, however far the list drains
+    reg_write(REG_LOW_MARK, 0);
+    clear_free_low();
+    expect_free_low(0);
+    steps = 12 + $urandom_range(0, 12);
+    mark = deep ? 16 : model.free_frames - steps - 200 - $urandom_range(0, 100);
+    take_frames(model.free_frames - mark - steps);
+    poll_status();
+    settle();
+    expect_free_low(0);
+
+    // the mark crossed by lookups, first up to FREE_COUNT = THRESHOLD
+    reg_write(REG_LOW_MARK, mark);
+    expect_free_low(0);
+    first_steps = $urandom_range(1, steps - 1);
+    take_frames(first_steps);
+    poll_status();
+    settle();
+    expect_free_low(0);
+    take_frames(steps - first_steps);
+    settle();
+    if (model.free_frames != mark)
+      fail($sformatf("testbench: FREE_COUNT %0d, expected it at the mark %0d", model.free_frames, mark));
+    expect_free_low(0);
+    take_frames(1);
+    settle();
+    expect_free_low(1);
+    beyond = deep ? $urandom_range(3, 8) : $urandom_range(8, 20);
+    take_frames(beyond);
+    poll_status();
+    settle();
+    expect_free_low(1);
+
+    // releases up to one below the mark, then past it
+    release_frames(beyond);
+    expect_free_low(1);
+    clear_free_low();
+    expect_free_low(1);
+    release_frames(1);
+    expect_free_low(1);
+    reg_write(REG_STATUS, 32'h0000_0300);
+    reg_write(REG_CTRL, 32'h0000_0401);
+    reg_write(REG_PT_INDEX, 32'h0000_0400);
+    reg_write(REG_FREE_COUNT, 32'h0000_07FF);
+    reg_expect(REG_PT_INDEX, 0);
+    expect_free_low(1);
+    release_frames(1);
+    expect_free_low(1);
+    clear_free_low();
+    expect_free_low(0);
+    clocks(200);
+    expect_free_low(0);
+
+    // both kept through OFF and power-up, set while the condition no longer holds
+    take_frames(2);
+    settle();
+    expect_free_low(1);
+    release_frames(2);
+    expect_free_low(1);
+    drain();
+    reg_write(REG_CTRL, 0);
+    model.kv_on = 0;
+    wait_power(POWER_OFF);
+    known_off = 1;
+    reg_expect(REG_LOW_MARK, mark);
+    expect_free_low(1);
+    power_on();
+    reg_expect(REG_LOW_MARK, mark);
+    expect_free_low(1);
+    clear_free_low();
+    expect_free_low(0);
+
+    // presetn alone in mid-traffic and mid-transfer
+    take_frames(3);
+    clocks(60);
+    fork
+      apb.transfer(0, REG_LOW_MARK, 0, 0, data, slverr, status, waits);
+      begin
+        pclocks(1);
+        assert_presetn(5);
+      end
+    join
+    if (status != APB_DROPPED)
+      fail($sformatf("LOW_MARK read cut by presetn: status %0d", status));
+    model.read_start();
+    apb.transfer(0, REG_LOW_MARK, 0, 1, data, slverr, status, waits);
+    if (status != APB_DONE || slverr || data !== 32'(mark))
+      fail($sformatf("first access after presetn: status %0d slverr %0d LOW_MARK %h, expected %h", status, slverr, data, mark));
+    settle();
+    expect_free_low(1);
+    release_frames(3);
+    assert_presetn(4);
+    model.read_start();
+    apb.transfer(0, REG_STATUS, 0, 1, data, slverr, status, waits);
+    if (status != APB_DONE || slverr || data[10] !== 1'b1)
+      fail($sformatf("first access after presetn: status %0d slverr %0d STATUS %h, FREE_LOW expected 1", status, slverr, data));
+    else
+      model.read_done(REG_STATUS, data);
+
+    // rst_n alone in mid-traffic, with the condition true in every cycle
+    reg_write(REG_LOW_MARK, 2047);
+    take_frames(40);
+    clocks(500 + $urandom_range(0, 400));
+    assert_rst_n(8);
+    next_entry = 0;
+    @(posedge pclk);
+    apb.transfer(1, REG_LOW_MARK, 5, 1, data, slverr, status, waits);
+    if (status != APB_DONE || !slverr)
+      fail($sformatf("LOW_MARK write right after rst_n: status %0d slverr %0d, expected slverr before INIT_DONE", status, slverr));
+    wait_init();
+    reg_expect(REG_LOW_MARK, 0);
+    expect_free_low(0);
+    reg_expect(REG_FREE_COUNT, 1024);
+
+    // and working again
+    configure($urandom_range(0, 6), $urandom_range(0, 6));
+    reg_write(REG_IDLE, 0);
+    power_on();
+    reg_write(REG_LOW_MARK, 1024);
+    expect_free_low(0);
+    take_frames(1);
+    settle();
+    expect_free_low(1);
+    $display("[%0t] FREE_LOW read %0d times, %0d of them with a single outcome", $realtime, model.free_low_reads, model.free_low_exact_reads);
+  endtask
+
   // Run
 
   initial begin
@@ -1178,7 +1455,8 @@ module calypso_kvc_tb;
       reg_expect(REG_RELEASE_COUNT, 0);
       reg_write(REG_RELEASE_COUNT, 32'hFFFF_FFFF);
       reg_expect(REG_RELEASE_COUNT, 0);
-      reg_write(REG_RELEASE_COUNT + 12'h4, 0, 1);
+      reg_expect(REG_LOW_MARK, 0);
+      reg_write(REG_LOW_MARK + 12'h4, 0, 1);
       reg_write(12'h800, 0, 1);
       reg_write(REG_POOL_BASE, 32'hFFFF_FFFF);
       reg_expect(REG_POOL_BASE, 32'hFFFF_F800);
@@ -1211,6 +1489,9 @@ module calypso_kvc_tb;
     end else if (test == "numerics") begin
       watchdog_cycles = 60000;
       test_numerics();
+    end else if (test == "low_mark") begin
+      watchdog_cycles = 150000;
+      test_low_mark();
     end else begin
       fail($sformatf("unknown test %s", test));
     end
diff --git a/tb/kvc_ref_pkg.sv b/tb/kvc_ref_pkg.sv
index 6e13c5d..b41cab5 100644
--- a/tb/kvc_ref_pkg.sv
+++ b/tb/kvc_ref_pkg.sv
@@ -45,6 +45,7 @@ package kvc_ref_pkg;
   localparam logic [11:0] REG_PT_ENTRY   = 12'h024;
   localparam logic [11:0] REG_PT_FILLED  = 12'h028;
   localparam logic [11:0] REG_RELEASE_COUNT = 12'h02C;
+  localparam logic [11:0] REG_LOW_MARK   = 12'h030;
 
   localparam int POWER_OFF  = 0;
   localparam int POWER_UP   = 1;
@@ -603,6 +604,21 @@ package kvc_ref_pkg;
     int errors_seen = 0;
     int since_kind [2] = '{0, 0};
 
+    // Free-list low mark. The model knows FREE_COUNT only at descriptors and releases, so FREE_LOW is kept
+    // as two flags stepped every clk cycle: it must read 1, or it may read 1. An APB write lands in an
+    // unknown cycle of its transfer, so both thresholds are possible until the transfer ends.
+    int low_mark = 0;
+    int low_mark_next = 0;
+    bit low_mark_pending = 0;
+    bit low_mark_known = 1;
+    bit clear_pending = 0;
+    bit release_pending = 0;
+    bit free_low_must = 0;
+    bit free_low_may = 0;
+    bit free_low_must_before_read = 0;
+    int free_low_reads = 0;
+    int free_low_exact_reads = 0;
+
     function void reset();
       for (int i = 0; i < 1024; i++) begin
         pt_valid[i] = 0;
@@ -629,6 +645,14 @@ package kvc_ref_pkg;
       close_after_vector = 0;
       axi_error_expected = 0;
       framing_expected = 0;
+      low_mark = 0;
+      low_mark_pending = 0;
+      low_mark_known = 1;
+      clear_pending = 0;
+      release_pending = 0;
+      free_low_must = 0;
+      free_low_may = 0;
+      free_low_must_before_read = 0;
     endfunction
 
     // Lookup at page close, in the order in which pages close
@@ -820,6 +844,11 @@ package kvc_ref_pkg;
             axi_error_expected = 0;
           if (data[8])
             framing_expected = 0;
+          clear_pending = data[10];
+        end
+        REG_LOW_MARK: begin
+          low_mark_next = data[10:0];
+          low_mark_pending = 1;
         end
         REG_POOL_BASE: begin
           pool_base = {data[31:11], 11'b0};
@@ -835,6 +864,7 @@ package kvc_ref_pkg;
             fail($sformatf("testbench: frame %0d released twice", index));
           frame_free[index] = 1;
           free_frames++;
+          release_pending = 1;
         end
         REG_PT_INDEX: pt_index_register = data[9:0];
         REG_PT_ENTRY: begin
@@ -848,6 +878,99 @@ package kvc_ref_pkg;
         default: ;
       endcase
     endfunction
+
+    // Bounds of FREE_COUNT. Pages closed without a descriptor, and open pages, may have taken a frame already.
+    function int free_count_high();
+      return free_frames;
+    endfunction
+
+    function int free_count_low();
+      int low;
+      low = free_frames - int'(release_pending);
+      foreach (expected[i])
+        if (expected[i].pop)
+          low--;
+      for (int k = 0; k < 2; k++)
+        if (open_valid[k])
+          low--;
+      return (low < 0) ? 0 : low;
+    endfunction
+
+    function void threshold_range(output int lowest, output int highest);
+      lowest = low_mark;
+      highest = low_mark;
+      if (!low_mark_known) begin
+        lowest = 0;
+        highest = 2047;
+      end else if (low_mark_pending) begin
+        if (low_mark_next < lowest)
+          lowest = low_mark_next;
+        if (low_mark_next > highest)
+          highest = low_mark_next;
+      end
+    endfunction
+
+    // One clk cycle out of rst_n
+    function void low_mark_cycle();
+      int lowest;
+      int highest;
+      threshold_range(lowest, highest);
+      if (free_count_high() < lowest)
+        free_low_must = 1;
+      if (free_count_low() < highest)
+        free_low_may = 1;
+    endfunction
+
+    // End of a write transfer: taken, refused with slverr, or dropped by presetn with its effect unknown.
+    // FREE_COUNT only falls while a clear is under way, so the clear leaves FREE_LOW at the compare of
+    // the transfer's last cycle wherever it landed.
+    function void write_done(bit taken, bit dropped);
+      if (low_mark_pending) begin
+        if (taken) begin
+          low_mark = low_mark_next;
+          low_mark_known = 1;
+        end else if (dropped) begin
+          low_mark_known = 0;
+        end
+      end
+      if (clear_pending && (taken || dropped)) begin
+        if (!low_mark_known || free_count_high() >= low_mark)
+          free_low_must = 0;
+        if (taken && low_mark_known && free_count_low() >= low_mark)
+          free_low_may = 0;
+      end
+      low_mark_pending = 0;
+      clear_pending = 0;
+      release_pending = 0;
+    endfunction
+
+    function void read_start();
+      free_low_must_before_read = free_low_must;
+    endfunction
+
+    // A completed read of LOW_MARK or STATUS
+    function void read_done(logic [11:0] address, logic [31:0] data);
+      case ({address[11:2], 2'b00})
+        REG_LOW_MARK: begin
+          if (data[31:11] !== 0 || (low_mark_known && data[10:0] !== 11'(low_mark)))
+            fail($sformatf("LOW_MARK reads %h, expected %h", data, low_mark));
+        end
+        REG_STATUS: begin
+          free_low_reads++;
+          if (free_low_must_before_read == free_low_may)
+            free_low_exact_reads++;
+          if (data[31:11] !== 0 || data[7:6] !== 0 || data[3:2] !== 0)
+            fail($sformatf("STATUS reads %h, with bits set outside its fields", data));
+          if (data[10] === 1'b1 && !free_low_may)
+            fail($sformatf("STATUS.FREE_LOW reads 1, expected 0 (THRESHOLD %0d, FREE_COUNT %0d to %0d)",
+                           low_mark, free_count_low(), free_count_high()));
+          if (data[10] !== 1'b1 && free_low_must_before_read)
+            fail($sformatf("STATUS.FREE_LOW reads %b, expected 1 (THRESHOLD %0d, FREE_COUNT %0d to %0d)",
+                           data[10], low_mark, free_count_low(), free_count_high()));
+        end
+        default: ;
+      endcase
+    endfunction
   endclass
 
 endpackage
diff --git a/tests/run_bench.sh b/tests/run_bench.sh
index 88505d5..c9ae341 100755
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -26,7 +26,8 @@ fi
 if [ $# -eq 0 ]; then
   set -- "+test=workload +seed=1" "+test=decode +seed=2" "+test=wrap +seed=3" "+test=axi_random +seed=4" \
          "+test=power +seed=5" "+test=resets +seed=6" "+test=paging_errors +seed=7" "+test=numerics +seed=8" \
-         "+test=decode +seed=9" "+test=axi_random +seed=10" "+test=power +seed=11" "+test=numerics +seed=12"
+         "+test=decode +seed=9" "+test=axi_random +seed=10" "+test=power +seed=11" "+test=numerics +seed=12" \
+         "+test=low_mark +seed=13" "+test=low_mark +seed=14"
 fi
 
 passed=0
diff --git a/tests/unit/low_mark.f b/tests/unit/low_mark.f
new file mode 100644
index 0000000..b77aa9a
--- /dev/null
+++ b/tests/unit/low_mark.f
@@ -0,0 +1,2 @@
+rtl/kvc_regs.v
+tests/unit/tb_low_mark.sv
diff --git a/tests/unit/tb_low_mark.sv b/tests/unit/tb_low_mark.sv
new file mode 100644
index 0000000..6706679
--- /dev/null
+++ b/tests/unit/tb_low_mark.sv
@@ -0,0 +1,338 @@
+// Unit test of LOW_MARK and STATUS.FREE_LOW in the register block
+`timescale 1ns/1ps
+
+module tb_low_mark;
+
+    localparam [9:0] W_STATUS = 10'd2;
+    localparam [9:0] W_LOW_MARK = 10'd12;
+    localparam [31:0] FREE_LOW = 32'h0000_0400;
+
+    reg clk = 1'b0;
+    always #5 clk = ~clk;
+
+    integer errors = 0;
+
+    // block inputs, all driven at the falling edge
+    reg         rst_n = 1'b0;
+    reg         bus_req = 1'b0;
+    reg         bus_write = 1'b0;
+    reg  [9:0]  bus_addr = 10'd0;
+    reg  [31:0] bus_wdata = 32'd0;
+    reg  [10:0] free_count = 11'd1024;
+    wire        bus_ack;
+    wire [31:0] bus_rdata;
+    wire        bus_err;
+
+    kvc_regs dut (
+        .clk             (clk),
+        .rst_n           (rst_n),
+        .bus_req         (bus_req),
+        .bus_write       (bus_write),
+        .bus_addr        (bus_addr),
+        .bus_wdata       (bus_wdata),
+        .bus_abort       (1'b0),
+        .bus_ack         (bus_ack),
+        .bus_rdata       (bus_rdata),
+        .bus_err         (bus_err),
+        .power_state     (2'd0),
+        .kv_idle_status  (1'b1),
+        .init_done       (1'b1),
+        .free_count      (free_count),
+        .release_count   (16'd0),
+        .st_framing      (1'b0),
+        .st_axi_error    (1'b0),
+        .kv_on           (),
+        .cfg_flush       (),
+        .cfg_pool_base   (),
+        .cfg_key_bias    (),
+        .cfg_value_bias  (),
+        .cfg_idle_cycles (),
+        .tbl_req         (),
+        .tbl_write       (),
+        .tbl_sel         (),
+        .tbl_index       (),
+        .tbl_wdata       (),
+        .tbl_abort       (),
+        .tbl_ack         (1'b0),
+        .tbl_rdata       (32'd0),
+        .tbl_err         (1'b0)
+    );
+
+    // reference model: THRESHOLD and FREE_LOW as they read in the current cycle
+    reg [10:0] model_threshold = 11'd0;
+    reg        model_low = 1'b0;
+
+    // random-part coverage
+    integer clears_lost = 0;
+    integer marks_raised = 0;
+    integer reads_set = 0;
+
+    task automatic report(input [8*48-1:0] label, input [31:0] got, input [31:0] want);
+        begin
+            errors = errors + 1;
+            $display("FAIL at %0t: %0s: read 0x%08h, expected 0x%08h", $time, label, got, want);
+        end
+    endtask
+
+    // One clk cycle: inputs change at the falling edge and outputs are sampled 1 ns later.
+    // The model is then advanced as the rising edge that ends the cycle will do it.
+    task automatic cycle(input reset, input request, input write, input [9:0] addr,
+                         input [31:0] data, input [10:0] count);
+        reg landed;
+        begin
+            @(negedge clk);
+            rst_n = ~reset;
+            bus_req = request;
+            bus_write = write;
+            bus_addr = addr;
+            bus_wdata = data;
+            free_count = count;
+            #1;
+            landed = request & write & bus_ack;
+            if (request & (!bus_ack | bus_err)) begin
+                errors = errors + 1;
+                $display("FAIL at %0t: word %0d not acknowledged in the cycle, or with an error", $time, addr);
+            end
+
+            if (reset) begin
+                model_low = 1'b0;
+                model_threshold = 11'd0;
+            end else begin
+                if (landed & (addr == W_STATUS) & data[10] & (count < model_threshold))
+                    clears_lost = clears_lost + 1;
+                if (landed & (addr == W_LOW_MARK) & (data[10:0] > count) & (count >= model_threshold))
+                    marks_raised = marks_raised + 1;
+                if (request & !write & (addr == W_STATUS) & bus_rdata[10])
+                    reads_set = reads_set + 1;
+                if (landed & (addr == W_STATUS) & data[10])
+                    model_low = 1'b0;
+                if (count < model_threshold)
+                    model_low = 1'b1;
+                if (landed & (addr == W_LOW_MARK))
+                    model_threshold = data[10:0];
+            end
+        end
+    endtask
+
+    task automatic idle(input [10:0] count);
+        cycle(1'b0, 1'b0, 1'b0, 10'd0, 32'd0, count);
+    endtask
+
+    task automatic write(input [9:0] addr, input [31:0] data, input [10:0] count);
+        cycle(1'b0, 1'b1, 1'b1, addr, data, count);
+    endtask
+
+    // The directed steps give their own expectation, so a disagreement with the model is a
+    // fault of the testbench. It is counted to keep the random part below honest.
+    task automatic model_agrees(input [31:0] want, input [31:0] modelled);
+        begin
+            if (want !== modelled) begin
+                errors = errors + 1;
+                $display("FAIL at %0t: model gives 0x%08h, step expects 0x%08h", $time, modelled, want);
+            end
+        end
+    endtask
+
+    task automatic check_low(input want, input [10:0] count, input [8*48-1:0] label);
+        begin
+            model_agrees({31'd0, want}, {31'd0, model_low});
+            cycle(1'b0, 1'b1, 1'b0, W_STATUS, 32'd0, count);
+            if (bus_rdata[10] !== want)
+                report(label, bus_rdata & FREE_LOW, want ? FREE_LOW : 32'd0);
+        end
+    endtask
+
+    task automatic check_mark(input [31:0] want, input [10:0] count, input [8*48-1:0] label);
+        begin
+            model_agrees(want, {21'd0, model_threshold});
+            cycle(1'b0, 1'b1, 1'b0, W_LOW_MARK, 32'd0, count);
+            if (bus_rdata !== want)
+                report(label, bus_rdata, want);
+        end
+    endtask
+
+    task automatic clear(input [10:0] count);
+        write(W_STATUS, FREE_LOW, count);
+    endtask
+
+    task automatic set_mark(input [31:0] data, input [10:0] count);
+        write(W_LOW_MARK, data, count);
+    endtask
+
+    task automatic finish;
+        begin
+            if (errors == 0)
+                $display("low_mark unit: PASS");
+            else begin
+                $error("low_mark unit failed");
+                $display("low_mark unit: FAIL (%0d errors)", errors);
+            end
+            $finish;
+        end
+    endtask
+
+    initial begin
+        $timeformat(-9, 0, " ns", 0);
+        #200000;
+        errors = errors + 1;
+        $display("FAIL at %0t: timeout", $time);
+        finish;
+    end
+
+    integer step;
+    integer count;
+    reg [10:0] level;
+
+    initial begin
+        // reset values
+        repeat (3) cycle(1'b1, 1'b0, 1'b0, 10'd0, 32'd0, 11'd1024);
+        idle(11'd1024);
+        check_mark(32'd0, 11'd1024, "LOW_MARK after reset");
+        check_low(1'b0, 11'd1024, "FREE_LOW after reset");
+
+        // THRESHOLD 0 never sets
+        for (step = 0; step < 4; step = step + 1)
+            check_low(1'b0, 11'd0, "set with THRESHOLD 0");
+
+        // only [10:0] is written, the rest reads 0
+        set_mark(32'hFFFF_F810, 11'd1024);
+        check_mark(32'h0000_0010, 11'd1024, "LOW_MARK upper bits written");
+        set_mark(32'h0000_07FF, 11'd1024);
+        check_mark(32'h0000_07FF, 11'd1024, "LOW_MARK 0x7FF");
+        set_mark(32'hFFFF_F800, 11'd1024);
+        check_mark(32'h0000_0000, 11'd1024, "LOW_MARK upper bits only");
+        check_low(1'b1, 11'd1024, "not set with THRESHOLD 2047");
+        clear(11'd1024);
+        check_low(1'b0, 11'd1024, "clear with THRESHOLD 0 lost");
+
+        // set on less than, from the next cycle
+        set_mark(32'd16, 11'd16);
+        check_low(1'b0, 11'd16, "set with THRESHOLD 0");
+        check_low(1'b0, 11'd16, "set at FREE_COUNT 16, THRESHOLD 16");
+        check_low(1'b0, 11'd15, "readable in the cycle of the compare");
+        check_low(1'b1, 11'd16, "not set the cycle after FREE_COUNT 15");
+        check_low(1'b1, 11'd1024, "released frames cleared it");
+
+        // W1C, and a write of 0 or of other bits keeps it
+        write(W_STATUS, 32'd0, 11'd20);
+        check_low(1'b1, 11'd20, "cleared by writing 0");
+        write(W_STATUS, ~FREE_LOW, 11'd20);
+        check_low(1'b1, 11'd20, "cleared by writing other bits");
+        clear(11'd20);
+        check_low(1'b0, 11'd20, "not cleared by writing 1");
+        check_low(1'b0, 11'd20, "set again at FREE_COUNT 20");
+
+        // a one-cycle dip without a read in that cycle
+        idle(11'd20);
+        idle(11'd15);
+        check_low(1'b1, 11'd20, "one-cycle dip missed");
+        clear(11'd20);
+        check_low(1'b0, 11'd20, "not cleared after the dip");
+
+        // set wins over clear
+        idle(11'd15);
+        check_low(1'b1, 11'd15, "not set at FREE_COUNT 15");
+        clear(11'd15);
+        check_low(1'b1, 11'd15, "clear won over set while set");
+        clear(11'd15);
+        check_low(1'b1, 11'd16, "clear won over set while set");
+        clear(11'd16);
+        check_low(1'b0, 11'd16, "clear at FREE_COUNT 16 lost");
+        clear(11'd15);
+        check_low(1'b1, 11'd16, "clear won over the first set");
+        clear(11'd16);
+        check_low(1'b0, 11'd16, "clear at FREE_COUNT 16 lost");
+
+        // the clear compares this cycle's FREE_COUNT, not the last one
+        idle(11'd15);
+        clear(11'd16);
+        check_low(1'b0, 11'd16, "clear compared the last FREE_COUNT");
+
+        // LOW_MARK raised: old THRESHOLD in the write cycle, new one after
+        check_low(1'b0, 11'd20, "set at FREE_COUNT 20, THRESHOLD 16");
+        set_mark(32'd21, 11'd20);
+        check_low(1'b0, 11'd24, "new THRESHOLD used in the write cycle");
+        check_low(1'b0, 11'd20, "set at FREE_COUNT 24, THRESHOLD 21");
+        check_low(1'b1, 11'd20, "new THRESHOLD not used after the write");
+        clear(11'd21);
+        check_low(1'b0, 11'd21, "clear at FREE_COUNT 21 lost");
+
+        // LOW_MARK lowered, FREE_COUNT changing in the same cycle
+        check_low(1'b0, 11'd25, "set at FREE_COUNT 25, THRESHOLD 21");
+        set_mark(32'd16, 11'd20);
+        check_low(1'b1, 11'd20, "old THRESHOLD not used in the write cycle");
+        clear(11'd20);
+        check_low(1'b0, 11'd20, "old THRESHOLD used after the write");
+        check_low(1'b0, 11'd16, "set at FREE_COUNT 20, THRESHOLD 16");
+
+        // a LOW_MARK write in a cycle with FREE_COUNT below both marks, then a clear
+        set_mark(32'd8, 11'd10);
+        check_low(1'b1, 11'd10, "not set under the old THRESHOLD");
+        clear(11'd10);
+        check_low(1'b0, 11'd10, "set under the new THRESHOLD");
+
+        // THRESHOLD above 1,024 sets in every cycle
+        set_mark(32'd1024, 11'd1024);
+        check_low(1'b0, 11'd1024, "set at FREE_COUNT 1024, THRESHOLD 8");
+        check_low(1'b0, 11'd1024, "set at FREE_COUNT 1024, THRESHOLD 1024");
+        check_low(1'b0, 11'd1023, "readable in the cycle of the compare");
+        check_low(1'b1, 11'd1024, "not set at FREE_COUNT 1023, THRESHOLD 1024");
+        clear(11'd1024);
+        check_low(1'b0, 11'd1024, "clear at FREE_COUNT 1024 lost");
+        set_mark(32'd1025, 11'd1024);
+        check_low(1'b0, 11'd1024, "THRESHOLD 1025 used in the write cycle");
+        check_low(1'b1, 11'd1024, "not set with THRESHOLD 1025");
+        clear(11'd1024);
+        check_low(1'b1, 11'd1024, "cleared with THRESHOLD 1025");
+        set_mark(32'h0000_07FF, 11'd1024);
+        clear(11'd1024);
+        check_low(1'b1, 11'd1024, "cleared with THRESHOLD 2047");
+
+        // reset wins over a set in the same cycle
+        set_mark(32'd16, 11'd1024);
+        clear(11'd1024);
+        check_low(1'b0, 11'd1024, "clear at FREE_COUNT 1024 lost");
+        cycle(1'b1, 1'b0, 1'b0, 10'd0, 32'd0, 11'd15);
+        check_low(1'b0, 11'd15, "set won over reset");
+        check_mark(32'd0, 11'd15, "LOW_MARK after a one-cycle reset");
+        set_mark(32'd16, 11'd15);
+        idle(11'd15);
+        cycle(1'b1, 1'b0, 1'b0, 10'd0, 32'd0, 11'd15);
+        check_low(1'b0, 11'd15, "FREE_LOW set through reset");
+
+        // random traffic around the mark, every read checked against the model
+        clears_lost = 0;
+        marks_raised = 0;
+        reads_set = 0;
+        for (step = 0; step < 4000; step = step + 1) begin
+            if ($urandom % 8 == 0)
+                count = int'($urandom % 1025);
+            else
+                count = int'(model_threshold) + int'($urandom % 5) - 2;
+            if (count < 0)
+                count = 0;
+            if (count > 1024)
+                count = 1024;
+            level = count[10:0];
+            case ($urandom % 16)
+                0:       cycle(1'b1, 1'b0, 1'b0, 10'd0, 32'd0, level);
+                1:       set_mark($urandom % 40, level);
+                2:       set_mark($urandom, level);
+                3, 4, 5: clear(level);
+                6:       write(W_STATUS, $urandom & ~FREE_LOW, level);
+                7:       idle(level);
+                8:       check_mark({21'd0, model_threshold}, level, "LOW_MARK against the model");
+                default: check_low(model_low, level, "FREE_LOW against the model");
+            endcase
+        end
+        $display("random part: %0d clears lost to a set, %0d marks raised over FREE_COUNT, %0d reads of FREE_LOW set",
+                 clears_lost, marks_raised, reads_set);
+        if (clears_lost < 50 || marks_raised < 50 || reads_set < 50) begin
+            errors = errors + 1;
+            $display("FAIL at %0t: random part too thin", $time);
+        end
+
+        finish;
+    end
+
+endmodule
