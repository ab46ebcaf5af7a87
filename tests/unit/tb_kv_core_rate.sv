// Input rate of kv_core at full rate with an ideal fabric, over several orders of kinds, heads and pages
`timescale 1ns / 1ps

module tb_kv_core_rate;

    // The paging stub answers a lookup this many cycles after taking it.
    parameter int LOOKUP_LATENCY = 3;
    parameter int RANDOM_ORDERS = 6;
    parameter int RANDOM_VECTORS = 480;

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
    wire [31:0] m_axi_awaddr;
    wire [7:0] m_axi_awlen;
    wire [2:0] m_axi_awsize;
    wire [1:0] m_axi_awburst;
    wire m_axi_wvalid;
    wire [255:0] m_axi_wdata;
    wire [31:0] m_axi_wstrb;
    wire m_axi_wlast;
    reg m_axi_bvalid = 1'b0;
    wire m_axi_bready;

    wire pg_req_valid;
    wire [9:0] pg_req_index;
    wire [5:0] pg_req_tag;
    wire [3:0] pg_req_first;
    wire [4:0] pg_req_count;
    reg pg_rsp_valid = 1'b0;
    reg [9:0] pg_rsp_page = 10'd0;
    wire pg_cpl_valid;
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
        .m_axi_bvalid(m_axi_bvalid),
        .m_axi_bready(m_axi_bready),
        .m_axi_bresp(2'd0),
        .pg_req_valid(pg_req_valid),
        .pg_req_ready(1'b1),
        .pg_req_index(pg_req_index),
        .pg_req_tag(pg_req_tag),
        .pg_req_first(pg_req_first),
        .pg_req_count(pg_req_count),
        .pg_rsp_valid(pg_rsp_valid),
        .pg_rsp_page(pg_rsp_page),
        .pg_cpl_valid(pg_cpl_valid),
        .pg_cpl_ready(1'b1),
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

    task automatic report(input string message);
        errors++;
        if (errors <= 20)
            $error("%s", message);
    endtask

    typedef struct {
        bit kind;
        bit [2:0] head;
        bit [15:0] pos;
    } vector_t;

    typedef struct {
        bit kind;
        bit [2:0] head;
        bit [15:0] first;
        int count;
    } page_t;

    typedef struct {
        bit [9:0] frame;
        bit [3:0] first;
        int count;
    } lookup_t;

    // order and its pages
    vector_t order [$];
    page_t expected [2][$];
    bit open_valid [2];
    page_t open_page [2];
    int pages_expected = 0;
    int order_pages = 0;

    task automatic close_page(input bit kind);
        if (open_valid[kind]) begin
            expected[kind].push_back(open_page[kind]);
            pages_expected++;
            order_pages++;
            open_valid[kind] = 1'b0;
        end
    endtask

    task automatic add_vector(input bit kind, input int head, input int pos);
        vector_t vector;
        bit [15:0] next;
        vector.kind = kind;
        vector.head = 3'(head);
        vector.pos = 16'(pos);
        order.push_back(vector);

        next = open_page[kind].first + 16'(open_page[kind].count);
        if (open_valid[kind] && open_page[kind].head == vector.head && open_page[kind].first[15:4] == vector.pos[15:4]
                && next == vector.pos) begin
            open_page[kind].count++;
        end else begin
            close_page(kind);
            open_valid[kind] = 1'b1;
            open_page[kind].kind = kind;
            open_page[kind].head = vector.head;
            open_page[kind].first = vector.pos;
            open_page[kind].count = 1;
        end
        if (vector.pos[3:0] == 4'd15)
            close_page(kind);
    endtask

    // paging stub
    int lookup_due [$];
    bit [9:0] lookup_frame [$];
    lookup_t lookups [$];
    bit [9:0] next_frame = 10'd5;
    int completions = 0;

    always @(posedge clk) begin
        page_t page;
        lookup_t lookup;
        if (pg_req_valid) begin
            if (expected[pg_req_index[9]].size() == 0) begin
                report($sformatf("lookup of kind %0d with no page closed", pg_req_index[9]));
            end else begin
                page = expected[pg_req_index[9]].pop_front();
                if (pg_req_index[8:6] !== page.head || {pg_req_tag, pg_req_index[5:0]} !== page.first[15:4]
                        || pg_req_first !== page.first[3:0] || pg_req_count !== 5'(page.count))
                    report($sformatf("lookup kind %0d head %0d window %h first %0d count %0d, expected head %0d position %h count %0d",
                        pg_req_index[9], pg_req_index[8:6], {pg_req_tag, pg_req_index[5:0]}, pg_req_first, pg_req_count,
                        page.head, page.first, page.count));
            end
            lookup.frame = next_frame;
            lookup.first = pg_req_first;
            lookup.count = pg_req_count;
            lookups.push_back(lookup);
            lookup_due.push_back(cycle + LOOKUP_LATENCY);
            lookup_frame.push_back(next_frame);
            next_frame = next_frame + 10'd37;
        end

        pg_rsp_valid <= 1'b0;
        if (lookup_due.size() != 0 && lookup_due[0] <= cycle + 1) begin
            pg_rsp_valid <= 1'b1;
            pg_rsp_page <= lookup_frame.pop_front();
            void'(lookup_due.pop_front());
        end

        if (pg_cpl_valid) begin
            completions++;
            if (pg_cpl_error)
                report("completion with error");
        end
    end

    // AXI slave, always ready, each response one cycle after its wlast
    int aw_beats [$];
    int w_beat = 0;
    int b_due [$];
    bit outlier_next = 1'b0;
    int residue_tokens = 0;
    int outlier_tokens = 0;
    int bursts = 0;

    always @(posedge clk) begin
        bit [31:0] frame;
        if (m_axi_awvalid) begin
            if (lookups.size() == 0) begin
                report($sformatf("burst at %h without a lookup", m_axi_awaddr));
            end else begin
                frame = POOL_BASE + 32'(lookups[0].frame) * 32'd2048;
                if (!outlier_next) begin
                    if (m_axi_awaddr !== frame + 32'd64 * lookups[0].first || m_axi_awlen + 1 != 2 * lookups[0].count)
                        report($sformatf("residue burst at %h of %0d beats, expected %h and %0d", m_axi_awaddr, m_axi_awlen + 1,
                            frame + 32'd64 * lookups[0].first, 2 * lookups[0].count));
                    residue_tokens += (m_axi_awlen + 1) / 2;
                end else begin
                    if (m_axi_awaddr !== frame + 32'd1024 + 32'd32 * lookups[0].first || m_axi_awlen + 1 != lookups[0].count)
                        report($sformatf("outlier burst at %h of %0d beats, expected %h and %0d", m_axi_awaddr, m_axi_awlen + 1,
                            frame + 32'd1024 + 32'd32 * lookups[0].first, lookups[0].count));
                    outlier_tokens += m_axi_awlen + 1;
                    void'(lookups.pop_front());
                end
                outlier_next = !outlier_next;
            end
            if (m_axi_awsize !== 3'd5 || m_axi_awburst !== 2'd1)
                report($sformatf("burst size %0d type %0d", m_axi_awsize, m_axi_awburst));
            aw_beats.push_back(m_axi_awlen + 1);
        end

        if (m_axi_wvalid) begin
            if (aw_beats.size() == 0) begin
                report("write data before its address");
            end else begin
                if (m_axi_wstrb !== 32'hffff_ffff || m_axi_wlast !== (w_beat + 1 == aw_beats[0]) || $isunknown(m_axi_wdata))
                    report($sformatf("beat %0d of %0d: strobes %h, last %b", w_beat, aw_beats[0], m_axi_wstrb, m_axi_wlast));
                if (m_axi_wlast) begin
                    void'(aw_beats.pop_front());
                    w_beat = 0;
                    bursts++;
                    b_due.push_back(cycle + 1);
                end else begin
                    w_beat++;
                end
            end
        end

        if (m_axi_bvalid && m_axi_bready)
            void'(b_due.pop_front());
        m_axi_bvalid <= b_due.size() != 0 && b_due[0] <= cycle + 1;
    end

    // port monitor
    int beat_taken = 0;
    int vector_cycle [$];
    int vector_low [$];
    int low_cycles = 0;
    int waiting = 0;

    always @(posedge clk) begin
        if (in_valid && in_ready) begin
            if (beat_taken == 0) begin
                vector_cycle.push_back(cycle);
                vector_low.push_back(low_cycles);
            end
            beat_taken = (beat_taken + 1) % 32;
        end
        if (in_valid && !in_ready)
            low_cycles++;
        waiting = in_valid && !in_ready ? waiting + 1 : 0;
    end

    // peak pages and ring tokens at ingress
    int peak_pages = 0;
    int peak_tokens [2] = '{0, 0};

    always @(posedge clk) begin
        if (rst_n) begin
            if (u_core.u_ingress.pages > peak_pages)
                peak_pages = u_core.u_ingress.pages;
            for (int k = 0; k < 2; k++)
                if (u_core.u_ingress.tokens[k] > peak_tokens[k])
                    peak_tokens[k] = u_core.u_ingress.tokens[k];
        end
    end

    // order generators
    int unsigned random_state;

    function automatic int unsigned random_below(input int unsigned limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state % limit;
    endfunction

    task automatic order_after_prefill(input int rounds);
        for (int round = 0; round < rounds; round++)
            for (int kind = 0; kind < 2; kind++) begin
                for (int p = 0; p < 16; p++)
                    add_vector(kind, round % 8, 1024 + 16 * round + p);
                for (int head = 0; head < 8; head++)
                    if (head != round % 8)
                        add_vector(kind, head, 3072 + 16 * round);
            end
    endtask

    task automatic order_decode(input int steps);
        for (int step = 0; step < steps; step++)
            for (int kind = 0; kind < 2; kind++)
                for (int head = 0; head < 8; head++)
                    add_vector(kind, head, 4096 + 8 + step);
    endtask

    task automatic order_prefill(input int windows);
        for (int window = 0; window < windows; window++)
            for (int p = 0; p < 16; p++)
                for (int kind = 0; kind < 2; kind++)
                    add_vector(kind, window % 8, 8192 + 16 * window + p);
    endtask

    // Keys and values of head 0 alternate over a page of each kind, which starts a window and stays
    // open until the next vector of its kind. One-token pages of the other seven heads follow, kinds
    // alternating. Of the orders we tried this one comes closest to eight pages, and with the paging
    // stub slowed it is the first to lose rate, at page lengths 14 and 15.
    task automatic order_paired_pages(input int length, input int rounds);
        for (int round = 0; round < rounds; round++) begin
            for (int p = 0; p < length; p++)
                for (int kind = 0; kind < 2; kind++)
                    add_vector(kind, 0, 12288 + 16 * round + p);
            for (int head = 1; head < 8; head++)
                for (int kind = 0; kind < 2; kind++)
                    add_vector(kind, head, 12288 + 16 * round + length);
        end
    endtask

    // Mode 0 picks the kind of every vector, mode 1 of every page and mode 2 keeps a kind for a run of
    // pages. A kind's next page always moves to another head or window, so that it opens a page. Page
    // lengths favour whole windows and single tokens, since a long page followed by short ones is the
    // order that holds pages longest.
    task automatic order_random(input int unsigned seed, input int mode, input int vectors);
        int head [2];
        int window [2];
        int next [2];
        int left [2];
        int kind;
        int length;
        random_state = seed;
        for (int k = 0; k < 2; k++) begin
            head[k] = -1;
            window[k] = -1;
            left[k] = 0;
        end
        kind = 0;
        for (int v = 0; v < vectors; v++) begin
            if (mode == 0)
                kind = random_below(2);
            if (left[kind] == 0) begin
                if (mode == 1 || (mode == 2 && random_below(6) == 0))
                    kind = random_below(2);
                if (left[kind] == 0) begin
                    int new_head;
                    int new_window;
                    do begin
                        new_head = random_below(8);
                        new_window = random_below(64);
                    end while (new_head == head[kind] && new_window == window[kind]);
                    head[kind] = new_head;
                    window[kind] = new_window;
                    case (random_below(8))
                        0, 1: length = 16;
                        2, 3, 4: length = 1;
                        default: length = 1 + random_below(16);
                    endcase
                    next[kind] = 16 * new_window + random_below(17 - length);
                    left[kind] = length;
                end
            end
            add_vector(kind, head[kind], next[kind]);
            next[kind]++;
            left[kind]--;
        end
    endtask

    // drive an order at full rate, flush its last pages and wait for them
    bit hung = 1'b0;

    task automatic run_order(input string name);
        int first;
        int last;
        int start;
        int vectors_before;
        real per_vector;
        vectors_before = vector_cycle.size();
        peak_pages = 0;
        peak_tokens = '{0, 0};

        foreach (order[i]) begin
            for (int b = 0; b < 32; b++) begin
                in_valid = 1'b1;
                in_kv = order[i].kind;
                in_head = order[i].head;
                in_pos = order[i].pos;
                in_last = b == 31;
                for (int j = 0; j < 4; j++)
                    in_data[16 * j +: 16] = 16'(16'h3c00 + 16'($urandom_range(0, 1023)));
                while (!in_ready && waiting < 4000)
                    @(negedge clk);
                if (!in_ready) begin
                    report($sformatf("%s: in_ready low for 4000 cycles at vector %0d beat %0d", name, i, b));
                    hung = 1'b1;
                    in_valid = 1'b0;
                    return;
                end
                @(negedge clk);
            end
        end
        in_valid = 1'b0;
        in_last = 1'b0;

        // closing flush, after the measured span
        cfg_flush = 1'b1;
        @(negedge clk);
        cfg_flush = 1'b0;
        close_page(0);
        close_page(1);

        start = cycle;
        while (completions < pages_expected && cycle - start < 20000)
            @(negedge clk);
        repeat (20)
            @(negedge clk);
        if (completions != pages_expected || lookups.size() != 0 || aw_beats.size() != 0 || b_due.size() != 0) begin
            report($sformatf("%s: %0d of %0d pages complete, %0d lookups and %0d bursts open", name, completions, pages_expected,
                lookups.size(), aw_beats.size()));
            hung = 1'b1;
        end
        if (expected[0].size() != 0 || expected[1].size() != 0)
            report($sformatf("%s: %0d pages never looked up", name, expected[0].size() + expected[1].size()));
        if (residue_tokens != vector_cycle.size() || outlier_tokens != vector_cycle.size())
            report($sformatf("%s: %0d residue and %0d outlier tokens written for %0d vectors", name, residue_tokens, outlier_tokens,
                vector_cycle.size()));

        // steady state, leaving out a tenth of the order at either end
        first = vectors_before + order.size() / 10;
        last = vectors_before + order.size() - 1 - order.size() / 10;
        per_vector = real'(vector_cycle[last] - vector_cycle[first]) / real'(last - first);
        $display("%s: %0.3f cycles a vector, in_ready low %0d of %0d cycles, vectors %0d to %0d of %0d in %0d pages",
            name, per_vector, vector_low[last] - vector_low[first], vector_cycle[last] - vector_cycle[first],
            first - vectors_before, last - vectors_before, order.size(), order_pages);
        $display("%s: peak %0d pages, %0d key and %0d value tokens", name, peak_pages, peak_tokens[0], peak_tokens[1]);
        if (per_vector > 32.0)
            report($sformatf("%s: %0.3f cycles a vector, more than 32", name, per_vector));
        if (peak_pages > 8 || peak_tokens[0] > 32 || peak_tokens[1] > 32)
            report($sformatf("%s: %0d pages or %0d and %0d ring tokens counted, more than 8 or 32", name, peak_pages,
                peak_tokens[0], peak_tokens[1]));
        order.delete();
        order_pages = 0;
    endtask

    initial begin
        repeat (8)
            @(negedge clk);
        rst_n = 1'b1;
        repeat (4)
            @(negedge clk);

        order_after_prefill(16);
        run_order("16-token page, one-token pages");
        if (!hung) begin
            order_decode(48);
            run_order("decode, keys then values");
        end
        if (!hung) begin
            order_prefill(24);
            run_order("prefill, keys and values alternating");
        end
        if (!hung) begin
            order_paired_pages(15, 8);
            run_order("15-token pages of both kinds, one-token pages");
        end
        if (!hung) begin
            order_paired_pages(14, 8);
            run_order("14-token pages of both kinds, one-token pages");
        end
        for (int r = 0; r < RANDOM_ORDERS && !hung; r++) begin
            order_random(32'h1234_5679 + 32'd7919 * r, r % 3, RANDOM_VECTORS);
            run_order($sformatf("random order %0d, mode %0d", r, r % 3));
        end

        // nothing left once stopped
        seq_stop = 1'b1;
        repeat (20)
            @(negedge clk);
        if (!hung && !kv_idle)
            report("kv_idle low after the stop");
        if (st_framing || st_axi_error)
            report($sformatf("framing %b, AXI error %b", st_framing, st_axi_error));

        $display("%0d vectors, %0d pages, %0d bursts, lookup latency %0d", vector_cycle.size(), pages_expected, bursts, LOOKUP_LATENCY);
        if (errors == 0)
            $display("kv_core rate unit: PASS");
        else
            $error("kv_core rate unit: FAIL with %0d errors", errors);
        $finish;
    end

endmodule
