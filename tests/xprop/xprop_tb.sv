// Four-state reset check: no control output unknown once reset has taken hold
module xprop_tb;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  logic         in_ready;
  logic [511:0] act_in = '0;
  logic [511:0] act_out;
  logic         m_axi_awvalid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         desc_valid;
  logic [63:0]  desc_data;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [38:0]  scan_out;

  calypso_kvc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .scan_in(39'b0),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(64'b0),
    .in_pos(16'b0),
    .in_head(3'b0),
    .in_kv(1'b0),
    .in_last(1'b0),
    .act_in(act_in),
    .act_out(act_out),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(1'b1),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(1'b1),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(2'b0),
    .desc_valid(desc_valid),
    .desc_ready(1'b1),
    .desc_data(desc_data),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr)
  );

  kvc_apb_master apb (
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr)
  );

  int failures = 0;
  int samples = 0;

  // Judged from the second edge with the reset low, where the interface says outputs hold their reset values
  int clk_edges_in_reset = 0;
  int pclk_edges_in_reset = 0;

  always @(posedge clk) begin
    act_in <= {16{$urandom}};
    if (!rst_n && clk_edges_in_reset < 2)
      clk_edges_in_reset <= clk_edges_in_reset + 1;
  end

  always @(posedge pclk) begin
    if (!presetn && pclk_edges_in_reset < 2)
      pclk_edges_in_reset <= pclk_edges_in_reset + 1;
  end

  always @(negedge clk) begin
    if (clk_edges_in_reset >= 2) begin
      samples++;
      if ($isunknown({in_ready, desc_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready})) begin
        failures++;
        if (failures <= 20)
          $display("[%0t] unknown: in_ready %b desc_valid %b awvalid %b wvalid %b bready %b", $realtime,
                   in_ready, desc_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready);
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges_in_reset >= 2 && $isunknown({apb_ready, apb_slverr})) begin
      failures++;
      if (failures <= 20)
        $display("[%0t] unknown: apb_ready %b apb_slverr %b", $realtime, apb_ready, apb_slverr);
    end
  end

  // Register access
  logic [31:0] data;
  bit slverr;
  int status;
  int waits;

  task automatic read_status_until(input logic [31:0] mask, input logic [31:0] value, input string what);
    for (int polls = 0; polls < 100; polls++) begin
      apb.transfer(0, 12'h008, 0, 0, data, slverr, status, waits);
      if (status == 0 && !slverr && (data & mask) === value)
        return;
    end
    failures++;
    $display("[%0t] %s never seen, STATUS %h", $realtime, what, data);
  endtask

  initial begin
    // both resets held for eight cycles of their clock
    repeat (8) @(posedge clk);
    rst_n <= 1;
    repeat (6) @(posedge pclk);
    presetn <= 1;

    // the partition comes up from unknown state through its own reset, then goes down again
    read_status_until(32'h13, 32'h10, "INIT_DONE in OFF");
    apb.transfer(0, 12'h000, 0, 0, data, slverr, status, waits);
    if (data !== 32'h4B564301) begin
      failures++;
      $display("[%0t] ID reads %h", $realtime, data);
    end
    apb.transfer(1, 12'h004, 32'h1, 0, data, slverr, status, waits);
    read_status_until(32'h3, 32'h2, "power state ON");
    repeat (100) @(posedge clk);
    if (in_ready !== 1'b1) begin
      failures++;
      $display("[%0t] in_ready %b with the partition on and idle", $realtime, in_ready);
    end
    apb.transfer(1, 12'h004, 32'h0, 0, data, slverr, status, waits);
    read_status_until(32'h3, 32'h0, "power state OFF");
    repeat (20) @(posedge clk);

    if (samples < 100) begin
      failures++;
      $display("only %0d samples", samples);
    end
    if (failures == 0)
      $display("XPROP PASS (%0d clk samples)", samples);
    else
      $display("XPROP FAIL (%0d failures)", failures);
    $finish;
  end

endmodule
