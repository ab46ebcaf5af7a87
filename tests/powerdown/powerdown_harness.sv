// Power-down harness beside the testbench: VDD_KV unknown while off, the always-on side watched for unknowns
module powerdown_harness;
  import powerdown_netlist::*;

  wire [ALWAYS_ON-1:0] always_on;
  wire clamp_open;
  wire clock_on;
  wire partition_reset_n;
  wire partition_clock;

  powerdown_probes probes (
    .always_on(always_on),
    .clamp_open(clamp_open),
    .clock_on(clock_on),
    .partition_reset_n(partition_reset_n),
    .partition_clock(partition_clock)
  );

  wire clk = calypso_kvc_tb.clk;
  wire [987:0] outputs = {calypso_kvc_tb.in_ready, calypso_kvc_tb.act_out, calypso_kvc_tb.m_axi_awvalid,
                           calypso_kvc_tb.m_axi_awaddr, calypso_kvc_tb.m_axi_awlen, calypso_kvc_tb.m_axi_awsize,
                           calypso_kvc_tb.m_axi_awburst, calypso_kvc_tb.m_axi_wvalid, calypso_kvc_tb.m_axi_wdata,
                           calypso_kvc_tb.m_axi_wstrb, calypso_kvc_tb.m_axi_wlast, calypso_kvc_tb.m_axi_bready,
                           calypso_kvc_tb.desc_valid, calypso_kvc_tb.desc_data, calypso_kvc_tb.apb_rdata,
                           calypso_kvc_tb.apb_ready, calypso_kvc_tb.apb_slverr, calypso_kvc_tb.scan_out};

  // Window: outputs forced unknown from the clamp until the power-up reset is released. The state is made
  // unknown at the clamp and after every partition clock edge until the clock restarts for power-up, so the
  // partition's reset must bring every cell and memory back from unknown.
  bit window = 0;
  bit powered_off = 0;
  bit level = 0;
  bit clamp_was_open = 0;
  int windows = 0;
  realtime opened_at;
  int beats_at_clamp;
  logic desc_ready_at_clamp;

  bit watching = 0;
  logic [ALWAYS_ON-1:0] unknown_before;
  bit [ALWAYS_ON-1:0] reported = '0;
  logic [987:0] outputs_unknown_at_clamp;
  int unknown_before_count = 0;
  int failures = 0;

  initial
    probes.clear_always_on_memories();

  task automatic corrupt();
    level = !level;
    probes.corrupt_partition(level);
  endtask

  always @(clamp_open) begin
    if (clamp_open === 1'b1 && calypso_kvc_tb.rst_n === 1'b1) begin
      clamp_was_open = 1;
    end else if (clamp_open === 1'b0 && clamp_was_open && !window) begin
      clamp_was_open = 0;
      window = 1;
      powered_off = 1;
      windows++;
      opened_at = $realtime;

      // a vector under way at the clamp would be cut
      beats_at_clamp = calypso_kvc_tb.monitor_beat;
      desc_ready_at_clamp = calypso_kvc_tb.desc_ready;
      if (beats_at_clamp != 0) begin
        failures++;
        $display("[%0t] FAIL clamp closes after %0d beats of a vector", $realtime, beats_at_clamp);
      end
      if (!watching) begin
        watching = 1;
        for (int i = 0; i < ALWAYS_ON; i++) begin
          unknown_before[i] = $isunknown(always_on[i]);
          if (unknown_before[i]) begin
            unknown_before_count++;
            if (unknown_before_count <= 10)
              $display("unknown before the first window, not judged: %s", probes.always_on_name(i));
          end
        end
      end
      for (int i = 0; i < $bits(outputs); i++)
        outputs_unknown_at_clamp[i] = $isunknown(outputs[i]);
      probes.force_partition_outputs();
      corrupt();
    end
  end

  always @(negedge partition_clock) begin
    if (powered_off)
      corrupt();
  end

  always @(posedge clock_on) begin
    if (powered_off && clock_on === 1'b1) begin
      powered_off = 0;
      corrupt();
    end
  end

  always @(posedge partition_reset_n) begin
    if (window && partition_reset_n === 1'b1) begin
      window = 0;
      probes.release_partition_outputs();
      $display("window %0d: %0t to %0t ps, %0d beats of a vector at the clamp, desc_ready %b", windows, opened_at,
               $realtime, beats_at_clamp, desc_ready_at_clamp);
    end
  end

  // Watch on every falling clk edge, from the first clamp to the end of the run
  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown(always_on & ~unknown_before)) begin
        for (int i = 0; i < ALWAYS_ON; i++) begin
          if ($isunknown(always_on[i]) && !unknown_before[i] && !reported[i]) begin
            reported[i] = 1;
            failures++;
            if (failures <= 30)
              $display("[%0t] FAIL unknown reaches always-on flop %s", $realtime, probes.always_on_name(i));
          end
        end
      end
      failures += probes.unknown_memory_writes();
      if ((window || clamp_open !== 1'b1) && $isunknown(outputs & ~outputs_unknown_at_clamp)) begin
        failures++;
        if (failures <= 30)
          $display("[%0t] FAIL unknown block output while the partition is off: in_ready %b awvalid %b wvalid %b bready %b desc_valid %b",
                   $realtime, calypso_kvc_tb.in_ready, calypso_kvc_tb.m_axi_awvalid, calypso_kvc_tb.m_axi_wvalid,
                   calypso_kvc_tb.m_axi_bready, calypso_kvc_tb.desc_valid);
      end
    end
  end

  // An unknown flood slows the netlist down many times, so the run ends 2,000 cycles after the first failure
  // of the harness or the bench, or at once after 200.
  int cycles_failing = 0;
  always @(negedge clk) begin
    if (failures > 0 || calypso_kvc_tb.errors > 0)
      cycles_failing++;
    if (failures > 200 || cycles_failing > 2000) begin
      $display("POWERDOWN stopping the run after %0d failures of the harness and %0d of the bench", failures,
               calypso_kvc_tb.errors);
      calypso_kvc_tb.finish_run();
    end
  end

  final begin
    if (windows == 0) begin
      failures++;
      $display("FAIL no power-down window");
    end
    if (window) begin
      failures++;
      $display("FAIL window %0d still open at the end", windows);
    end
    if (failures == 0)
      $display("POWERDOWN PASS (%0d windows, %0d of %0d always-on flops unknown before the first)", windows,
               unknown_before_count, ALWAYS_ON);
    else
      $display("POWERDOWN FAIL (%0d failures, %0d windows)", failures, windows);
  end

endmodule
