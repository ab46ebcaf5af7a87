// Unit test of the top level: the partition's clock through the power states and rst_n
`timescale 1ps / 1ps

module tb_kv_clock;

    localparam [1:0] OFF = 2'd0;
    localparam [1:0] UP = 2'd1;
    localparam [1:0] ON = 2'd2;
    localparam [1:0] DOWN = 2'd3;

    localparam [11:0] CTRL = 12'h004;
    localparam [11:0] STATUS = 12'h008;

    // clk near 1.1 GHz, pclk at 100 MHz with an offset
    reg clk = 1'b0;
    reg pclk = 1'b0;

    always #455 clk = ~clk;

    initial begin
        #1234;
        forever #5000 pclk = ~pclk;
    end

    reg rst_n = 1'b0;
    reg presetn = 1'b0;

    reg apb_sel = 1'b0;
    reg apb_enable = 1'b0;
    reg apb_write = 1'b0;
    reg [11:0] apb_addr = 12'd0;
    reg [31:0] apb_wdata = 32'd0;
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
        .scan_en(1'b0),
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

    function void fail(input string what);
        errors++;
        $error("%0s at cycle %0d", what, cycle);
    endfunction

    // The block registers rst_n once where it enters, and the gate follows that register.
    reg rst_q = 1'b0;

    always @(posedge clk)
        rst_q <= rst_n;

    // edges of the partition's clock, and those with the partition's reset low
    int kv_edges = 0;
    int kv_edges_in_reset [0:3];
    int kv_edges_in_state [0:3];
    int edges_in_rst_n = 0;

    always @(posedge dut.u_core.clk) begin
        kv_edges++;
        if (!dut.u_core.rst_n && rst_q)
            kv_edges_in_reset[dut.power_state]++;
    end

    // The gate is enabled while STATUS.POWER is not OFF or rst_n is held, so the partition's clock
    // pulses at an edge exactly when that held in the cycle before it.
    bit checking = 1'b0;
    bit gate_open;
    bit [1:0] state_before;
    bit in_rst_n;
    int edges_seen = 0;

    always @(negedge clk) begin
        if (checking) begin
            if (kv_edges - edges_seen != (gate_open ? 1 : 0))
                fail($sformatf("partition clock %0s in %0s with rst_n %0s",
                    gate_open ? "stopped" : "running", state_name(state_before), in_rst_n ? "held" : "released"));
            if (in_rst_n)
                edges_in_rst_n += kv_edges - edges_seen;
            else
                kv_edges_in_state[state_before] += kv_edges - edges_seen;
        end
        edges_seen = kv_edges;
        state_before = dut.power_state;
        in_rst_n = !rst_q;
        gate_open = (dut.power_state != OFF) || !rst_q;
    end

    function string state_name(input bit [1:0] state);
        case (state)
            OFF: state_name = "OFF";
            UP: state_name = "UP";
            ON: state_name = "ON";
            default: state_name = "DOWN";
        endcase
    endfunction

    // APB on pclk
    // Before INIT_DONE the block refuses with apb_slverr, which only a poll may take.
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
        #2000000;
        fail("timeout");
        $display("kv_clock unit: FAIL (timeout)");
        $finish;
    end

    initial begin
        bit [31:0] rdata;

        // rst_n held: the clock runs
        for (int s = 0; s < 4; s++) begin
            kv_edges_in_reset[s] = 0;
            kv_edges_in_state[s] = 0;
        end
        repeat (3)
            @(negedge clk);
        checking = 1'b1;
        repeat (7)
            @(negedge clk);
        rst_n = 1'b1;
        repeat (4)
            @(posedge pclk);
        presetn = 1'b1;

        // OFF after reset: stopped
        wait_status(32'h13, 32'h10, "INIT_DONE in OFF");
        repeat (50)
            @(negedge clk);

        // power-up, a while in ON, power-down
        apb(1'b1, CTRL, 32'd1, rdata);
        wait_status(32'h3, {30'd0, ON}, "POWER ON");
        repeat (50)
            @(negedge clk);
        apb(1'b1, CTRL, 32'd0, rdata);
        wait_status(32'h3, {30'd0, OFF}, "POWER OFF after the power-down");
        repeat (50)
            @(negedge clk);

        // rst_n again in OFF: the clock runs while the registered reset is low, then stops
        @(negedge clk);
        rst_n = 1'b0;
        repeat (6)
            @(negedge clk);
        rst_n = 1'b1;
        repeat (300)
            @(negedge clk);
        wait_status(32'h13, 32'h10, "INIT_DONE in OFF after rst_n");
        checking = 1'b0;

        $display("partition clock edges: rst_n held %0d, OFF %0d, UP %0d, ON %0d, DOWN %0d",
            edges_in_rst_n, kv_edges_in_state[OFF], kv_edges_in_state[UP], kv_edges_in_state[ON], kv_edges_in_state[DOWN]);
        $display("edges with the partition's reset held: UP %0d, DOWN %0d", kv_edges_in_reset[UP], kv_edges_in_reset[DOWN]);

        // 16 edges in reset on the way up, and 4 after the reset is asserted on the way down
        if (kv_edges_in_reset[UP] != 16)
            fail($sformatf("%0d partition clock edges in reset during UP, expected 16", kv_edges_in_reset[UP]));
        if (kv_edges_in_reset[DOWN] != 4)
            fail($sformatf("%0d partition clock edges in reset during DOWN, expected 4", kv_edges_in_reset[DOWN]));
        if (edges_in_rst_n < 10 || kv_edges_in_state[UP] < 18 || kv_edges_in_state[ON] < 50 || kv_edges_in_state[DOWN] < 5)
            fail("coverage too low");

        if (errors == 0)
            $display("kv_clock unit: PASS");
        else
            $display("kv_clock unit: FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
