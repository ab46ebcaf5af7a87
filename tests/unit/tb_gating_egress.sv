// Unit test of egress's page queue gates: each entry's close and frame clocks, with lookups and addresses checked
`timescale 1ns / 1ps

module tb_gating_egress;

    localparam int MAX_PAGES = 4096;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic         rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [31:11] cfg_pool_base = 21'h0C3A1;

    logic         close_valid = 1'b0;
    logic         close_kind = 1'b0;
    logic [4:0]   close_ring = 5'd0;
    logic [2:0]   close_head = 3'd0;
    logic [15:0]  close_pos = 16'd0;
    logic [4:0]   close_count = 5'd1;
    logic         free_valid;
    logic         token_free_valid;
    logic         token_free_kind;
    logic [3:0]   sp_ce;
    logic [5:0]   sp_addr;
    logic [255:0] sp_rdata [0:3];
    logic [1:0]   ol_rd_req;
    logic [6:0]   ol_rd_addr0;
    logic [6:0]   ol_rd_addr1;
    logic [1:0]   ol_rd_valid = 2'b00;
    logic         pg_req_valid;
    logic         pg_req_ready = 1'b0;
    logic [9:0]   pg_req_index;
    logic [5:0]   pg_req_tag;
    logic [3:0]   pg_req_first;
    logic [4:0]   pg_req_count;
    logic         pg_rsp_valid = 1'b0;
    logic [9:0]   pg_rsp_page = 10'd0;
    logic         pg_cpl_valid;
    logic         pg_cpl_ready = 1'b0;
    logic         pg_cpl_error;
    logic         awvalid;
    logic         awready = 1'b0;
    logic [31:0]  awaddr;
    logic [7:0]   awlen;
    logic [2:0]   awsize;
    logic [1:0]   awburst;
    logic         wvalid;
    logic         wready = 1'b0;
    logic [255:0] wdata;
    logic [31:0]  wstrb;
    logic         wlast;
    logic         bvalid = 1'b0;
    logic         bready;
    logic         idle;
    logic         st_axi_error;

    kvc_egress dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .cfg_pool_base (cfg_pool_base),
        .close_valid   (close_valid),
        .close_kind    (close_kind),
        .close_ring    (close_ring),
        .close_head    (close_head),
        .close_pos     (close_pos),
        .close_count   (close_count),
        .free_valid    (free_valid),
        .token_free_valid (token_free_valid),
        .token_free_kind  (token_free_kind),
        .sp_write      (4'd0),
        .sp_ce         (sp_ce),
        .sp_addr       (sp_addr),
        .sp_rdata0     (sp_rdata[0]),
        .sp_rdata1     (sp_rdata[1]),
        .sp_rdata2     (sp_rdata[2]),
        .sp_rdata3     (sp_rdata[3]),
        .ol_rd_req     (ol_rd_req),
        .ol_rd_addr0   (ol_rd_addr0),
        .ol_rd_addr1   (ol_rd_addr1),
        .ol_rd_ready   (2'b11),
        .ol_rd_valid   (ol_rd_valid),
        .ol_rd_data0   ({57'd0, ol_rd_addr0}),
        .ol_rd_data1   ({57'd1, ol_rd_addr1}),
        .pg_req_valid  (pg_req_valid),
        .pg_req_ready  (pg_req_ready),
        .pg_req_index  (pg_req_index),
        .pg_req_tag    (pg_req_tag),
        .pg_req_first  (pg_req_first),
        .pg_req_count  (pg_req_count),
        .pg_rsp_valid  (pg_rsp_valid),
        .pg_rsp_page   (pg_rsp_page),
        .pg_cpl_valid  (pg_cpl_valid),
        .pg_cpl_ready  (pg_cpl_ready),
        .pg_cpl_error  (pg_cpl_error),
        .m_axi_awvalid (awvalid),
        .m_axi_awready (awready),
        .m_axi_awaddr  (awaddr),
        .m_axi_awlen   (awlen),
        .m_axi_awsize  (awsize),
        .m_axi_awburst (awburst),
        .m_axi_wvalid  (wvalid),
        .m_axi_wready  (wready),
        .m_axi_wdata   (wdata),
        .m_axi_wstrb   (wstrb),
        .m_axi_wlast   (wlast),
        .m_axi_bvalid  (bvalid),
        .m_axi_bready  (bready),
        .m_axi_bresp   (2'd0),
        .idle          (idle),
        .st_axi_error  (st_axi_error)
    );

    int errors = 0;
    int cycle = 0;

    function automatic void fail(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR at cycle %0d: %s", cycle, what);
    endfunction

    // stage pages answer in the cycle after sp_ce with a word made of the kind, page and row
    always @(posedge clk) begin
        for (int m = 0; m < 4; m++)
            sp_rdata[m] <= sp_ce[m] ? {8{26'(m), sp_addr}} : 'x;
    end

    // gated clock edges
    localparam int ENTRIES = 8;

    int close_edges [ENTRIES] = '{default: 0};
    int frame_edges [ENTRIES] = '{default: 0};

    for (genvar e = 0; e < ENTRIES; e++) begin : g_count
        always @(posedge dut.close_clk[e]) close_edges[e]++;
        always @(posedge dut.frame_clk[e]) frame_edges[e]++;
    end

    // pages in close order
    logic [2:0]  page_head [0:MAX_PAGES-1];
    logic [15:0] page_pos [0:MAX_PAGES-1];
    logic [4:0]  page_count [0:MAX_PAGES-1];
    logic        page_kind [0:MAX_PAGES-1];
    logic [9:0]  page_frame [0:MAX_PAGES-1];

    int closed = 0;
    int looked_up = 0;
    int framed = 0;
    int addressed = 0;
    int completed = 0;
    int wlasts = 0;
    int responses = 0;
    int in_use = 0;
    int tokens_used [2] = '{0, 0};
    bit [4:0] next_ring [2] = '{5'd0, 5'd0};
    int frame_due [$];
    bit ol_due [2] = '{1'b0, 1'b0};

    // The queue pointers move with close_valid and pg_rsp_valid alone, so the gates follow from the ports.
    bit checking = 1'b0;
    bit close_open [ENTRIES];
    bit frame_open [ENTRIES];
    int close_ptr = 0;
    int frame_ptr = 0;
    int close_loads [ENTRIES] = '{default: 0};
    int frame_loads [ENTRIES] = '{default: 0};
    int reset_cycles = 0;
    int scan_cycles = 0;
    int most_waiting = 0;

    always @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            close_open[e] = (close_valid && close_ptr == e) || !rst_n || scan_en;
            frame_open[e] = (pg_rsp_valid && frame_ptr == e) || !rst_n || scan_en;
        end
        if (checking) begin
            reset_cycles += int'(!rst_n);
            scan_cycles += int'(scan_en);
        end

        if (!rst_n) begin
            close_ptr = 0;
            frame_ptr = 0;
        end else if (!scan_en) begin
            if (close_valid) begin
                close_loads[close_ptr]++;
                close_ptr = (close_ptr + 1) % ENTRIES;
            end
            if (pg_rsp_valid) begin
                frame_loads[frame_ptr]++;
                frame_ptr = (frame_ptr + 1) % ENTRIES;
            end

            // lookup fields from the queue entry of the page
            if (pg_req_valid && pg_req_ready) begin
                int p;
                p = looked_up;
                if (p >= closed)
                    fail("lookup without a closed page");
                else if (pg_req_index !== {page_kind[p], page_head[p], page_pos[p][9:4]} || pg_req_tag !== page_pos[p][15:10] ||
                         pg_req_first !== page_pos[p][3:0] || pg_req_count !== page_count[p])
                    fail($sformatf("lookup of page %0d: index %0d tag %0d first %0d count %0d", p, pg_req_index, pg_req_tag,
                                   pg_req_first, pg_req_count));
                frame_due.push_back(cycle + $urandom_range(4, 1));
                looked_up++;
            end

            // both bursts of a page at the base of its frame
            if (awvalid && awready) begin
                int p;
                logic [31:0] address;
                p = addressed / 2;
                if (p >= framed) begin
                    fail("write address before the frame");
                end else begin
                    if (addressed % 2 == 0)
                        address = {cfg_pool_base + 21'(page_frame[p]), 1'b0, page_pos[p][3:0], 6'd0};
                    else
                        address = {cfg_pool_base + 21'(page_frame[p]), 2'b10, page_pos[p][3:0], 5'd0};
                    if (awaddr !== address)
                        fail($sformatf("burst %0d of page %0d at %h, expected %h", addressed % 2, p, awaddr, address));
                end
                addressed++;
            end

            if (wvalid && wready && wlast)
                wlasts++;
            if (bvalid && bready)
                responses++;
            if (pg_cpl_valid && pg_cpl_ready) begin
                if (pg_cpl_error !== 1'b0)
                    fail($sformatf("completion of page %0d with an error", completed));
                completed++;
            end
            if (free_valid) begin
                if (in_use == 0)
                    fail("free with no page in the queue");
                in_use--;
            end
            if (token_free_valid)
                tokens_used[token_free_kind]--;
            for (int k = 0; k < 2; k++)
                ol_due[k] = ol_rd_req[k];
            if (closed - completed > most_waiting)
                most_waiting = closed - completed;
        end
    end

    // Inputs change at the falling edge, so the gates seen here are those of the rising edge just past.
    task automatic check_cycle();
        if (checking) begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (close_edges[e] != int'(close_open[e]))
                    fail($sformatf("entry %0d close clock: %0d edges, expected %0d", e, close_edges[e], close_open[e]));
                if (frame_edges[e] != int'(frame_open[e]))
                    fail($sformatf("entry %0d frame clock: %0d edges, expected %0d", e, frame_edges[e], frame_open[e]));
            end
        end
        for (int e = 0; e < ENTRIES; e++) begin
            close_edges[e] = 0;
            frame_edges[e] = 0;
        end
    endtask

    // paging, the outlier lists and the bus answer at random; closes keep at most eight pages in the queue
    // and 32 ring tokens of a kind
    bit closing = 1'b0;
    int close_percent = 20;

    always @(negedge clk) begin
        cycle++;
        check_cycle();
        if (cycle == 100000)
            $fatal(1, "FAIL tb_gating_egress: time-out with %0d errors", errors);

        close_valid <= 1'b0;
        pg_rsp_valid <= 1'b0;
        pg_rsp_page <= 10'($urandom);
        if (rst_n && !scan_en) begin
            if (closing && closed < MAX_PAGES && in_use < 8 && $urandom_range(99, 0) < close_percent) begin
                logic kind;
                int first;
                int count;
                kind = 1'($urandom_range(1, 0));
                if (tokens_used[kind] >= 32)
                    kind = ~kind;
                if (tokens_used[kind] < 32) begin
                    first = $urandom_range(15, 0);
                    count = $urandom_range(16 - first, 1);
                    if (count > 32 - tokens_used[kind])
                        count = 32 - tokens_used[kind];
                    page_kind[closed] = kind;
                    page_head[closed] = 3'($urandom_range(7, 0));
                    page_pos[closed] = {10'($urandom), 2'($urandom), 4'(first)};
                    page_count[closed] = 5'(count);
                    close_valid <= 1'b1;
                    close_kind <= kind;
                    close_ring <= next_ring[kind];
                    close_head <= page_head[closed];
                    close_pos <= page_pos[closed];
                    close_count <= 5'(count);
                    next_ring[kind] = next_ring[kind] + 5'(count);
                    in_use++;
                    tokens_used[kind] += count;
                    closed++;
                end
            end

            if (frame_due.size() != 0 && frame_due[0] <= cycle) begin
                void'(frame_due.pop_front());
                page_frame[framed] = 10'($urandom);
                pg_rsp_valid <= 1'b1;
                pg_rsp_page <= page_frame[framed];
                framed++;
            end
        end

        for (int k = 0; k < 2; k++)
            ol_rd_valid[k] <= ol_due[k];
        pg_req_ready <= ($urandom_range(99, 0) < 50);
        pg_cpl_ready <= ($urandom_range(99, 0) < 50);
        awready <= ($urandom_range(99, 0) < 60);
        wready <= ($urandom_range(99, 0) < 80);
        bvalid <= (wlasts - responses) > 0;
    end

    task automatic reset_for(input int cycles);
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic drain();
        closing = 1'b0;
        while (completed != closed || !idle)
            @(negedge clk);
        repeat (4) @(negedge clk);
        if (in_use != 0)
            fail($sformatf("%0d pages not freed after the drain", in_use));
    endtask

    task automatic forget();
        looked_up = 0;
        framed = 0;
        addressed = 0;
        completed = 0;
        closed = 0;
        wlasts = 0;
        responses = 0;
        in_use = 0;
        tokens_used = '{0, 0};
        next_ring = '{5'd0, 5'd0};
    endtask

    initial begin
        repeat (3) @(negedge clk);
        checking = 1'b1;
        reset_for(3);
        closing = 1'b1;
        repeat (15000) @(negedge clk);
        drain();

        // a second reset, then closes at full rate
        reset_for(3);
        forget();
        close_percent = 60;
        closing = 1'b1;
        repeat (10000) @(negedge clk);
        drain();

        // shift with egress idle
        scan_en = 1'b1;
        repeat (30) @(negedge clk);
        scan_en = 1'b0;
        close_percent = 20;
        closing = 1'b1;
        repeat (3000) @(negedge clk);
        drain();

        for (int e = 0; e < ENTRIES; e++)
            if (close_loads[e] < 50 || frame_loads[e] < 50)
                fail($sformatf("entry %0d closed into %0d times and framed %0d times", e, close_loads[e], frame_loads[e]));
        if (most_waiting < ENTRIES || reset_cycles < 6 || scan_cycles != 30)
            fail($sformatf("at most %0d pages waiting, %0d cycles in reset, %0d of shift", most_waiting, reset_cycles, scan_cycles));
        begin
            string loads = "";
            for (int e = 0; e < ENTRIES; e++)
                loads = {loads, $sformatf(" %0d", close_loads[e])};
            $display("%0d cycles, entries closed into%s times, at most %0d pages waiting", cycle, loads, most_waiting);
        end
        if (errors != 0)
            $fatal(1, "FAIL tb_gating_egress: %0d errors", errors);
        $display("PASS tb_gating_egress");
        $finish;
    end

endmodule
