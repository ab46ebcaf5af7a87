// Smoke test of kv_core: one key and one value vector through to AXI, with a paging stub and an AXI slave
`timescale 1ns / 1ps

module tb_kv_core_smoke;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.5 clk = ~clk;

    reg in_valid = 1'b0;
    wire in_ready;
    reg [63:0] in_data = 64'd0;
    reg [15:0] in_pos = 16'd0;
    reg [2:0] in_head = 3'd0;
    reg in_kv = 1'b0;
    reg in_last = 1'b0;

    wire m_axi_awvalid;
    reg m_axi_awready = 1'b0;
    wire [31:0] m_axi_awaddr;
    wire [7:0] m_axi_awlen;
    wire [2:0] m_axi_awsize;
    wire [1:0] m_axi_awburst;
    wire m_axi_wvalid;
    reg m_axi_wready = 1'b0;
    wire [255:0] m_axi_wdata;
    wire [31:0] m_axi_wstrb;
    wire m_axi_wlast;
    reg m_axi_bvalid = 1'b0;
    wire m_axi_bready;
    reg [1:0] m_axi_bresp = 2'd0;

    wire pg_req_valid;
    reg pg_req_ready = 1'b0;
    wire [9:0] pg_req_index;
    wire [5:0] pg_req_tag;
    wire [3:0] pg_req_first;
    wire [4:0] pg_req_count;
    reg pg_rsp_valid = 1'b0;
    reg [9:0] pg_rsp_page = 10'd0;
    wire pg_cpl_valid;
    reg pg_cpl_ready = 1'b0;
    wire pg_cpl_error;

    reg seq_stop = 1'b0;
    wire kv_idle;
    reg cfg_flush = 1'b0;
    wire st_framing;
    wire st_axi_error;
    wire [31:0] scan_out;

    localparam [31:0] POOL_BASE = 32'h4000_0000;

    kv_core u_core (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .scan_in(32'd0),
        .scan_out(scan_out),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .in_pos(in_pos),
        .in_head(in_head),
        .in_kv(in_kv),
        .in_last(in_last),
        .m_axi_awvalid(m_axi_awvalid),
        .m_axi_awready(m_axi_awready),
        .m_axi_awaddr(m_axi_awaddr),
        .m_axi_awlen(m_axi_awlen),
        .m_axi_awsize(m_axi_awsize),
        .m_axi_awburst(m_axi_awburst),
        .m_axi_wvalid(m_axi_wvalid),
        .m_axi_wready(m_axi_wready),
        .m_axi_wdata(m_axi_wdata),
        .m_axi_wstrb(m_axi_wstrb),
        .m_axi_wlast(m_axi_wlast),
        .m_axi_bvalid(m_axi_bvalid),
        .m_axi_bready(m_axi_bready),
        .m_axi_bresp(m_axi_bresp),
        .pg_req_valid(pg_req_valid),
        .pg_req_ready(pg_req_ready),
        .pg_req_index(pg_req_index),
        .pg_req_tag(pg_req_tag),
        .pg_req_first(pg_req_first),
        .pg_req_count(pg_req_count),
        .pg_rsp_valid(pg_rsp_valid),
        .pg_rsp_page(pg_rsp_page),
        .pg_cpl_valid(pg_cpl_valid),
        .pg_cpl_ready(pg_cpl_ready),
        .pg_cpl_error(pg_cpl_error),
        .seq_stop(seq_stop),
        .kv_idle(kv_idle),
        .cfg_flush(cfg_flush),
        .cfg_pool_base(POOL_BASE[31:11]),
        .cfg_key_bias(5'd0),
        .cfg_value_bias(5'd0),
        .cfg_idle_cycles(16'd0),
        .st_framing(st_framing),
        .st_axi_error(st_axi_error)
    );

    int errors = 0;
    int cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // paging stub: key windows get frame 37, value windows frame 38
    int requests = 0;
    int completions = 0;

    always @(posedge clk) begin
        pg_rsp_valid <= 1'b0;
        pg_req_ready <= $urandom_range(0, 1);
        pg_cpl_ready <= $urandom_range(0, 1);
        if (pg_req_valid && pg_req_ready) begin
            requests <= requests + 1;
            if (pg_req_index !== {pg_req_index[9], 3'd2, 6'd0} || pg_req_tag !== 6'd0 || pg_req_first !== 4'd5 || pg_req_count !== 5'd1) begin
                $error("lookup request index %h tag %h first %0d count %0d", pg_req_index, pg_req_tag, pg_req_first, pg_req_count);
                errors++;
            end
            pg_rsp_valid <= 1'b1;
            pg_rsp_page <= pg_req_index[9] ? 10'd38 : 10'd37;
        end
        if (pg_cpl_valid && pg_cpl_ready) begin
            completions <= completions + 1;
            if (pg_cpl_error) begin
                $error("completion with error");
                errors++;
            end
        end
    end

    // AXI slave with random ready and in-order responses
    bit [255:0] memory [int];
    int aw_addr [$];
    int aw_beats [$];
    int w_count = 0;
    int b_pending = 0;
    int bursts = 0;
    int first_aw = -1;

    always @(posedge clk) begin
        m_axi_awready <= $urandom_range(0, 3) != 0;
        m_axi_wready <= $urandom_range(0, 3) != 0;
        if (m_axi_awvalid && m_axi_awready) begin
            if (m_axi_awsize !== 3'd5 || m_axi_awburst !== 2'd1 || m_axi_awaddr[4:0] !== 5'd0) begin
                $error("burst size %0d type %0d address %h", m_axi_awsize, m_axi_awburst, m_axi_awaddr);
                errors++;
            end
            if (first_aw < 0)
                first_aw = cycle;
            aw_addr.push_back(m_axi_awaddr);
            aw_beats.push_back(m_axi_awlen + 1);
        end
        if (m_axi_wvalid && m_axi_wready) begin
            if (aw_addr.size() == 0) begin
                $error("write data before its address");
                errors++;
            end else begin
                memory[aw_addr[0] + 32 * w_count] = m_axi_wdata;
                if (m_axi_wstrb !== 32'hffff_ffff || m_axi_wlast !== (w_count + 1 == aw_beats[0])) begin
                    $error("strobes %h or last %0d wrong at beat %0d", m_axi_wstrb, m_axi_wlast, w_count);
                    errors++;
                end
                if (m_axi_wlast) begin
                    void'(aw_addr.pop_front());
                    void'(aw_beats.pop_front());
                    w_count = 0;
                    b_pending++;
                    bursts++;
                end else begin
                    w_count++;
                end
            end
        end
        if (m_axi_bvalid && m_axi_bready) begin
            m_axi_bvalid <= 1'b0;
            b_pending--;
        end else if (!m_axi_bvalid && b_pending > 0) begin
            m_axi_bvalid <= 1'b1;
            m_axi_bresp <= 2'd0;
        end
    end

    // value vector whose numbers follow the specification's scale example
    localparam [15:0] LARGEST = 16'h4080;
    localparam [15:0] SECOND = 16'h4040;
    localparam [15:0] THIRD = 16'h3fc0;
    localparam [15:0] OTHER = 16'hbf1a;

    function [4:0] index1(input int g);
        index1 = 5'((3 + 5 * g) % 32);
    endfunction

    function [4:0] index2(input int g);
        index2 = 5'((17 + g) % 32);
    endfunction

    function [4:0] index3(input int g);
        index3 = 5'((25 + g) % 32);
    endfunction

    function [15:0] value_element(input int e);
        int g;
        int i;
        g = e / 32;
        i = e % 32;
        if (i == index1(g))
            value_element = LARGEST;
        else if (i == index2(g))
            value_element = SECOND;
        else if (i == index3(g))
            value_element = THIRD;
        else
            value_element = OTHER;
    endfunction

    function [3:0] value_residue(input int e);
        int g;
        int i;
        g = e / 32;
        i = e % 32;
        if (i == index1(g) || i == index2(g))
            value_residue = 4'h0;
        else if (i == index3(g))
            value_residue = 4'h7;
        else
            value_residue = 4'hd;
    endfunction

    task automatic send_vector(input bit kind, input bit [2:0] head, input bit [15:0] pos);
        for (int b = 0; b < 32; b++) begin
            in_valid = 1'b1;
            in_kv = kind;
            in_head = head;
            in_pos = pos;
            in_last = b == 31;
            for (int j = 0; j < 4; j++)
                in_data[16 * j +: 16] = kind ? value_element(4 * b + j) : 16'(16'h3c00 + 16'($urandom_range(0, 1023)));
            while (!in_ready)
                @(negedge clk);
            @(negedge clk);
        end
        in_valid = 1'b0;
    endtask

    // first appearance of each stage
    int t_in = -1;
    int t_ingress = -1;
    int t_rotate = -1;
    int t_compress = -1;
    int t_row = -1;
    int t_close = -1;
    int t_flush = -1;

    always @(posedge clk) begin
        if (t_in < 0 && in_valid && in_ready)
            t_in = cycle;
        if (t_ingress < 0 && u_core.ingress_valid)
            t_ingress = cycle;
        if (t_rotate < 0 && u_core.rotate_valid)
            t_rotate = cycle;
        if (t_compress < 0 && u_core.compress_valid)
            t_compress = cycle;
        if (t_row < 0 && u_core.row_wr_en)
            t_row = cycle;
        if (t_close < 0 && u_core.close_valid)
            t_close = cycle;
    end

    initial begin
        bit [31:0] frame;
        bit [511:0] token;
        bit [255:0] outliers;
        bit [63:0] entry;

        repeat (8)
            @(negedge clk);
        rst_n = 1'b1;
        repeat (4)
            @(negedge clk);

        send_vector(1'b0, 3'd2, 16'd5);
        send_vector(1'b1, 3'd2, 16'd5);
        repeat (60)
            @(negedge clk);
        cfg_flush = 1'b1;
        t_flush = cycle;
        @(negedge clk);
        cfg_flush = 1'b0;

        fork
            wait (completions == 2);
            repeat (2000)
                @(negedge clk);
        join_any
        seq_stop = 1'b1;
        repeat (20)
            @(negedge clk);

        if (requests != 2 || completions != 2 || bursts != 4) begin
            $error("lookups %0d, completions %0d, bursts %0d", requests, completions, bursts);
            errors++;
        end
        if (!kv_idle) begin
            $error("kv_idle low after the stop");
            errors++;
        end

        // value residues and outlier entries
        frame = POOL_BASE + 32'd38 * 32'd2048;
        token = {memory[frame + 64 * 5 + 32], memory[frame + 64 * 5]};
        for (int e = 0; e < 128; e++) begin
            if (token[4 * e +: 4] !== value_residue(e)) begin
                $error("value residue %0d is %h, expected %h", e, token[4 * e +: 4], value_residue(e));
                errors++;
            end
        end
        outliers = memory[frame + 1024 + 32 * 5];
        for (int g = 0; g < 4; g++) begin
            entry = {8'h00, 8'h26, 3'b000, index2(g), SECOND, 3'b000, index1(g), LARGEST};
            if (outliers[64 * g +: 64] !== entry) begin
                $error("value outlier entry %0d is %h, expected %h", g, outliers[64 * g +: 64], entry);
                errors++;
            end
        end

        // key page is written where its window says
        frame = POOL_BASE + 32'd37 * 32'd2048;
        if (!memory.exists(frame + 64 * 5) || !memory.exists(frame + 64 * 5 + 32) || !memory.exists(frame + 1024 + 32 * 5)) begin
            $error("key page missing");
            errors++;
        end else if ($isunknown({memory[frame + 64 * 5], memory[frame + 64 * 5 + 32], memory[frame + 1024 + 32 * 5]})) begin
            $error("key page holds unknown bits");
            errors++;
        end
        if (memory.size() != 6) begin
            $error("%0d beats written, expected 6", memory.size());
            errors++;
        end

        // the first row is written with beat 15
        $display("cycles of the first key beat: ingress %0d, rotation %0d, compression %0d, packer %0d; flush to close %0d, close to first AW %0d",
            t_ingress - t_in, t_rotate - t_ingress, t_compress - t_rotate, t_row - t_compress - 15, t_close - t_flush, first_aw - t_close);
        if (errors == 0)
            $display("PASS");
        else
            $error("FAIL with %0d errors", errors);
        $finish;
    end

    // markers reach the group buffer only between groups
    reg buffer_collecting = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            buffer_collecting <= 1'b0;
        else if (u_core.u_compress.u_buffer.in_valid & ~u_core.u_compress.u_buffer.in_tag[0])
            buffer_collecting <= u_core.u_compress.u_buffer.in_tag[23:21] != 3'd7;
    end

    // Invariants of the RTL, checked here after reset. In the RTL they fired in gate-level simulation at the
    // top, where the partition starts from random state before its registered reset arrives.
    always @(posedge clk) begin
        if (rst_n) begin
            assert ((u_core.page_write & u_core.sp_ce) == 4'd0);
            assert (!(u_core.u_compress.u_buffer.in_valid && !u_core.u_compress.u_buffer.release_valid && u_core.u_compress.u_buffer.count == u_core.u_compress.u_buffer.DEPTH));
            assert (!(u_core.u_compress.u_buffer.in_valid && u_core.u_compress.u_buffer.in_tag[0] && buffer_collecting));
        end
    end

endmodule
