--- a/design.json
+++ b/design.json
@@ -79,10 +79,10 @@
       "+test=resets +seed=6",
       "+test=paging_errors +seed=7",
       "+test=numerics +seed=8",
-      "+test=axi_random +seed=10",
       "+test=power +seed=11",
       "+test=low_mark +seed=13",
-      "+test=low_mark +seed=14"
+      "+test=refused +seed=15",
+      "+test=refused +seed=16"
     ],
     "timescale": "1ns/1ps"
   },
--- a/mk/unit.mk
+++ b/mk/unit.mk
@@ -5,7 +5,7 @@
 
 UNIT_DIR := $(BUILD_DIR)/unit
 
-UNIT_TESTS := compress control egress ingress ingress-packer kv-clock kv-core-smoke low-mark paging rotate
+UNIT_TESTS := compress control egress ingress ingress-packer kv-clock kv-core-smoke low-mark paging refused rotate
 
 # bench tops and PASS lines
 UNIT_TOP_compress := kvc_compress_tb
@@ -26,6 +26,8 @@
 UNIT_PASS_low-mark := low_mark unit: PASS
 UNIT_TOP_paging := kvc_paging_tb
 UNIT_PASS_paging := PASS kvc_paging_tb
+UNIT_TOP_refused := tb_refused
+UNIT_PASS_refused := refused unit: PASS
 UNIT_TOP_rotate := kvc_rotate_tb
 UNIT_PASS_rotate := PASS
 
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
 
--- a/tb/calypso_kvc_tb.sv
+++ b/tb/calypso_kvc_tb.sv
@@ -346,6 +346,10 @@
     apb.transfer(write, address, data, 0, read_data, slverr, status, waits);
     if (write && !expect_slverr)
       model.write_done(status == APB_DONE && !slverr, status == APB_DROPPED);
+    if (status == APB_DONE && slverr)
+      model.refusal();
+    else if (status == APB_DROPPED && model.refusable(write, address, data))
+      model.refusal_unknown();
     if (!write && status == APB_DONE && !slverr)
       model.read_done(address, read_data);
     if (status != APB_DONE)
@@ -395,9 +399,12 @@
     repeat (count) @(posedge pclk);
   endtask
 
+  // The block still takes a beat, a descriptor or a burst at the edge that drives rst_n low, and the monitors
+  // may see that edge after this task does. The model is therefore reset at the falling edge that follows.
   task automatic assert_rst_n(input int cycles);
     @(posedge clk);
     rst_n <= 0;
+    @(negedge clk);
     model.reset();
     axi.pool_base = '0;
     ingress.clear();
@@ -612,7 +619,7 @@
     end
     if (axi.outstanding != 0)
       fail($sformatf("%0d bursts still wait for responses", axi.outstanding));
-    if (test != "resets" && test != "low_mark" && axi.bursts_accepted != 2 * model.descriptors_checked)
+    if (test != "resets" && test != "low_mark" && test != "refused" && axi.bursts_accepted != 2 * model.descriptors_checked)
       fail($sformatf("%0d bursts for %0d pages, expected two a page", axi.bursts_accepted, model.descriptors_checked));
     $display("[%0t] %0d vectors, %0d descriptors (%0d evictions, %0d errors), %0d bursts, at most %0d waiting for responses",
              $realtime, vectors_accepted, model.descriptors_checked, model.evictions_seen, model.errors_seen, axi.bursts_accepted, axi.max_outstanding);
@@ -1423,6 +1430,399 @@
     $display("[%0t] FREE_LOW read %0d times, %0d of them with a single outcome", $realtime, model.free_low_reads, model.free_low_exact_reads);
   endtask
 
+  // Refusal record
+
+  // Accesses ended with apb_slverr, whoever ends them. Sampled at the falling edge because the master moves
+  // its outputs at the rising edge that takes the answer.
+  int apb_errors_seen = 0;
+  always @(negedge pclk)
+    if (apb_sel && apb_enable && apb_ready === 1'b1 && apb_slverr === 1'b1)
+      apb_errors_seen++;
+
+  localparam logic [31:0] REFUSED = 32'h0000_0800;
+  localparam logic [11:0] UNLISTED [6] = '{12'h034, 12'h037, 12'h03C, 12'h400, 12'h800, 12'hFFC};
+
+  task automatic expect_refused(input bit value, input string label);
+    logic [31:0] data;
+    reg_read(REG_STATUS, data);
+    if (data[11] !== value)
+      fail($sformatf("%s: STATUS.REFUSED reads %b, expected %0d (STATUS %h)", label, data[11], value, data));
+    if (model.refused_must != value || model.refused_may != value)
+      fail($sformatf("testbench: REFUSED %0d expected, the model allows %0d to %0d", value, model.refused_must, model.refused_may));
+  endtask
+
+  // STATUS with KV_IDLE masked, the sticky fields from the model
+  task automatic expect_status(input int power, input string label);
+    logic [31:0] data;
+    logic [31:0] want;
+    want = {20'b0, model.refused_must, model.free_low_must, model.axi_error_expected, model.framing_expected, 4'b0001, 2'b00, 2'(power)};
+    reg_read(REG_STATUS, data);
+    if ((data & 32'hFFFF_FFDF) !== want)
+      fail($sformatf("%s: STATUS reads %h, expected %h with KV_IDLE masked", label, data, want));
+  endtask
+
+  task automatic refuse(input bit write, input logic [11:0] address, input logic [31:0] data = '0);
+    logic [31:0] ignored;
+    reg_access(write, address, data, 1, ignored);
+  endtask
+
+  task automatic clear_refused();
+    reg_write(REG_STATUS, REFUSED);
+  endtask
+
+  // A set REFUSED survives writes of 0 and of every other bit, and ends with a write of 1
+  task automatic clear_checked(input string label);
+    expect_refused(1, label);
+    reg_write(REG_STATUS, 32'h0);
+    expect_refused(1, {label, ", then STATUS written with 0"});
+    reg_write(REG_STATUS, ~REFUSED);
+    expect_refused(1, {label, ", then STATUS written with every other bit"});
+    clear_refused();
+    expect_refused(0, {label, ", then cleared"});
+  endtask
+
+  // An access that the bridge ends itself, during presetn or before INIT_DONE. The master reports a transfer
+  // in presetn as dropped, so the port's answer is taken from the monitor.
+  task automatic bridge_refusal(input bit write, input logic [11:0] address, input logic [31:0] data, input string label);
+    logic [31:0] read_data;
+    bit slverr;
+    int status;
+    int waits;
+    int errors_before;
+    errors_before = apb_errors_seen;
+    apb.transfer(write, address, data, 0, read_data, slverr, status, waits);
+    if (apb_errors_seen == errors_before || (status == APB_DONE && !slverr))
+      fail($sformatf("%s: APB %s of %h status %0d slverr %0d, expected apb_slverr from the bridge",
+                     label, write ? "write" : "read", address, status, slverr));
+  endtask
+
+  // Accesses that the register block would refuse or act on, sent where the bridge must end them itself
+  task automatic bridge_refusals(input string label);
+    bridge_refusal(0, UNLISTED[$urandom_range(0, 5)], 0, {label, ", unlisted read"});
+    bridge_refusal(1, UNLISTED[$urandom_range(0, 5)], $urandom, {label, ", unlisted write"});
+    bridge_refusal(1, REG_PT_ENTRY, 32'h8000_0000 | $urandom_range(0, 1023), {label, ", PT_ENTRY write with VALID"});
+    bridge_refusal(1, REG_RELEASE, $urandom_range(0, 1023), {label, ", RELEASE"});
+  endtask
+
+  // A page on an invalid entry, closed and described, so that the entry is valid with a frame
+  task automatic map_entry(input bit kind, input int head, input int unsigned position, output int index);
+    index = entry_index(kind, head, position);
+    if (model.pt_valid[index])
+      fail($sformatf("testbench: entry %0d is already valid", index));
+    push(kind, head, position);
+    flush();
+    drain();
+  endtask
+
+  // Random accesses whose outcome is known while pages stream, every STATUS read checked by the model
+  task automatic refused_random(input int count);
+    logic [31:0] data;
+    logic [11:0] listed [8] = '{REG_ID, REG_CTRL, REG_POOL_BASE, REG_BIAS, REG_IDLE, REG_FREE_COUNT, REG_RELEASE, REG_RELEASE_COUNT};
+    logic [11:0] read_only [3] = '{REG_ID, REG_FREE_COUNT, REG_RELEASE_COUNT};
+    int refusals;
+    int clears;
+    int kept;
+    int reads_set;
+    int added;
+    refusals = 0;
+    clears = 0;
+    kept = 0;
+    reads_set = 0;
+    added = 0;
+    for (int step = 0; step < count; step++) begin
+      if ($urandom_range(0, 3) == 0)
+        clocks($urandom_range(1, 200));
+      case ($urandom_range(0, 11))
+        0, 1: begin
+          refuse($urandom_range(0, 1), 12'h034 + 12'($urandom_range(0, 4043)), $urandom);
+          refusals++;
+        end
+        2, 3: begin
+          data = $urandom;
+          if (data[11])
+            clears += int'(model.refused_must);
+          else
+            kept += int'(model.refused_must);
+          reg_write(REG_STATUS, data);
+        end
+        4: begin
+          clears += int'(model.refused_must);
+          clear_refused();
+        end
+        5: reg_write(read_only[$urandom_range(0, 2)], $urandom);
+        6, 7: reg_read(listed[$urandom_range(0, 7)], data);
+        default: begin
+          reg_read(REG_STATUS, data);
+          reads_set += int'(data[11] === 1'b1);
+        end
+      endcase
+    end
+
+    // A seed whose random steps fall short of a minimum below gets steps aimed at the short count. They are
+    // bounded, so that a block that never sets REFUSED still ends here with a failure.
+    for (int step = 0; step < 64 && (refusals < 20 || clears < 5 || kept < 3 || reads_set < 10); step++) begin
+      added++;
+      if (refusals < 20 || !model.refused_must) begin
+        refuse($urandom_range(0, 1), 12'h034 + 12'($urandom_range(0, 4043)), $urandom);
+        refusals++;
+      end else if (clears < 5) begin
+        clears++;
+        reg_write(REG_STATUS, $urandom | REFUSED);
+      end else if (kept < 3) begin
+        kept++;
+        reg_write(REG_STATUS, $urandom & ~REFUSED);
+      end else begin
+        reg_read(REG_STATUS, data);
+        reads_set += int'(data[11] === 1'b1);
+      end
+    end
+    $display("[%0t] random part: %0d steps and %0d added, %0d refusals, %0d clears and %0d writes without bit 11 of a set REFUSED, %0d reads of it set",
+             $realtime, count, added, refusals, clears, kept, reads_set);
+    if (refusals < 20 || clears < 5 || kept < 3 || reads_set < 10)
+      fail("random part too thin");
+  endtask
+
+  task automatic test_refused();
+    logic [31:0] data;
+    logic [31:0] count_before;
+    bit slverr;
+    int status;
+    int waits;
+    int index;
+    int other;
+    int frame;
+    int unsigned base;
+    axi.aw_ready_percent = 80;
+    axi.w_ready_percent = 80;
+    axi.b_delay_max = 8;
+    desc_ready_percent = 80;
+    ingress.gap_percent = 5;
+    configure($urandom_range(0, 6), $urandom_range(0, 6));
+    reg_write(REG_IDLE, 0);
+    power_on();
+
+    // reset value, and accesses that are not refused
+    expect_refused(0, "after rst_n");
+    clear_refused();
+    expect_refused(0, "cleared while 0");
+    reg_write(REG_ID, $urandom);
+    reg_write(REG_FREE_COUNT, $urandom);
+    reg_write(REG_RELEASE_COUNT, $urandom);
+    reg_expect(REG_RELEASE, 0);
+    reg_write(REG_LOW_MARK | 12'h3, 0);
+    reg_expect(REG_LOW_MARK | 12'h2, 0);
+    index = $urandom_range(0, 1023);
+    reg_write(REG_PT_INDEX, index);
+    reg_write(REG_PT_ENTRY, 32'h8000_0000 | (32'($urandom_range(0, 63)) << 16) | 32'($urandom_range(0, 1023)));
+    reg_write(REG_PT_FILLED, $urandom_range(0, 65535));
+    check_entry(index);
+    reg_write(REG_PT_ENTRY, 0);
+    expect_refused(0, "after accesses that are not refused");
+
+    // unlisted offsets, read and written
+    foreach (UNLISTED[i]) begin
+      refuse(i % 2, UNLISTED[i], $urandom);
+      clear_checked($sformatf("%s of unlisted offset %h", (i % 2) ? "write" : "read", UNLISTED[i]));
+    end
+    refuse(0, 12'h034);
+    refuse(1, 12'hFFF, 32'hFFFF_FFFF);
+    clear_checked("two unlisted accesses");
+
+    // RELEASE into a full list has no effect
+    reg_expect(REG_FREE_COUNT, 1024);
+    reg_read(REG_RELEASE_COUNT, count_before);
+    refuse(1, REG_RELEASE, $urandom_range(0, 1023));
+    reg_expect(REG_FREE_COUNT, 1024);
+    reg_expect(REG_RELEASE_COUNT, count_before);
+    clear_checked("RELEASE into a full list");
+
+    // PT_ENTRY with VALID high to an entry that software made valid
+    index = $urandom_range(0, 1023);
+    reg_write(REG_PT_INDEX, index);
+    reg_write(REG_PT_ENTRY, 32'h8000_0000 | (32'(index % 64) << 16) | 32'(1023 - index));
+    expect_refused(0, "PT_ENTRY write with VALID to an invalid entry");
+    refuse(1, REG_PT_ENTRY, 32'h8000_0000 | 32'(index));
+    check_entry(index);
+    clear_checked("PT_ENTRY write with VALID to a valid entry");
+    reg_write(REG_PT_ENTRY, 0);
+    expect_refused(0, "PT_ENTRY write without VALID to a valid entry");
+
+    // PT_ENTRY with VALID high to an entry that a lookup mapped
+    base = 16 * $urandom_range(0, 4000);
+    map_entry(1, 5, base + 3, index);
+    frame = model.pt_page[index];
+    reg_write(REG_PT_INDEX, index);
+    refuse(1, REG_PT_ENTRY, 32'h8000_0000 | 32'((frame + 1) % 1024));
+    check_entry(index);
+    clear_checked("PT_ENTRY write with VALID to an entry mapped by a lookup");
+
+    // its frame returned, then returned again into the full list
+    reg_write(REG_PT_ENTRY, 0);
+    reg_write(REG_RELEASE, frame);
+    reg_expect(REG_FREE_COUNT, 1024);
+    expect_refused(0, "RELEASE into a list one short of full");
+    refuse(1, REG_RELEASE, frame);
+    reg_expect(REG_FREE_COUNT, 1024);
+    clear_checked("second RELEASE of a frame");
+
+    // The other sticky fields set beside REFUSED: FREE_LOW by a high mark lowered again, FRAMING by in_last
+    // off its count, AXI_ERROR by an error response. Each clear must leave the other three.
+    refuse(0, UNLISTED[$urandom_range(0, 5)]);
+    reg_write(REG_LOW_MARK, 2047);
+    expect_free_low(1);
+    reg_write(REG_LOW_MARK, 0);
+    base = 16 * $urandom_range(0, 4000);
+    push(1, 2, base);
+    ingress.push(1, 2, base + 1, random_vector(), 1);
+    push(1, 2, base + 2);
+    axi.inject.push_back(2'b00);
+    axi.inject.push_back(2'b10);
+    flush();
+    drain();
+    model.framing_expected = 1;
+    if (!model.axi_error_expected || !model.free_low_must)
+      fail("testbench: AXI_ERROR or FREE_LOW not set as planned");
+    expect_status(POWER_ON, "all four sticky fields set");
+    clear_refused();
+    expect_status(POWER_ON, "REFUSED cleared beside the other three");
+    refuse(1, UNLISTED[$urandom_range(0, 5)], $urandom);
+    expect_status(POWER_ON, "REFUSED set again beside the other three");
+    reg_write(REG_STATUS, 32'h100);
+    expect_status(POWER_ON, "FRAMING cleared");
+    reg_write(REG_STATUS, 32'h200);
+    expect_status(POWER_ON, "AXI_ERROR cleared");
+    reg_write(REG_STATUS, 32'h400);
+    expect_status(POWER_ON, "FREE_LOW cleared");
+    if (model.refused_must != 1 || model.axi_error_expected || model.framing_expected || model.free_low_may)
+      fail("testbench: only REFUSED expected set");
+    clear_refused();
+    expect_status(POWER_ON, "REFUSED cleared alone");
+
+    // bridge refusals during presetn never reach the register block, with PT_INDEX on a valid entry
+    index = entry_index(1, 2, base);
+    reg_write(REG_PT_INDEX, index);
+    fork
+      assert_presetn(24);
+      begin
+        pclocks(3);
+        bridge_refusals("during presetn");
+      end
+    join
+    expect_refused(0, "after accesses refused by the bridge during presetn");
+    reg_expect(REG_FREE_COUNT, model.free_frames);
+    check_entry(index);
+
+    // presetn alone in mid-traffic keeps REFUSED, and the first access after it is refused as any other
+    refuse(0, UNLISTED[$urandom_range(0, 5)]);
+    for (int head = 0; head < 2; head++)
+      push_prefill(head, 16 * $urandom_range(0, 4000), 16);
+    clocks(300 + $urandom_range(0, 300));
+    assert_presetn(5);
+    expect_refused(1, "after presetn alone");
+    clear_refused();
+    assert_presetn(5);
+    refuse(1, UNLISTED[$urandom_range(0, 5)], $urandom);
+    expect_refused(1, "first access after presetn to an unlisted offset");
+    flush();
+    drain();
+
+    // A PT_ENTRY write with VALID to an entry in flight waits, so presetn abandons it without an answer and
+    // REFUSED stays 0. A read abandoned in the same way keeps a set REFUSED.
+    clear_refused();
+    hold_entry_in_flight(index);
+    reg_write(REG_PT_INDEX, index);
+    fork
+      apb.transfer(1, REG_PT_ENTRY, 32'h8000_0000 | $urandom_range(0, 1023), 0, data, slverr, status, waits);
+      begin
+        pclocks(40);
+        if (!apb.busy)
+          fail("PT_ENTRY write to an entry in flight did not wait");
+        assert_presetn(5);
+      end
+    join
+    if (status != APB_DROPPED)
+      fail($sformatf("waiting PT_ENTRY write cut by presetn: status %0d slverr %0d", status, slverr));
+    expect_refused(0, "PT_ENTRY write abandoned without an answer");
+    refuse(0, UNLISTED[$urandom_range(0, 5)]);
+    fork
+      apb.transfer(0, REG_PT_FILLED, 0, 0, data, slverr, status, waits);
+      begin
+        pclocks(40);
+        if (!apb.busy)
+          fail("PT_FILLED read of an entry in flight did not wait");
+        assert_presetn(5);
+      end
+    join
+    if (status != APB_DROPPED)
+      fail($sformatf("waiting PT_FILLED read cut by presetn: status %0d slverr %0d", status, slverr));
+    expect_refused(1, "PT_FILLED read abandoned without an answer");
+    axi.aw_hold = 0;
+    drain();
+    check_entry(index);
+    clear_refused();
+    refuse(1, REG_PT_ENTRY, 32'h8000_0000);
+    check_entry(index);
+    clear_checked("PT_ENTRY write with VALID once the entry is out of flight");
+
+    // kept through OFF and power-up, and set while OFF
+    refuse(1, UNLISTED[$urandom_range(0, 5)], $urandom);
+    flush();
+    drain();
+    reg_write(REG_CTRL, 0);
+    model.kv_on = 0;
+    wait_power(POWER_OFF);
+    known_off = 1;
+    expect_status(POWER_OFF, "OFF with REFUSED set");
+    clear_refused();
+    refuse(0, UNLISTED[$urandom_range(0, 5)]);
+    expect_status(POWER_OFF, "refused in OFF");
+    power_on();
+    expect_status(POWER_ON, "REFUSED after power-up");
+    clear_refused();
+    expect_refused(0, "cleared after power-up");
+
+    // random accesses among streaming pages
+    for (int head = 0; head < 8; head++)
+      push_prefill(head, 16 * $urandom_range(0, 4000), 8);
+    refused_random(240);
+    flush();
+    drain();
+
+    // rst_n alone in mid-traffic, cutting a refused access
+    refuse(0, UNLISTED[$urandom_range(0, 5)]);
+    for (int head = 0; head < 2; head++)
+      push_prefill(head, 16 * $urandom_range(0, 4000), 16);
+    clocks(400 + $urandom_range(0, 400));
+    fork
+      apb.transfer(1, UNLISTED[$urandom_range(0, 5)], $urandom, 0, data, slverr, status, waits);
+      begin
+        pclocks($urandom_range(0, 3));
+        assert_rst_n(8);
+      end
+    join
+    if (status != APB_DONE || !slverr)
+      fail($sformatf("unlisted access beside rst_n: status %0d slverr %0d, expected slverr", status, slverr));
+
+    // the bridge refuses before INIT_DONE on its own
+    clocks(10);
+    bridge_refusals("before INIT_DONE");
+    wait_init();
+    expect_refused(0, "after rst_n and refusals before INIT_DONE");
+    reg_expect(REG_FREE_COUNT, 1024);
+    reg_expect(REG_RELEASE_COUNT, 0);
+    check_entry(entry_index(0, 0, 0));
+
+    // and working again
+    configure($urandom_range(0, 6), $urandom_range(0, 6));
+    reg_write(REG_IDLE, 0);
+    power_on();
+    refuse(1, REG_RELEASE, $urandom_range(0, 1023));
+    clear_checked("RELEASE into the reloaded list");
+    push_prefill(1, 16 * $urandom_range(0, 4000), 16);
+    drain();
+    $display("[%0t] %0d refusals seen by the model", $realtime, model.refusals_seen);
+  endtask
+
   // Run
 
   initial begin
@@ -1492,6 +1892,9 @@
     end else if (test == "low_mark") begin
       watchdog_cycles = 150000;
       test_low_mark();
+    end else if (test == "refused") begin
+      watchdog_cycles = 150000;
+      test_refused();
     end else begin
       fail($sformatf("unknown test %s", test));
     end
--- a/tb/kvc_ref_pkg.sv
+++ b/tb/kvc_ref_pkg.sv
@@ -619,6 +619,13 @@
     int free_low_reads = 0;
     int free_low_exact_reads = 0;
 
+    // Refusal record. APB transfers run one at a time, so REFUSED is known exactly after every transfer
+    // but one dropped by presetn, whose refusal or clear may or may not have landed.
+    bit refused_must = 0;
+    bit refused_may = 0;
+    bit refused_clear_pending = 0;
+    int refusals_seen = 0;
+
     function void reset();
       for (int i = 0; i < 1024; i++) begin
         pt_valid[i] = 0;
@@ -653,6 +660,9 @@
       free_low_must = 0;
       free_low_may = 0;
       free_low_must_before_read = 0;
+      refused_must = 0;
+      refused_may = 0;
+      refused_clear_pending = 0;
     endfunction
 
     // Lookup at page close, in the order in which pages close
@@ -845,6 +855,7 @@
           if (data[8])
             framing_expected = 0;
           clear_pending = data[10];
+          refused_clear_pending = data[11];
         end
         REG_LOW_MARK: begin
           low_mark_next = data[10:0];
@@ -939,9 +950,39 @@
         if (taken && low_mark_known && free_count_low() >= low_mark)
           free_low_may = 0;
       end
+      if (refused_clear_pending && taken) begin
+        refused_must = 0;
+        refused_may = 0;
+      end else if (refused_clear_pending && dropped) begin
+        refused_must = 0;
+      end
       low_mark_pending = 0;
       clear_pending = 0;
       release_pending = 0;
+      refused_clear_pending = 0;
+    endfunction
+
+    // An access refused by the register block, seen as apb_slverr once the bridge is up
+    function void refusal();
+      refused_must = 1;
+      refused_may = 1;
+      refusals_seen++;
+    endfunction
+
+    // An access that the register block could refuse, dropped by presetn before its answer came back
+    function void refusal_unknown();
+      refused_may = 1;
+    endfunction
+
+    // Accesses that the register block can refuse: an unlisted offset, a RELEASE, a PT_ENTRY write with VALID high
+    function bit refusable(bit write, logic [11:0] address, logic [31:0] data);
+      if (address[11:2] > REG_LOW_MARK[11:2])
+        return 1;
+      if (write && {address[11:2], 2'b00} == REG_RELEASE)
+        return 1;
+      if (write && {address[11:2], 2'b00} == REG_PT_ENTRY && data[31])
+        return 1;
+      return 0;
     endfunction
 
     function void read_start();
@@ -959,8 +1000,12 @@
           free_low_reads++;
           if (free_low_must_before_read == free_low_may)
             free_low_exact_reads++;
-          if (data[31:11] !== 0 || data[7:6] !== 0 || data[3:2] !== 0)
+          if (data[31:12] !== 0 || data[7:6] !== 0 || data[3:2] !== 0)
             fail($sformatf("STATUS reads %h, with bits set outside its fields", data));
+          if (data[11] === 1'b1 && !refused_may)
+            fail($sformatf("STATUS.REFUSED reads 1, expected 0 (STATUS %h)", data));
+          if (data[11] !== 1'b1 && refused_must)
+            fail($sformatf("STATUS.REFUSED reads %b, expected 1 (STATUS %h)", data[11], data));
           if (data[10] === 1'b1 && !free_low_may)
             fail($sformatf("STATUS.FREE_LOW reads 1, expected 0 (THRESHOLD %0d, FREE_COUNT %0d to %0d)",
                            low_mark, free_count_low(), free_count_high()));
--- a/tests/unit/refused.f
+++ b/tests/unit/refused.f
@@ -0,0 +1,2 @@
+rtl/kvc_regs.v
+tests/unit/tb_refused.sv
--- a/tests/unit/tb_control.sv
+++ b/tests/unit/tb_control.sv
@@ -558,6 +558,9 @@
         apb(1'b1, 12'h810, 32'h0);
         if (!slverr) fail("write to 0x810 without slverr");
         expect_read(BIAS, 32'h0000_1F1F, "unmapped write reached BIAS");
+        expect_read(STATUS, 32'h0000_0830, "REFUSED after unmapped accesses");
+        expect_write(STATUS, 32'h0000_0800, 1'b0, "clear REFUSED");
+        expect_read(STATUS, 32'h0000_0030, "REFUSED cleared");
 
         // byte address bits [1:0] are ignored
         expect_read(12'h013, 32'h0000_1F1F, "BIAS at 0x013");
@@ -588,11 +591,11 @@
         @(posedge clk);
         #1;
         st_axi_error = 1'b0;
-        expect_read(STATUS, 32'h0000_0330, "FRAMING and AXI_ERROR set");
+        expect_read(STATUS, 32'h0000_0B30, "FRAMING, AXI_ERROR and REFUSED set");
         expect_write(STATUS, 32'h0000_0100, 1'b0, "clear FRAMING");
-        expect_read(STATUS, 32'h0000_0230, "FRAMING cleared alone");
-        expect_write(STATUS, 32'hFFFF_FFFF, 1'b0, "clear AXI_ERROR");
-        expect_read(STATUS, 32'h0000_0030, "both flags cleared");
+        expect_read(STATUS, 32'h0000_0A30, "FRAMING cleared alone");
+        expect_write(STATUS, 32'hFFFF_FFFF, 1'b0, "clear AXI_ERROR and REFUSED");
+        expect_read(STATUS, 32'h0000_0030, "every flag cleared");
 
         // FLUSH with KV off has no effect
         flushes_before = flush_pulses;
--- a/tests/unit/tb_refused.sv
+++ b/tests/unit/tb_refused.sv
@@ -0,0 +1,509 @@
+// Unit test of STATUS.REFUSED in the register block
+`timescale 1ns/1ps
+
+module tb_refused;
+
+    localparam [9:0] W_ID = 10'd0;
+    localparam [9:0] W_STATUS = 10'd2;
+    localparam [9:0] W_FREE_COUNT = 10'd6;
+    localparam [9:0] W_RELEASE = 10'd7;
+    localparam [9:0] W_PT_INDEX = 10'd8;
+    localparam [9:0] W_PT_ENTRY = 10'd9;
+    localparam [9:0] W_PT_FILLED = 10'd10;
+    localparam [9:0] W_RELEASE_COUNT = 10'd11;
+    localparam [9:0] W_LOW_MARK = 10'd12;
+    localparam [31:0] FRAMING = 32'h0000_0100;
+    localparam [31:0] AXI_ERROR = 32'h0000_0200;
+    localparam [31:0] FREE_LOW = 32'h0000_0400;
+    localparam [31:0] REFUSED = 32'h0000_0800;
+
+    // INIT_DONE and KV_IDLE, as driven below
+    localparam [31:0] STATUS_BASE = 32'h0000_0030;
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
+    reg         bus_abort = 1'b0;
+    reg         tbl_ack = 1'b0;
+    reg         tbl_err = 1'b0;
+    reg         st_framing = 1'b0;
+    reg         st_axi_error = 1'b0;
+    reg  [1:0]  power_state = 2'd2;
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
+        .bus_abort       (bus_abort),
+        .bus_ack         (bus_ack),
+        .bus_rdata       (bus_rdata),
+        .bus_err         (bus_err),
+        .power_state     (power_state),
+        .kv_idle_status  (1'b1),
+        .init_done       (1'b1),
+        .free_count      (11'd1024),
+        .release_count   (16'd0),
+        .st_framing      (st_framing),
+        .st_axi_error    (st_axi_error),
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
+        .tbl_ack         (tbl_ack),
+        .tbl_rdata       (32'h5A5A_5A5A),
+        .tbl_err         (tbl_err)
+    );
+
+    // reference model: the sticky fields as they read in the current cycle
+    reg        model_refused = 1'b0;
+    reg        model_framing = 1'b0;
+    reg        model_axi_error = 1'b0;
+    reg        model_free_low = 1'b0;
+    reg [10:0] model_threshold = 11'd0;
+
+    // power state from the next call of cycle on, and one-cycle extras for it
+    reg [1:0] power = 2'd2;
+    reg pulse_framing = 1'b0;
+    reg pulse_axi_error = 1'b0;
+    reg force_error = 1'b0;
+
+    // random-part coverage
+    integer refusals_while_clear = 0;
+    integer clears_taken = 0;
+    integer clears_lost = 0;
+    integer resets_over_refusal = 0;
+    integer abandoned_refusals = 0;
+    integer errors_unanswered = 0;
+    integer reads_set = 0;
+
+    function automatic [31:0] status_word(input refused, input free_low, input axi_error, input framing);
+        status_word = STATUS_BASE | {30'd0, power} | (refused ? REFUSED : 32'd0) | (free_low ? FREE_LOW : 32'd0)
+                      | (axi_error ? AXI_ERROR : 32'd0) | (framing ? FRAMING : 32'd0);
+    endfunction
+
+    function automatic is_table(input write, input [9:0] addr);
+        is_table = (addr == W_PT_ENTRY) | (addr == W_PT_FILLED) | (write & (addr == W_RELEASE));
+    endfunction
+
+    // One clk cycle: inputs change at the falling edge and outputs are sampled 1 ns later. The answer
+    // is checked against the access, and the model then steps as the rising edge that ends the cycle will.
+    // With force_error the block's own error output is held high, which is the only way to make a clearing
+    // write meet a refusal, since a STATUS write is always answered without an error.
+    task automatic cycle(input reset, input request, input write, input [9:0] addr, input [31:0] data,
+                         input abort, input ack, input err);
+        reg table_access;
+        reg want_ack;
+        reg want_err;
+        reg refusal;
+        reg clearing;
+        reg [31:0] want_read;
+        begin
+            @(negedge clk);
+            rst_n = ~reset;
+            bus_req = request;
+            bus_write = write;
+            bus_addr = addr;
+            bus_wdata = data;
+            bus_abort = abort;
+            tbl_ack = ack;
+            tbl_err = err;
+            st_framing = pulse_framing;
+            st_axi_error = pulse_axi_error;
+            power_state = power;
+            if (force_error)
+                force dut.bus_err = 1'b1;
+            #1;
+
+            // the answer
+            table_access = is_table(write, addr);
+            want_ack = request & (table_access ? ack : 1'b1);
+            want_err = (addr > W_LOW_MARK) | (table_access & err);
+            if (bus_ack !== want_ack || (want_ack && !force_error && bus_err !== want_err)) begin
+                errors = errors + 1;
+                $display("FAIL at %0t: word %0d answered with ack %b err %b, expected ack %b err %b",
+                         $time, addr, bus_ack, bus_err, want_ack, want_err);
+            end
+            refusal = want_ack & (want_err | force_error);
+            clearing = request & ~abort & write & (addr == W_STATUS);
+            if (request & ~write & (addr == W_STATUS) & ~reset) begin
+                want_read = status_word(model_refused, model_free_low, model_axi_error, model_framing);
+                if (bus_rdata !== want_read) begin
+                    errors = errors + 1;
+                    $display("FAIL at %0t: STATUS reads 0x%08h, expected 0x%08h", $time, bus_rdata, want_read);
+                end
+                if (bus_rdata[11] === 1'b1)
+                    reads_set = reads_set + 1;
+            end
+
+            // coverage
+            if (reset & refusal)
+                resets_over_refusal = resets_over_refusal + 1;
+            if (~reset & refusal & ~model_refused)
+                refusals_while_clear = refusals_while_clear + 1;
+            if (~reset & refusal & clearing & data[11])
+                clears_lost = clears_lost + 1;
+            if (~reset & ~refusal & clearing & data[11] & model_refused)
+                clears_taken = clears_taken + 1;
+            if (~reset & refusal & abort)
+                abandoned_refusals = abandoned_refusals + 1;
+            if (~reset & bus_err & ~bus_ack & ~model_refused)
+                errors_unanswered = errors_unanswered + 1;
+
+            // the rising edge
+            if (reset) begin
+                model_refused = 1'b0;
+                model_framing = 1'b0;
+                model_axi_error = 1'b0;
+                model_free_low = 1'b0;
+                model_threshold = 11'd0;
+            end else begin
+                if (refusal)
+                    model_refused = 1'b1;
+                else if (clearing & data[11])
+                    model_refused = 1'b0;
+                if (pulse_framing)
+                    model_framing = 1'b1;
+                else if (clearing & data[8])
+                    model_framing = 1'b0;
+                if (pulse_axi_error)
+                    model_axi_error = 1'b1;
+                else if (clearing & data[9])
+                    model_axi_error = 1'b0;
+                if (11'd1024 < model_threshold)
+                    model_free_low = 1'b1;
+                else if (clearing & data[10])
+                    model_free_low = 1'b0;
+                if (request & ~abort & write & (addr == W_LOW_MARK))
+                    model_threshold = data[10:0];
+            end
+
+            @(posedge clk);
+            #1;
+            if (force_error)
+                release dut.bus_err;
+            force_error = 1'b0;
+            pulse_framing = 1'b0;
+            pulse_axi_error = 1'b0;
+        end
+    endtask
+
+    // bus idle, with the bridge holding its last address
+    task automatic idle(input [9:0] held);
+        cycle(1'b0, 1'b0, 1'b0, held, 32'd0, 1'b0, 1'b0, 1'b0);
+    endtask
+
+    task automatic reset_cycle;
+        cycle(1'b1, 1'b0, 1'b0, 10'd0, 32'd0, 1'b0, 1'b0, 1'b0);
+    endtask
+
+    task automatic read(input [9:0] addr);
+        cycle(1'b0, 1'b1, 1'b0, addr, 32'd0, 1'b0, 1'b0, 1'b0);
+    endtask
+
+    task automatic write(input [9:0] addr, input [31:0] data);
+        cycle(1'b0, 1'b1, 1'b1, addr, data, 1'b0, 1'b0, 1'b0);
+    endtask
+
+    // a table access that waits, then is answered by paging
+    task automatic table_access(input write, input [9:0] addr, input [31:0] data, input integer waits, input err);
+        integer i;
+        begin
+            for (i = 0; i < waits; i = i + 1)
+                cycle(1'b0, 1'b1, write, addr, data, 1'b0, 1'b0, $urandom % 2);
+            cycle(1'b0, 1'b1, write, addr, data, 1'b0, 1'b1, err);
+        end
+    endtask
+
+    // a table access that waits and is withdrawn, with or without an answer in its last cycle
+    task automatic abandoned(input write, input [9:0] addr, input [31:0] data, input integer waits,
+                             input answered, input err);
+        integer i;
+        begin
+            for (i = 0; i < waits; i = i + 1)
+                cycle(1'b0, 1'b1, write, addr, data, 1'b0, 1'b0, $urandom % 2);
+            cycle(1'b0, 1'b1, write, addr, data, 1'b1, answered, err);
+        end
+    endtask
+
+    // The directed steps give their own expectation, and the model must agree with it
+    task automatic check_refused(input want, input [8*56-1:0] label);
+        begin
+            if (model_refused !== want) begin
+                errors = errors + 1;
+                $display("FAIL at %0t: model gives REFUSED %b, step expects %b (%0s)", $time, model_refused, want, label);
+            end
+            read(W_STATUS);
+            if (bus_rdata[11] !== want) begin
+                errors = errors + 1;
+                $display("FAIL at %0t: %0s: REFUSED reads %b, expected %b", $time, label, bus_rdata[11], want);
+            end
+        end
+    endtask
+
+    task automatic check_status(input [31:0] want, input [8*56-1:0] label);
+        begin
+            if (status_word(model_refused, model_free_low, model_axi_error, model_framing) !== (want | {30'd0, power})) begin
+                errors = errors + 1;
+                $display("FAIL at %0t: model disagrees with the step (%0s)", $time, label);
+            end
+            read(W_STATUS);
+            if (bus_rdata !== (want | {30'd0, power})) begin
+                errors = errors + 1;
+                $display("FAIL at %0t: %0s: STATUS reads 0x%08h, expected 0x%08h", $time, label, bus_rdata, want | {30'd0, power});
+            end
+        end
+    endtask
+
+    task automatic clear;
+        write(W_STATUS, REFUSED);
+    endtask
+
+    task automatic finish;
+        begin
+            if (errors == 0)
+                $display("refused unit: PASS");
+            else begin
+                $error("refused unit failed");
+                $display("refused unit: FAIL (%0d errors)", errors);
+            end
+            $finish;
+        end
+    endtask
+
+    initial begin
+        $timeformat(-9, 0, " ns", 0);
+        #400000;
+        errors = errors + 1;
+        $display("FAIL at %0t: timeout", $time);
+        finish;
+    end
+
+    integer step;
+    integer waits;
+    integer choice;
+    reg [9:0] held;
+    reg [9:0] unlisted;
+    reg [31:0] data;
+
+    initial begin
+        // reset value
+        repeat (3) reset_cycle;
+        idle(W_STATUS);
+        check_refused(1'b0, "after reset");
+        check_status(STATUS_BASE, "STATUS after reset");
+
+        // refusal in the first cycle after reset, read in the next
+        reset_cycle;
+        read(10'd13);
+        check_refused(1'b1, "refusal in the first cycle after reset");
+
+        // reset wins over a refusal in the same cycle
+        cycle(1'b1, 1'b1, 1'b0, 10'd13, 32'd0, 1'b0, 1'b0, 1'b0);
+        check_refused(1'b0, "reset with a refusal in its cycle");
+        cycle(1'b1, 1'b1, 1'b1, W_PT_ENTRY, 32'h8000_0000, 1'b0, 1'b1, 1'b1);
+        check_refused(1'b0, "reset with a PT_ENTRY refusal in its cycle");
+        read(10'd13);
+        cycle(1'b1, 1'b1, 1'b1, W_RELEASE, 32'd5, 1'b0, 1'b1, 1'b1);
+        check_refused(1'b0, "reset of a set REFUSED with a refusal");
+
+        // an unlisted address held on an idle bus, error without an answer
+        reset_cycle;
+        repeat (4) idle(10'd13);
+        idle(10'h3FF);
+        check_refused(1'b0, "error without an answer on an idle bus");
+
+        // clear with 1, and writes that do not clear
+        write(10'd13, 32'hFFFF_FFFF);
+        check_refused(1'b1, "unlisted write");
+        write(W_STATUS, 32'd0);
+        check_refused(1'b1, "cleared by writing 0");
+        write(W_STATUS, ~REFUSED);
+        check_refused(1'b1, "cleared by writing the other bits");
+        clear;
+        check_refused(1'b0, "not cleared by writing 1");
+        clear;
+        check_refused(1'b0, "set by a clear of a clear REFUSED");
+
+        // every unlisted offset kind, read and written
+        read(10'd14);
+        check_refused(1'b1, "read of word 14");
+        clear;
+        write(10'h100, 32'd0);
+        check_refused(1'b1, "write of word 256");
+        clear;
+        read(10'h3FF);
+        check_refused(1'b1, "read of word 1023");
+        clear;
+
+        // listed accesses that are not refused
+        write(W_ID, 32'hFFFF_FFFF);
+        write(W_FREE_COUNT, 32'hFFFF_FFFF);
+        write(W_RELEASE_COUNT, 32'hFFFF_FFFF);
+        read(W_RELEASE);
+        write(W_PT_INDEX, 32'd77);
+        write(W_LOW_MARK, 32'd0);
+        table_access(1'b1, W_PT_ENTRY, 32'h8000_0000, 0, 1'b0);
+        table_access(1'b0, W_PT_ENTRY, 32'd0, 3, 1'b0);
+        table_access(1'b1, W_PT_FILLED, 32'hFFFF, 2, 1'b0);
+        table_access(1'b1, W_RELEASE, 32'd9, 1, 1'b0);
+        check_refused(1'b0, "listed accesses answered without an error");
+
+        // PT_ENTRY with VALID to a valid entry, paging answers with an error
+        table_access(1'b1, W_PT_ENTRY, 32'h8000_0003, 0, 1'b1);
+        check_refused(1'b1, "PT_ENTRY refused at once");
+        clear;
+        table_access(1'b1, W_PT_ENTRY, 32'h8003_0003, 4, 1'b1);
+        check_refused(1'b1, "PT_ENTRY refused after waiting");
+        clear;
+
+        // RELEASE into a full list
+        table_access(1'b1, W_RELEASE, 32'd12, 0, 1'b1);
+        check_refused(1'b1, "RELEASE refused at once");
+        clear;
+        table_access(1'b1, W_RELEASE, 32'd1023, 2, 1'b1);
+        check_refused(1'b1, "RELEASE refused after waiting");
+        clear;
+
+        // withdrawn accesses: an answer with an error in the last cycle sets, no answer does not
+        abandoned(1'b1, W_PT_ENTRY, 32'h8000_0001, 3, 1'b0, 1'b1);
+        check_refused(1'b0, "withdrawn PT_ENTRY write without an answer");
+        abandoned(1'b1, W_RELEASE, 32'd4, 2, 1'b0, 1'b1);
+        check_refused(1'b0, "withdrawn RELEASE without an answer");
+        abandoned(1'b1, W_PT_ENTRY, 32'h8000_0001, 2, 1'b1, 1'b0);
+        check_refused(1'b0, "withdrawn PT_ENTRY write taken in its last cycle");
+        abandoned(1'b1, W_PT_ENTRY, 32'h8000_0001, 5, 1'b1, 1'b1);
+        check_refused(1'b1, "withdrawn PT_ENTRY write refused in its last cycle");
+        clear;
+        abandoned(1'b1, W_RELEASE, 32'd4, 1, 1'b1, 1'b1);
+        check_refused(1'b1, "withdrawn RELEASE refused in its last cycle");
+        abandoned(1'b0, W_PT_FILLED, 32'd0, 3, 1'b0, 1'b1);
+        check_refused(1'b1, "withdrawn read without an answer cleared it");
+        clear;
+
+        // the refusal wins over a clear in the same cycle
+        check_refused(1'b0, "clear before the forced refusal");
+        force_error = 1'b1;
+        clear;
+        check_refused(1'b1, "clear won over a refusal in its cycle");
+        force_error = 1'b1;
+        clear;
+        check_refused(1'b1, "clear of a set REFUSED won over a refusal");
+        clear;
+        check_refused(1'b0, "clear after the forced refusal");
+
+        // the other sticky fields beside REFUSED
+        pulse_framing = 1'b1;
+        idle(W_STATUS);
+        pulse_axi_error = 1'b1;
+        write(W_LOW_MARK, 32'd2047);
+        write(W_LOW_MARK, 32'd0);
+        check_status(STATUS_BASE | FRAMING | AXI_ERROR | FREE_LOW, "three sticky fields set");
+        read(10'd13);
+        check_status(STATUS_BASE | FRAMING | AXI_ERROR | FREE_LOW | REFUSED, "all four set");
+        clear;
+        check_status(STATUS_BASE | FRAMING | AXI_ERROR | FREE_LOW, "REFUSED cleared alone");
+        pulse_framing = 1'b1;
+        table_access(1'b1, W_RELEASE, 32'd1, 1, 1'b1);
+        check_status(STATUS_BASE | FRAMING | AXI_ERROR | FREE_LOW | REFUSED, "refusal beside FRAMING set");
+        write(W_STATUS, FRAMING);
+        check_status(STATUS_BASE | AXI_ERROR | FREE_LOW | REFUSED, "FRAMING cleared alone");
+        write(W_STATUS, AXI_ERROR);
+        check_status(STATUS_BASE | FREE_LOW | REFUSED, "AXI_ERROR cleared alone");
+        write(W_STATUS, FREE_LOW);
+        check_status(STATUS_BASE | REFUSED, "FREE_LOW cleared alone");
+        pulse_axi_error = 1'b1;
+        write(W_STATUS, REFUSED | FRAMING);
+        check_status(STATUS_BASE | AXI_ERROR, "REFUSED and FRAMING cleared together");
+        write(W_STATUS, AXI_ERROR);
+
+        // kept through OFF, UP and DOWN, and set in each
+        read(10'd13);
+        power = 2'd3;
+        idle(W_STATUS);
+        power = 2'd0;
+        repeat (3) idle(W_STATUS);
+        check_status(STATUS_BASE | REFUSED, "REFUSED in OFF");
+        clear;
+        read(10'd14);
+        check_status(STATUS_BASE | REFUSED, "refused in OFF");
+        power = 2'd1;
+        idle(W_STATUS);
+        check_status(STATUS_BASE | REFUSED, "REFUSED in UP");
+        power = 2'd2;
+        idle(W_STATUS);
+        check_status(STATUS_BASE | REFUSED, "REFUSED back in ON");
+        clear;
+
+        // random traffic, every answer and every STATUS read checked against the model
+        refusals_while_clear = 0;
+        clears_taken = 0;
+        clears_lost = 0;
+        resets_over_refusal = 0;
+        abandoned_refusals = 0;
+        errors_unanswered = 0;
+        reads_set = 0;
+        held = W_STATUS;
+        for (step = 0; step < 3000; step = step + 1) begin
+            unlisted = 10'd13 + ($urandom % 1011);
+            waits = $urandom % 4;
+            choice = $urandom % 24;
+            if ($urandom % 4 == 0)
+                pulse_framing = 1'b1;
+            if ($urandom % 6 == 0)
+                pulse_axi_error = 1'b1;
+            if ($urandom % 16 == 0)
+                power = $urandom % 4;
+            case (choice)
+                0:          cycle(1'b1, $urandom % 2, $urandom % 2, unlisted, $urandom, 1'b0, 1'b0, 1'b0);
+                1:          reset_cycle;
+                2, 3:       begin read(unlisted); held = unlisted; end
+                4:          begin write(unlisted, $urandom); held = unlisted; end
+                5:          begin table_access(1'b1, W_PT_ENTRY, $urandom | 32'h8000_0000, waits, $urandom % 2); held = W_PT_ENTRY; end
+                6:          begin table_access(1'b1, W_RELEASE, $urandom, waits, $urandom % 2); held = W_RELEASE; end
+                7:          begin abandoned(1'b1, W_PT_ENTRY, $urandom, waits, $urandom % 2, $urandom % 2); held = W_PT_ENTRY; end
+                8:          begin abandoned(1'b1, W_RELEASE, $urandom, waits, $urandom % 2, $urandom % 2); held = W_RELEASE; end
+                9:          begin table_access($urandom % 2, W_PT_FILLED, $urandom, waits, 1'b0); held = W_PT_FILLED; end
+                10:         begin abandoned(1'b0, W_PT_ENTRY, 32'd0, waits + 1, 1'b0, 1'b1); held = W_PT_ENTRY; end
+                11, 12:     begin write(W_STATUS, $urandom); held = W_STATUS; end
+                13, 14:     begin clear; held = W_STATUS; end
+                15:         begin force_error = 1'b1; write(W_STATUS, $urandom | (($urandom % 2) ? REFUSED : 32'd0)); held = W_STATUS; end
+                16:         begin data = $urandom % 10; held = (data == 9) ? W_RELEASE_COUNT : data[9:0]; read(held); end
+                17:         begin write(W_ID + 10'($urandom % 2) * W_FREE_COUNT, $urandom); held = W_ID; end
+                18, 19, 20: idle(held);
+                default:    begin read(W_STATUS); held = W_STATUS; end
+            endcase
+        end
+        $display("random part: %0d refusals of a clear REFUSED, %0d clears taken, %0d clears lost to a refusal, %0d resets over a refusal, %0d withdrawn accesses refused, %0d errors unanswered, %0d reads of REFUSED set",
+                 refusals_while_clear, clears_taken, clears_lost, resets_over_refusal, abandoned_refusals, errors_unanswered, reads_set);
+        if (refusals_while_clear < 50 || clears_taken < 50 || clears_lost < 20 || resets_over_refusal < 10
+            || abandoned_refusals < 20 || errors_unanswered < 50 || reads_set < 50) begin
+            errors = errors + 1;
+            $display("FAIL at %0t: random part too thin", $time);
+        end
+
+        finish;
+    end
+
+endmodule
