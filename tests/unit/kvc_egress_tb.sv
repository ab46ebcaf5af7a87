// Unit testbench of kvc_egress with behavioural memories, a paging stub and an AXI slave
`timescale 1ns / 1ps

module kvc_egress_tb;

    localparam int MAX_PAGES = 1024;

    int pages_total;
    int fast_from;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #0.5 clk = ~clk;

    logic [31:11] cfg_pool_base = 21'h0A5A5;

    logic         close_valid = 1'b0;
    logic         close_kind = 1'b0;
    logic [4:0]   close_ring = 5'd0;
    logic [2:0]   close_head = 3'd0;
    logic [15:0]  close_pos = 16'd0;
    logic [4:0]   close_count = 5'd0;
    logic         free_valid;
    logic         token_free_valid;
    logic         token_free_kind;
    logic [3:0]   sp_write = 4'd0;
    logic [3:0]   sp_ce;
    logic [5:0]   sp_addr;
    logic [255:0] sp_rdata [0:3];
    logic [1:0]   ol_rd_req;
    logic [6:0]   ol_rd_addr0;
    logic [6:0]   ol_rd_addr1;
    logic [1:0]   ol_rd_ready = 2'b00;
    logic [1:0]   ol_rd_valid = 2'b00;
    logic [63:0]  ol_rd_data [0:1];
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
    logic [1:0]   bresp = 2'd0;
    logic         idle;
    logic         st_axi_error;

    kvc_egress dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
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
        .sp_write      (sp_write),
        .sp_ce         (sp_ce),
        .sp_addr       (sp_addr),
        .sp_rdata0     (sp_rdata[0]),
        .sp_rdata1     (sp_rdata[1]),
        .sp_rdata2     (sp_rdata[2]),
        .sp_rdata3     (sp_rdata[3]),
        .ol_rd_req     (ol_rd_req),
        .ol_rd_addr0   (ol_rd_addr0),
        .ol_rd_addr1   (ol_rd_addr1),
        .ol_rd_ready   (ol_rd_ready),
        .ol_rd_valid   (ol_rd_valid),
        .ol_rd_data0   (ol_rd_data[0]),
        .ol_rd_data1   (ol_rd_data[1]),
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
        .m_axi_bresp   (bresp),
        .idle          (idle),
        .st_axi_error  (st_axi_error)
    );

    // behavioural stage pages (K0, K1, V0, V1) and outlier rings
    logic [255:0] stage [0:3][0:63];
    logic [63:0]  outlier [0:1][0:127];

    // pages in close order
    logic         page_kind [0:MAX_PAGES-1];
    logic [4:0]   page_ring [0:MAX_PAGES-1];
    logic [2:0]   page_head [0:MAX_PAGES-1];
    logic [15:0]  page_pos [0:MAX_PAGES-1];
    logic [4:0]   page_count [0:MAX_PAGES-1];
    logic [9:0]   page_frame [0:MAX_PAGES-1];
    logic [255:0] page_rows [0:MAX_PAGES-1][0:31];
    logic [255:0] page_entries [0:MAX_PAGES-1][0:15];
    int           page_responses [0:MAX_PAGES-1];
    logic         page_error [0:MAX_PAGES-1];
    int           page_first_entry [0:MAX_PAGES-1];
    logic         page_framed [0:MAX_PAGES-1];

    int cycle = 0;
    int errors = 0;
    int closed = 0;
    int looked_up = 0;
    int framed = 0;
    int addressed = 0;
    int written_bursts = 0;
    int written_beats = 0;
    int responses_sent = 0;
    int completed = 0;
    int error_responses = 0;
    int error_pulses = 0;
    int refused_reads = 0;
    int late_reads = 0;
    int residue_gaps = 0;
    int most_waiting = 0;
    logic fast = 1'b0;

    int in_use = 0;
    int freed = 0;
    int tokens_used [0:1];
    logic [4:0] next_ring [0:1];
    logic [4:0] token_queue [0:1][$];
    int response_due [$];
    int response_burst [$];
    logic [1:0] response_code [$];
    int frame_due [$];
    int frame_page [$];
    int entry_due [0:1][$];
    logic [63:0] entry_data [0:1][$];
    logic [1:0] late_block;
    int last_entry_due [0:1];
    int last_frame_due;
    int last_response_due;

    logic         held_req;
    logic [24:0]  held_req_fields;
    logic         held_aw;
    logic [39:0]  held_aw_fields;
    logic         held_w;
    logic [256:0] held_w_fields;
    logic         held_cpl;
    logic         held_cpl_error;
    logic         residue_beat_open;
    int           idle_expected_low;

    // residue and outlier reads in page order
    int           read_page;
    int           rows_read;
    int           entry_page;
    int           entries_read;

    // ring tokens, row write conflicts and the queue of eight
    int           token_frees [0:1];
    int           tokens_closed [0:1];
    logic         token_free_due;
    logic         token_free_due_kind;
    int           write_blocks = 0;
    int           last_write_cycle = -100;
    int           wrapped_pages = 0;
    int           most_queued = 0;
    logic         hold_bus = 1'b0;
    logic         random_closes = 1'b0;
    logic         write_phase = 1'b0;
    int           queue_left = 0;
    logic         queue_kinds [0:7] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
    int           queue_counts [0:7] = '{16, 16, 1, 7, 16, 4, 1, 3};

    task automatic fail(input string what);
        errors++;
        if (errors < 20)
            $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    function automatic int chance(input int percent);
        return ($urandom_range(99, 0) < percent) ? 1 : 0;
    endfunction

    // close a page of a kind at its next ring place; count 0 picks one at random
    task automatic close_page(input logic kind, input int count);
        int p;
        int first;
        logic [4:0] ring;
        p = closed;
        ring = next_ring[kind];
        if (count == 0) begin
            case ($urandom_range(3, 0))
                0, 1: count = 1;
                2: count = 16;
                default: count = $urandom_range(16, 1);
            endcase
        end
        if (count > 32 - tokens_used[kind])
            count = 32 - tokens_used[kind];
        next_ring[kind] = ring + 5'(count);
        if (int'(ring) + count > 32)
            wrapped_pages++;
        first = $urandom_range(16 - count, 0);
        page_kind[p] = kind;
        page_ring[p] = ring;
        page_head[p] = 3'($urandom_range(7, 0));
        page_pos[p] = {6'($urandom_range(63, 0)), 6'($urandom_range(63, 0)), 4'(first)};
        page_count[p] = 5'(count);
        page_responses[p] = 0;
        page_error[p] = 1'b0;
        page_first_entry[p] = -1;
        page_framed[p] = 1'b0;
        for (int r = 0; r < 2 * count; r++) begin
            logic [255:0] row;
            logic [4:0] token;
            token = ring + 5'(r / 2);
            for (int w = 0; w < 8; w++)
                row[32*w +: 32] = $urandom;
            stage[{kind, token[0]}][{1'b0, token[4:1], 1'(r)}] = row;
            page_rows[p][r] = row;
        end
        for (int t = 0; t < count; t++) begin
            logic [255:0] beat;
            for (int g = 0; g < 4; g++) begin
                logic [63:0] entry;
                entry = {$urandom, $urandom};
                outlier[kind][{5'(ring + 5'(t)), 2'(g)}] = entry;
                beat[64*g +: 64] = entry;
            end
            page_entries[p][t] = beat;
            token_queue[kind].push_back(5'(ring + 5'(t)));
        end
        in_use++;
        tokens_used[kind] += count;
        tokens_closed[kind] += count;
        close_valid <= 1'b1;
        close_kind <= kind;
        close_ring <= ring;
        close_head <= page_head[p];
        close_pos <= page_pos[p];
        close_count <= 5'(count);
        closed++;
    endtask

    // overwrite the rows of a freed page or the entries of a freed ring token, so a read after the free
    // shows up as a data error
    task automatic scramble(input int p);
        for (int r = 0; r < 2 * page_count[p]; r++) begin
            logic [4:0] token;
            token = page_ring[p] + 5'(r / 2);
            stage[{page_kind[p], token[0]}][{1'b0, token[4:1], 1'(r)}] = {8{32'hDEAD0000 | 32'(r)}};
        end
    endtask

    task automatic scramble_token(input logic kind, input logic [4:0] token);
        for (int g = 0; g < 4; g++)
            outlier[kind][{token, 2'(g)}] = 64'hBAD0_0000_0000_0000 | 64'({token, 2'(g)});
    endtask

    // stage page read: data in the cycle after ce, unknown otherwise or when the packer writes the macro
    always @(posedge clk) begin
        for (int m = 0; m < 4; m++) begin
            if (sp_ce[m] && !sp_write[m])
                sp_rdata[m] <= stage[m][sp_addr];
            else
                sp_rdata[m] <= 'x;
        end
    end

    initial begin
        if (!$value$plusargs("pages=%d", pages_total))
            pages_total = 300;
        if (pages_total > MAX_PAGES)
            pages_total = MAX_PAGES;
        fast_from = pages_total * 2 / 3;
        for (int k = 0; k < 2; k++) begin
            tokens_used[k] = 0;
            next_ring[k] = 5'd0;
            token_frees[k] = 0;
            tokens_closed[k] = 0;
        end
        read_page = 0;
        rows_read = 0;
        entry_page = 0;
        entries_read = 0;
        token_free_due = 1'b0;
        token_free_due_kind = 1'b0;
        last_entry_due[0] = 0;
        last_entry_due[1] = 0;
        last_frame_due = 0;
        last_response_due = 0;
        late_block = 2'b00;
        held_req = 1'b0;
        held_aw = 1'b0;
        held_w = 1'b0;
        held_cpl = 1'b0;
        residue_beat_open = 1'b0;
        ol_rd_data[0] = 'x;
        ol_rd_data[1] = 'x;
        @(posedge clk);
        repeat (5) begin
            @(posedge clk);
            if (bready !== 1'b0)
                fail("bready not low in reset");
            if (awvalid !== 1'b0 || wvalid !== 1'b0 || pg_req_valid !== 1'b0)
                fail("valid high in reset");
        end
        rst_n <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            cycle++;

            // idle must be low from the cycle after a close until the cycle after its completion
            if (idle_expected_low != 0 && idle !== 1'b0)
                fail("idle high with a page in flight");

            // constant fields
            if (awsize !== 3'd5 || awburst !== 2'd1 || wstrb !== {32{1'b1}})
                fail("awsize, awburst or wstrb wrong");
            if ($countones(sp_ce) > 1)
                fail("two stage pages read at once");

            // residue reads: token r of the page's ring run in stage page {kind, r[0]}, rows {0, r[4:1], half},
            // never a macro being written
            if ((sp_ce & sp_write) != 4'd0)
                fail($sformatf("stage page read while the packer writes it (ce %b, write %b)", sp_ce, sp_write));
            if (read_page < closed && rows_read > 0) begin
                logic [4:0] token;
                token = page_ring[read_page] + 5'(rows_read / 2);
                if (sp_write[{page_kind[read_page], token[0]}])
                    write_blocks++;
            end
            if (sp_write != 4'd0)
                last_write_cycle = cycle;
            if (sp_ce != 4'd0) begin
                if (read_page >= closed) begin
                    fail("stage page read without a closed page");
                end else begin
                    logic [1:0] macro;
                    logic [5:0] row;
                    logic [4:0] token;
                    token = page_ring[read_page] + 5'(rows_read / 2);
                    macro = {page_kind[read_page], token[0]};
                    row = {1'b0, token[4:1], 1'(rows_read)};
                    if (sp_ce !== 4'd1 << macro || sp_addr !== row)
                        fail($sformatf("page %0d read %0d: ce %b row %0d, expected ce %b row %0d", read_page, rows_read,
                                       sp_ce, sp_addr, 4'd1 << macro, row));
                    rows_read++;
                    if (rows_read == 2 * page_count[read_page]) begin
                        read_page++;
                        rows_read = 0;
                    end
                end
            end

            // handshakes hold
            if (held_req && (pg_req_valid !== 1'b1 || {pg_req_index, pg_req_tag, pg_req_first, pg_req_count} !== held_req_fields))
                fail("lookup request changed before ready");
            if (held_aw && (awvalid !== 1'b1 || {awaddr, awlen} !== held_aw_fields))
                fail("write address changed before ready");
            if (held_w && (wvalid !== 1'b1 || {wdata, wlast} !== held_w_fields))
                fail("write data changed before ready");
            if (held_cpl && (pg_cpl_valid !== 1'b1 || pg_cpl_error !== held_cpl_error))
                fail("completion changed before ready");
            held_req = pg_req_valid && !pg_req_ready;
            held_req_fields = {pg_req_index, pg_req_tag, pg_req_first, pg_req_count};
            held_aw = awvalid && !awready;
            held_aw_fields = {awaddr, awlen};
            held_w = wvalid && !wready;
            held_w_fields = {wdata, wlast};
            held_cpl = pg_cpl_valid && !pg_cpl_ready;
            held_cpl_error = pg_cpl_error;

            // full rate: once a residue burst has begun, every cycle offers a beat, unless a row write
            // took the stage page's port in the last few cycles
            if (residue_beat_open && wvalid !== 1'b1 && cycle - last_write_cycle > 6)
                residue_gaps++;

            // lookup
            if (pg_req_valid && pg_req_ready) begin
                int p;
                int delay;
                p = looked_up;
                if (p >= closed)
                    fail("lookup without a closed page");
                else if (pg_req_index !== {page_kind[p], page_head[p], page_pos[p][9:4]} || pg_req_tag !== page_pos[p][15:10] || pg_req_first !== page_pos[p][3:0] || pg_req_count !== page_count[p])
                    fail($sformatf("lookup fields of page %0d", p));
                delay = fast ? 1 : $urandom_range(6, 1);
                if (cycle + delay <= last_frame_due)
                    delay = last_frame_due - cycle + 1;
                last_frame_due = cycle + delay;
                frame_due.push_back(cycle + delay);
                frame_page.push_back(p);
                looked_up++;
            end
            pg_rsp_valid <= 1'b0;
            if (frame_due.size() > 0 && frame_due[0] == cycle + 1) begin
                int p;
                void'(frame_due.pop_front());
                p = frame_page.pop_front();
                page_frame[p] = 10'($urandom_range(1023, 0));
                page_framed[p] = 1'b1;
                pg_rsp_valid <= 1'b1;
                pg_rsp_page <= page_frame[p];
                framed++;
            end else begin
                pg_rsp_page <= 10'($urandom);
            end
            pg_req_ready <= hold_bus ? 1'b0 : fast ? 1'b1 : 1'(chance(40));

            // write address
            if (awvalid && awready) begin
                int p;
                logic [31:0] address;
                logic [7:0] length;
                p = addressed / 2;
                if (p >= closed || !page_framed[p]) begin
                    fail("write address before the frame is known");
                end else begin
                    if (addressed % 2 == 0) begin
                        address = {cfg_pool_base + 21'(page_frame[p]), 1'b0, page_pos[p][3:0], 6'd0};
                        length = 8'(2 * page_count[p] - 1);
                    end else begin
                        address = {cfg_pool_base + 21'(page_frame[p]), 2'b10, page_pos[p][3:0], 5'd0};
                        length = 8'(page_count[p] - 1);
                    end
                    if (awaddr !== address || awlen !== length)
                        fail($sformatf("burst %0d address %h len %0d, expected %h len %0d", addressed, awaddr, awlen, address, length));
                end
            end

            // write data, checked against the page snapshot
            if (wvalid && wready) begin
                int p;
                int length;
                logic [255:0] expected;
                p = written_bursts / 2;
                if (written_bursts >= addressed) begin
                    fail("write data before its address");
                end else begin
                    if (written_bursts % 2 == 0) begin
                        length = 2 * page_count[p];
                        expected = page_rows[p][written_beats];
                    end else begin
                        length = page_count[p];
                        expected = page_entries[p][written_beats];
                    end
                    if (wdata !== expected)
                        fail($sformatf("page %0d burst %0d beat %0d data", p, written_bursts % 2, written_beats));
                    if (wlast !== (written_beats == length - 1))
                        fail($sformatf("page %0d burst %0d beat %0d wlast", p, written_bursts % 2, written_beats));
                    written_beats++;
                    residue_beat_open = written_bursts % 2 == 0 && written_beats < length;
                    if (written_beats == length) begin
                        int delay;
                        logic [1:0] code;
                        delay = fast ? 0 : $urandom_range(8, 0);
                        if (cycle + 1 + delay <= last_response_due)
                            delay = last_response_due - cycle;
                        last_response_due = cycle + 1 + delay;
                        code = chance(6) ? (chance(50) ? 2'd2 : 2'd3) : (chance(20) ? 2'd1 : 2'd0);
                        response_due.push_back(cycle + 1 + delay);
                        response_burst.push_back(written_bursts);
                        response_code.push_back(code);
                        written_bursts++;
                        written_beats = 0;
                    end
                end
            end
            if (awvalid && awready)
                addressed++;
            if ((addressed + 1) / 2 - completed > 4)
                fail("more than four pages waiting for responses");
            if ((addressed + 1) / 2 - completed > most_waiting)
                most_waiting = (addressed + 1) / 2 - completed;
            awready <= hold_bus ? 1'b0 : fast ? 1'b1 : 1'(chance(50));
            wready <= hold_bus ? 1'b0 : fast ? 1'b1 : 1'(chance(70));

            // write responses, in order, held until bready
            if (bvalid && bready) begin
                int b;
                b = response_burst.pop_front();
                void'(response_due.pop_front());
                void'(response_code.pop_front());
                page_responses[b / 2]++;
                if (bresp[1]) begin
                    page_error[b / 2] = 1'b1;
                    error_responses++;
                end
                responses_sent++;
            end
            if (response_due.size() > 0 && response_due[0] <= cycle + 1) begin
                bvalid <= 1'b1;
                bresp <= response_code[0];
            end else begin
                bvalid <= 1'b0;
                bresp <= 2'($urandom);
            end

            // completion in page order after both responses
            if (pg_cpl_valid && pg_cpl_ready) begin
                if (completed >= closed || page_responses[completed] != 2)
                    fail($sformatf("completion of page %0d before its responses", completed));
                else if (pg_cpl_error !== page_error[completed])
                    fail($sformatf("completion error of page %0d", completed));
                completed++;
            end
            pg_cpl_ready <= hold_bus ? 1'b0 : fast ? 1'b1 : 1'(chance(50));
            if (st_axi_error)
                error_pulses++;

            // one free a page, in close order, as its outlier burst starts: after its last residue read and
            // at the latest in the cycle after its first outlier read
            if (free_valid) begin
                if (freed >= closed) begin
                    fail("free without a page");
                end else begin
                    if (read_page <= freed)
                        fail($sformatf("page %0d freed before its residue reads ended", freed));
                    if (page_first_entry[freed] >= 0 && cycle - page_first_entry[freed] > 1)
                        fail($sformatf("page %0d freed %0d cycles after its first outlier read", freed,
                                       cycle - page_first_entry[freed]));
                    scramble(freed);
                    freed++;
                    in_use--;
                end
            end
            if (freed < closed && page_first_entry[freed] >= 0 && cycle - page_first_entry[freed] == 2)
                fail($sformatf("page %0d not freed in the cycle after its first outlier read", freed));

            // a token is freed in the cycle after the read of its fourth entry was taken
            if (token_free_due && !(token_free_valid === 1'b1 && token_free_kind === token_free_due_kind))
                fail($sformatf("no token free of kind %0d after its fourth outlier entry was read", token_free_due_kind));
            if (token_free_valid === 1'b1 && !(token_free_due && token_free_kind === token_free_due_kind))
                fail($sformatf("token free of kind %0d without a fourth outlier entry read", token_free_kind));
            if (token_free_valid === 1'b1) begin
                if (token_queue[token_free_kind].size() == 0) begin
                    fail("token free without a token in use");
                end else begin
                    scramble_token(token_free_kind, token_queue[token_free_kind].pop_front());
                    tokens_used[token_free_kind]--;
                    token_frees[token_free_kind]++;
                end
            end
            token_free_due = 1'b0;

            // outlier reads: the page's ring place upwards, four entries a token, modulo 128
            for (int k = 0; k < 2; k++) begin
                if (ol_rd_req[k] && ol_rd_ready[k]) begin
                    logic [6:0] address;
                    logic [6:0] expected;
                    address = k == 0 ? ol_rd_addr0 : ol_rd_addr1;
                    if (entry_page >= closed) begin
                        fail("outlier read without a closed page");
                    end else begin
                        expected = {page_ring[entry_page], 2'b00} + 7'(entries_read);
                        if (entries_read == 0)
                            page_first_entry[entry_page] = cycle;
                        if (page_kind[entry_page] !== 1'(k) || address !== expected)
                            fail($sformatf("page %0d entry %0d read from list %0d at %0d, expected list %0d at %0d", entry_page,
                                           entries_read, k, address, page_kind[entry_page], expected));
                        entries_read++;
                        if (entries_read == 4 * page_count[entry_page]) begin
                            entry_page++;
                            entries_read = 0;
                        end
                    end
                    if (address[1:0] == 2'd3) begin
                        token_free_due = 1'b1;
                        token_free_due_kind = 1'(k);
                    end
                end
            end

            // outlier lists: refused or late reads, answers in request order. The entry is read when the
            // request is taken, as in the list, because a token is scrambled as soon as it is freed.
            for (int k = 0; k < 2; k++) begin
                logic req;
                logic [6:0] address;
                req = ol_rd_req[k];
                address = k == 0 ? ol_rd_addr0 : ol_rd_addr1;
                if (req && !ol_rd_ready[k])
                    refused_reads++;
                late_block[k] = 1'b0;
                if (req && ol_rd_ready[k]) begin
                    int due;
                    due = cycle + 1;
                    if (chance(20)) begin
                        due++;
                        late_block[k] = 1'b1;
                        late_reads++;
                    end
                    // The list answers at most a cycle late, but egress must not rely on it,
                    // so a few answers come up to four cycles late.
                    if (chance(2))
                        due += $urandom_range(3, 1);
                    if (due <= last_entry_due[k])
                        due = last_entry_due[k] + 1;
                    last_entry_due[k] = due;
                    entry_due[k].push_back(due);
                    entry_data[k].push_back(outlier[k][address]);
                end
                if (entry_due[k].size() > 0 && entry_due[k][0] == cycle + 1) begin
                    void'(entry_due[k].pop_front());
                    ol_rd_valid[k] <= 1'b1;
                    ol_rd_data[k] <= entry_data[k].pop_front();
                end else begin
                    ol_rd_valid[k] <= 1'b0;
                    ol_rd_data[k] <= 'x;
                end
                ol_rd_ready[k] <= !late_block[k] && chance(70);
            end

            // idle expectation for the next cycle
            idle_expected_low = (closed > completed) ? 1 : 0;

            // row writes of the packer, at random in the middle of the run
            for (int m = 0; m < 4; m++)
                sp_write[m] <= write_phase && chance(20);

            // closes, at most eight pages in the queue and 32 ring tokens of a kind in use
            close_valid <= 1'b0;
            fast = closed >= fast_from;
            write_phase = random_closes && closed >= pages_total / 3 && !fast;
            if (hold_bus && closed - completed > most_queued)
                most_queued = closed - completed;
            if (queue_left > 0) begin
                close_page(queue_kinds[8 - queue_left], queue_counts[8 - queue_left]);
                queue_left--;
            end else if (random_closes && closed < pages_total && in_use < 8 && chance(fast ? 30 : 15)) begin
                logic kind;
                kind = 1'($urandom_range(1, 0));
                if (tokens_used[kind] >= 32)
                    kind = ~kind;
                if (tokens_used[kind] < 32)
                    close_page(kind, 0);
            end
        end
    end

    initial begin
        wait (rst_n);

        // eight pages back to back, six keys and two values with 32 tokens a kind, while paging and the bus stall
        repeat (3) @(posedge clk);
        hold_bus = 1'b1;
        queue_left = 8;
        wait (queue_left == 0);
        repeat (30) @(posedge clk);
        if (closed - completed != 8 || tokens_used[0] != 32 || tokens_used[1] != 32)
            fail($sformatf("%0d pages queued and %0d and %0d tokens in use behind a stalled bus, expected 8, 32 and 32",
                           closed - completed, tokens_used[0], tokens_used[1]));
        hold_bus = 1'b0;
        while (completed < 8 && cycle < 20000)
            @(posedge clk);
        if (completed != 8)
            fail($sformatf("%0d of the eight queued pages completed", completed));
        random_closes = 1'b1;

        while (completed < pages_total && cycle < 200000)
            @(posedge clk);
        repeat (4) @(posedge clk);
        if (completed != pages_total)
            fail($sformatf("only %0d of %0d pages completed", completed, pages_total));
        if (idle !== 1'b1)
            fail("not idle at the end");
        if (error_pulses != error_responses)
            fail($sformatf("%0d error pulses for %0d error responses", error_pulses, error_responses));
        if (in_use != 0 || freed != pages_total)
            fail($sformatf("%0d of %0d pages freed", freed, pages_total));
        for (int k = 0; k < 2; k++)
            if (tokens_used[k] != 0 || token_frees[k] != tokens_closed[k])
                fail($sformatf("kind %0d: %0d token frees for %0d tokens", k, token_frees[k], tokens_closed[k]));
        if (read_page != pages_total || entry_page != pages_total)
            fail($sformatf("residue reads of %0d pages and outlier reads of %0d, expected %0d", read_page, entry_page,
                           pages_total));
        if (residue_gaps != 0)
            fail($sformatf("%0d gaps inside residue bursts", residue_gaps));
        if (refused_reads == 0 || late_reads == 0 || error_responses == 0 || most_waiting != 4)
            fail("refused reads, late reads, error responses or four pages waiting not exercised");
        if (most_queued != 8 || write_blocks == 0 || wrapped_pages == 0)
            fail("eight pages queued, reads blocked by row writes or ring wraps not exercised");
        $display("%0d pages in %0d cycles, refused reads %0d, late reads %0d, error responses %0d, most pages waiting %0d",
                 completed, cycle, refused_reads, late_reads, error_responses, most_waiting);
        $display("most pages queued %0d, reads blocked by row writes %0d, pages across the ring's end %0d",
                 most_queued, write_blocks, wrapped_pages);
        if (errors == 0)
            $display("PASS kvc_egress_tb");
        else
            $error("FAIL kvc_egress_tb: %0d errors", errors);
        $finish;
    end

    // Invariants of the RTL, checked here after reset. In the RTL they fired in gate-level simulation at the
    // top, where the partition starts from random state before its registered reset arrives.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(dut.close_valid && dut.close_ptr == {~dut.data_ptr[3], dut.data_ptr[2:0]}));
            assert (!(dut.pg_rsp_valid && dut.lookups_out == 4'd0 && !dut.lookup_sent));
            assert (!(dut.beat_full[0] && dut.beat_full[1]));
            assert (!(dut.response_taken && dut.pages_out == 3'd0));
        end
    end

endmodule
