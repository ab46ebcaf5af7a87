// Unit test of the top level: release 1.4's clock gates stop while the block idles and run in scan shift
`timescale 1ns / 1ps

module tb_gating_scan;

    localparam [11:0] CTRL = 12'h004;
    localparam [11:0] STATUS = 12'h008;
    localparam int GATES = 62;

    logic clk = 1'b0;
    logic pclk = 1'b0;

    always #0.5 clk = ~clk;

    initial begin
        #1.234;
        forever #5 pclk = ~pclk;
    end

    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    logic scan_en = 1'b0;

    logic apb_sel = 1'b0;
    logic apb_enable = 1'b0;
    logic apb_write = 1'b0;
    logic [11:0] apb_addr = 12'd0;
    logic [31:0] apb_wdata = 32'd0;
    wire [31:0] apb_rdata;
    wire apb_ready;
    wire apb_slverr;

    wire in_ready;
    wire [38:0] scan_out;
    wire [511:0] act_out;
    wire m_axi_awvalid;
    wire [31:0] m_axi_awaddr;
    wire [7:0] m_axi_awlen;
    wire [2:0] m_axi_awsize;
    wire [1:0] m_axi_awburst;
    wire m_axi_wvalid;
    wire [255:0] m_axi_wdata;
    wire [31:0] m_axi_wstrb;
    wire m_axi_wlast;
    wire m_axi_bready;
    wire desc_valid;
    wire [63:0] desc_data;

    calypso_kvc dut (
        .clk(clk),
        .rst_n(rst_n),
        .pclk(pclk),
        .presetn(presetn),
        .scan_en(scan_en),
        .scan_in(39'd0),
        .scan_out(scan_out),
        .in_valid(1'b0),
        .in_ready(in_ready),
        .in_data(64'd0),
        .in_pos(16'd0),
        .in_head(3'd0),
        .in_kv(1'b0),
        .in_last(1'b0),
        .act_in(512'd0),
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
        .m_axi_bresp(2'd0),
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

    int errors = 0;
    int cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    function automatic void fail(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR at cycle %0d: %s", cycle, what);
    endfunction

    // the gated clocks, as their gates drive them
    wire [GATES-1:0] gated;
    string names [GATES];

    for (genvar i = 0; i < 4; i++) begin : g_four
        assign gated[i] = dut.u_paging.g_flight[i].u_gate.gclk;
        assign gated[4 + i] = dut.u_paging.u_table.g_bank[i].u_ram.u_gate.gclk;
        assign gated[8 + i] = dut.u_core.g_stage[i].u_page.u_gate.gclk;
        assign gated[12 + i] = dut.u_core.u_egress.g_queue[i].u_close_gate.gclk;
        assign gated[16 + i] = dut.u_core.u_egress.g_queue[i].u_frame_gate.gclk;
        assign gated[20 + i] = dut.u_core.u_rotate.g_pass_gate[4 + i].u_gate.gclk;
    end

    for (genvar i = 0; i < 32; i++) begin : g_groups
        assign gated[24 + i] = dut.u_paging.u_table.g_valid[i].u_gate.gclk;
    end

    assign gated[56] = dut.u_paging.u_table.u_row_gate.gclk;
    assign gated[57] = dut.u_paging.u_free.u_word_gate.gclk;
    assign gated[58] = dut.u_paging.u_free.u_ram0.u_gate.gclk;
    assign gated[59] = dut.u_paging.u_free.u_ram1.u_gate.gclk;
    assign gated[60] = dut.u_core.g_outlier[0].u_list.u_sram.u_gate.gclk;
    assign gated[61] = dut.u_core.g_outlier[1].u_list.u_sram.u_gate.gclk;

    initial begin
        for (int i = 0; i < 4; i++) begin
            names[i] = $sformatf("paging in-flight slot %0d", i);
            names[4 + i] = $sformatf("page table memory %0d", i);
            names[8 + i] = $sformatf("stage page %0d", i);
            names[12 + i] = $sformatf("egress queue entry %0d close", i);
            names[16 + i] = $sformatf("egress queue entry %0d frame", i);
            names[20 + i] = $sformatf("rotation slot %0d data", 5 + i);
        end
        for (int i = 0; i < 32; i++)
            names[24 + i] = $sformatf("valid group %0d", i);
        names[56] = "page table row";
        names[57] = "free list word";
        names[58] = "free list memory 0";
        names[59] = "free list memory 1";
        names[60] = "key outlier list";
        names[61] = "value outlier list";
    end

    int edges [GATES];

    for (genvar i = 0; i < GATES; i++) begin : g_count
        always @(posedge gated[i]) edges[i]++;
    end

    // Every gate must give exactly one edge a cycle in shift and none while the block idles.
    int checked_idle = 0;
    int checked_shift = 0;

    task automatic step(input bit check);
        @(negedge clk);
        if (check) begin
            for (int i = 0; i < GATES; i++)
                if (edges[i] != int'(scan_en))
                    fail($sformatf("%0s clock: %0d edges with scan_en %b", names[i], edges[i], scan_en));
            if (scan_en)
                checked_shift++;
            else
                checked_idle++;
        end
        for (int i = 0; i < GATES; i++)
            edges[i] = 0;
    endtask

    // APB on pclk. Before INIT_DONE the block refuses with apb_slverr, which only a poll may take.
    task automatic apb(input bit write, input [11:0] addr, input [31:0] data, output [31:0] rdata,
                       input bit refusal_ok = 1'b0);
        int waits;
        @(posedge pclk);
        apb_sel <= 1'b1;
        apb_enable <= 1'b0;
        apb_write <= write;
        apb_addr <= addr;
        apb_wdata <= data;
        @(posedge pclk);
        apb_enable <= 1'b1;
        waits = 0;
        do begin
            @(posedge pclk);
            waits++;
        end while (!apb_ready && waits < 100);
        rdata = apb_slverr ? 32'd0 : apb_rdata;
        if (!apb_ready || (apb_slverr && !refusal_ok))
            fail($sformatf("APB %0s of 0x%03h not answered, or with an error", write ? "write" : "read", addr));
        apb_sel <= 1'b0;
        apb_enable <= 1'b0;
    endtask

    task automatic wait_status(input [31:0] mask, input [31:0] want, input string what);
        bit [31:0] rdata;
        int reads = 0;
        do begin
            apb(1'b0, STATUS, 32'd0, rdata, 1'b1);
            reads++;
        end while ((rdata & mask) != want && reads < 100);
        if ((rdata & mask) != want)
            fail($sformatf("STATUS never showed %0s", what));
    endtask

    initial begin
        #200000;
        $fatal(1, "FAIL tb_gating_scan: time-out with %0d errors", errors);
    end

    initial begin
        bit [31:0] rdata;

        repeat (10) step(1'b0);
        rst_n = 1'b1;
        repeat (4) @(posedge pclk);
        presetn = 1'b1;

        // the partition powered up after the tables' clear, then idle
        wait_status(32'h13, 32'h10, "INIT_DONE in OFF");
        apb(1'b1, CTRL, 32'd1, rdata);
        wait_status(32'h3, 32'd2, "POWER ON");
        repeat (20) step(1'b0);
        repeat (50) step(1'b1);

        // shift, then idle again
        scan_en = 1'b1;
        repeat (40) step(1'b1);
        scan_en = 1'b0;
        step(1'b0);
        repeat (50) step(1'b1);

        if (checked_idle != 100 || checked_shift != 40)
            fail($sformatf("%0d idle cycles and %0d of shift checked", checked_idle, checked_shift));
        $display("%0d gates, %0d idle cycles and %0d of shift checked", GATES, checked_idle, checked_shift);
        if (errors != 0)
            $fatal(1, "FAIL tb_gating_scan: %0d errors", errors);
        $display("PASS tb_gating_scan");
        $finish;
    end

endmodule
