// Scan shift through all 39 chains at once, 10 ns clocks
module scan_tb;
  import scan_chains::*;

  localparam int EXTRA = 96;

  logic clk = 0;
  logic [38:0] scan_in = '0;
  logic [38:0] scan_out;

  calypso_kvc dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(clk),
    .presetn(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(64'b0),
    .in_pos(16'b0),
    .in_head(3'b0),
    .in_kv(1'b0),
    .in_last(1'b0),
    .act_in(512'b0),
    .act_out(),
    .m_axi_awvalid(),
    .m_axi_awready(1'b0),
    .m_axi_awaddr(),
    .m_axi_awlen(),
    .m_axi_awsize(),
    .m_axi_awburst(),
    .m_axi_wvalid(),
    .m_axi_wready(1'b0),
    .m_axi_wdata(),
    .m_axi_wstrb(),
    .m_axi_wlast(),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(),
    .m_axi_bresp(2'b0),
    .desc_valid(),
    .desc_ready(1'b0),
    .desc_data(),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(12'b0),
    .apb_wdata(32'b0),
    .apb_rdata(),
    .apb_ready(),
    .apb_slverr()
  );

  // After s shifts chain c shows the bit shifted in at shift s - LENGTH[c], inverted once per QN on the way.
  // Every flop starts unknown, so the output one shift earlier must still be unknown.
  logic [38:0] shifted [$];
  int errors [39];
  int compared [39];
  int longest;

  initial begin
    longest = 0;
    foreach (LENGTH[c]) begin
      errors[c] = 0;
      compared[c] = 0;
      if (LENGTH[c] > longest)
        longest = LENGTH[c];
    end

    for (int shift = 1; shift <= longest + EXTRA; shift++) begin
      scan_in = {$urandom, $urandom};
      shifted.push_back(scan_in);
      #5 clk = 1;
      #1;
      foreach (LENGTH[c]) begin
        if (LENGTH[c] == 0)
          continue;
        if (shift == LENGTH[c] - 1 && !$isunknown(scan_out[c])) begin
          errors[c]++;
          $display("chain %0d: scan_out known after %0d shifts, before its length", c, shift);
        end
        if (shift >= LENGTH[c]) begin
          compared[c]++;
          if (scan_out[c] !== (shifted[shift - LENGTH[c]][c] ^ INVERT[c]))
            errors[c]++;
        end
      end
      #4 clk = 0;
    end

    foreach (LENGTH[c]) begin
      if (LENGTH[c] == 0)
        continue;
      if (errors[c] == 0 && compared[c] > 0)
        $display("chain %0d length %0d inverted %0d: ok, %0d bits", c, LENGTH[c], INVERT[c], compared[c]);
      else
        $display("chain %0d length %0d inverted %0d: %0d of %0d bits wrong", c, LENGTH[c], INVERT[c], errors[c], compared[c]);
    end
    if (errors.sum() == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL (%0d bits)", errors.sum());
    $finish;
  end

endmodule
