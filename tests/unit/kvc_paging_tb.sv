// Unit testbench of kvc_paging: egress and the register side against a reference model
`timescale 1ns / 1ps

module kvc_paging_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #0.5 clk = ~clk;

    logic        pg_req_valid = 1'b0;
    logic        pg_req_ready;
    logic [9:0]  pg_req_index = 10'd0;
    logic [5:0]  pg_req_tag = 6'd0;
    logic [3:0]  pg_req_first = 4'd0;
    logic [4:0]  pg_req_count = 5'd1;
    logic        pg_rsp_valid;
    logic [9:0]  pg_rsp_page;
    logic        pg_cpl_valid = 1'b0;
    logic        pg_cpl_ready;
    logic        pg_cpl_error = 1'b0;
    logic        desc_valid;
    logic        desc_ready = 1'b0;
    logic [63:0] desc_data;
    logic        init_done;
    logic [10:0] free_count;
    logic [15:0] release_count;
    logic        pg_busy;
    logic        tbl_req = 1'b0;
    logic        tbl_write = 1'b0;
    logic [1:0]  tbl_sel = 2'd0;
    logic [9:0]  tbl_index = 10'd0;
    logic [31:0] tbl_wdata = 32'd0;
    logic        tbl_ack;
    logic [31:0] tbl_rdata;
    logic        tbl_err;
    logic        tbl_abort = 1'b0;

    kvc_paging dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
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
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_data     (desc_data),
        .init_done     (init_done),
        .free_count    (free_count),
        .release_count (release_count),
        .pg_busy       (pg_busy),
        .tbl_req       (tbl_req),
        .tbl_write     (tbl_write),
        .tbl_sel       (tbl_sel),
        .tbl_index     (tbl_index),
        .tbl_wdata     (tbl_wdata),
        .tbl_ack       (tbl_ack),
        .tbl_rdata     (tbl_rdata),
        .tbl_err       (tbl_err),
        .tbl_abort     (tbl_abort)
    );

    localparam int SEL_ENTRY = 0;
    localparam int SEL_FILLED = 1;
    localparam int SEL_RELEASE = 2;

    int errors = 0;
    int cycle = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    // random numbers, seeded by +seed=N or by the simulator's seed
    int unsigned rng_state = 32'h1234_5679;

    function automatic int unsigned rnd();
        rng_state ^= rng_state << 13;
        rng_state ^= rng_state >> 17;
        rng_state ^= rng_state << 5;
        return rng_state;
    endfunction

    function automatic int pick(input int low, input int high);
        return low + int'(rnd() % (high - low + 1));
    endfunction

    function automatic bit chance(input int percent);
        return int'(rnd() % 100) < percent;
    endfunction

    //------------------------------------------------------------------
    // reference model
    //------------------------------------------------------------------

    bit          m_valid [0:1023];
    logic [5:0]  m_tag [0:1023];
    logic [9:0]  m_page [0:1023];
    logic [15:0] m_filled [0:1023];
    int          m_free [$];
    int          m_release_count;

    // pages from lookup to completion, in lookup order
    int f_index [$];
    int f_tag [$];
    int f_first [$];
    int f_count [$];
    int f_page [$];
    bit f_evict [$];

    logic [36:0] m_desc [$];
    int          rsp_expect [$];

    function automatic bit in_flight(input int index);
        foreach (f_index[k])
            if (f_index[k] == index)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic logic [15:0] token_mask(input int first, input int count);
        logic [15:0] mask;
        for (int k = 0; k < 16; k++)
            mask[k] = (k >= first) && (k < first + count);
        return mask;
    endfunction

    function automatic int pages_out();
        return f_index.size() + m_desc.size();
    endfunction

    function automatic bit lookup_possible(input int index);
        return !in_flight(index) && pages_out() < 4 && (m_valid[index] || m_free.size() > 0);
    endfunction

    // The memories are cleared while the free list loads, so every row reads as zero after reset.
    function automatic void model_reset();
        for (int i = 0; i < 1024; i++) begin
            m_valid[i] = 1'b0;
            m_tag[i] = 6'd0;
            m_page[i] = 10'd0;
            m_filled[i] = 16'd0;
        end
        m_free.delete();
        for (int i = 0; i < 1024; i++)
            m_free.push_back(i);
        m_release_count = 0;
        f_index.delete();
        f_tag.delete();
        f_first.delete();
        f_count.delete();
        f_page.delete();
        f_evict.delete();
        m_desc.delete();
        rsp_expect.delete();
    endfunction

    //------------------------------------------------------------------
    // stimulus state, written at the falling edge
    //------------------------------------------------------------------

    // egress lookups
    int lk_index [$];
    int lk_tag [$];
    int lk_first [$];
    int lk_count [$];
    bit lk_random = 1'b0;
    int lk_rate = 20;
    bit lk_accepted = 1'b0;
    int lk_pool [0:9] = '{0, 1, 2, 255, 256, 511, 512, 767, 768, 1023};

    // egress completions, one per frame response
    int cpl_due [$];
    bit cpl_error [$];
    bit cpl_hold = 1'b0;
    int cpl_error_mode = 0;
    bit cpl_accepted = 1'b0;

    int desc_ready_percent = 100;

    // register side
    bit reg_random = 1'b0;
    bit reg_busy = 1'b0;

    // coverage
    int n_lookups = 0;
    int n_pops = 0;
    int n_evicts = 0;
    int n_completions = 0;
    int n_cpl_errors = 0;
    int n_descriptors = 0;
    int n_reads = 0;
    int n_writes = 0;
    int n_entry_refused = 0;
    int n_release_refused = 0;
    int n_releases = 0;
    int n_aborts = 0;
    int n_aborts_in_op = 0;
    int n_aborts_acked = 0;
    int n_starved = 0;
    int n_full_blocked = 0;
    int n_flight_blocked = 0;
    int n_table_waits = 0;
    int n_resets_in_op = 0;
    int n_same_word = 0;

    int lookup_wait = 0;
    int last_release_slot = -1;
    int free_head_slot = 0;
    int free_tail_slot = 0;
    int init_cycles = 0;
    int reset_cycle = 0;

    //------------------------------------------------------------------
    // monitor: model and checks at the rising edge
    //------------------------------------------------------------------

    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            model_reset();
            cpl_due.delete();
            cpl_error.delete();
            lk_accepted = 1'b0;
            cpl_accepted = 1'b0;
            lookup_wait = 0;
            free_head_slot = 0;
            free_tail_slot = 0;
            last_release_slot = -1;
            reset_cycle = cycle;
        end else begin
            int commits;

            if (init_done && init_cycles == 0)
                init_cycles = cycle - reset_cycle;

            // state seen by software
            if (init_done) begin
                if (free_count != 11'(m_free.size()))
                    fail($sformatf("free_count %0d, expected %0d", free_count, m_free.size()));
                if (release_count != 16'(m_release_count))
                    fail($sformatf("release_count %0d, expected %0d", release_count, m_release_count));
                if (desc_valid !== (m_desc.size() > 0))
                    fail("desc_valid disagrees with the model");
            end

            commits = 0;
            if (pg_req_ready)
                commits++;
            if (pg_cpl_ready)
                commits++;
            if (tbl_ack)
                commits++;
            if (commits > 1)
                fail("two operations answered in one cycle");
            if (commits > 0 && !init_done)
                fail("an operation answered before init_done");
            if (pg_req_ready && !pg_req_valid)
                fail("pg_req_ready without a request");
            if (pg_cpl_ready && !pg_cpl_valid)
                fail("pg_cpl_ready without a completion");
            if (tbl_ack && !tbl_req)
                fail("tbl_ack without a request");
            if ((pg_req_ready || pg_cpl_ready) && !pg_busy)
                fail("pg_busy low while a lookup or completion is answered");

            // frame responses
            if (pg_rsp_valid) begin
                if (rsp_expect.size() == 0) begin
                    fail("frame response without a lookup");
                end else begin
                    int frame;
                    frame = rsp_expect.pop_front();
                    if (pg_rsp_page != 10'(frame))
                        fail($sformatf("frame %0d, expected %0d", pg_rsp_page, frame));
                    cpl_due.push_back(cycle + pick(1, 30));
                    if (cpl_error_mode == 1)
                        cpl_error.push_back(1'b0);
                    else if (cpl_error_mode == 2)
                        cpl_error.push_back(1'b1);
                    else
                        cpl_error.push_back(chance(10));
                end
            end

            // lookup
            if (pg_req_valid && pg_req_ready) begin
                int index;
                int tag;
                int frame;
                bit evict;
                index = pg_req_index;
                tag = pg_req_tag;
                if (in_flight(index))
                    fail($sformatf("lookup of entry %0d accepted while it is in flight", index));
                if (pages_out() >= 4)
                    fail("a fifth page accepted between lookup and descriptor");
                evict = 1'b0;
                if (!m_valid[index]) begin
                    if (m_free.size() == 0) begin
                        fail("lookup of an invalid entry accepted with an empty free list");
                        frame = 0;
                    end else begin
                        frame = m_free.pop_front();
                        if (last_release_slot >= 0 && free_head_slot / 2 == last_release_slot / 2)
                            n_same_word++;
                        free_head_slot = (free_head_slot + 1) % 1024;
                        n_pops++;
                    end
                    m_valid[index] = 1'b1;
                    m_tag[index] = 6'(tag);
                    m_page[index] = 10'(frame);
                    m_filled[index] = 16'd0;
                end else if (m_tag[index] == 6'(tag)) begin
                    frame = m_page[index];
                    m_filled[index] &= ~token_mask(pg_req_first, pg_req_count);
                end else begin
                    frame = m_page[index];
                    m_tag[index] = 6'(tag);
                    m_filled[index] = 16'd0;
                    evict = 1'b1;
                    n_evicts++;
                end
                f_index.push_back(index);
                f_tag.push_back(tag);
                f_first.push_back(pg_req_first);
                f_count.push_back(pg_req_count);
                f_page.push_back(frame);
                f_evict.push_back(evict);
                rsp_expect.push_back(frame);
                lk_accepted = 1'b1;
                lookup_wait = 0;
                n_lookups++;
            end

            // completion
            if (pg_cpl_valid && pg_cpl_ready) begin
                if (f_index.size() == 0) begin
                    fail("completion taken with no page in flight");
                end else begin
                    int index;
                    logic [9:0] entry;
                    index = f_index.pop_front();
                    entry = 10'(index);
                    if (!pg_cpl_error)
                        m_filled[index] |= token_mask(f_first[0], f_count[0]);
                    else
                        n_cpl_errors++;
                    m_desc.push_back({pg_cpl_error, f_evict[0], 5'(f_count[0]), 6'(f_tag[0]), entry[5:0],
                                      4'(f_first[0]), entry[8:6], entry[9], 10'(f_page[0])});
                    void'(f_tag.pop_front());
                    void'(f_first.pop_front());
                    void'(f_count.pop_front());
                    void'(f_page.pop_front());
                    void'(f_evict.pop_front());
                end
                void'(cpl_due.pop_front());
                void'(cpl_error.pop_front());
                cpl_accepted = 1'b1;
                n_completions++;
            end

            // table access
            if (tbl_req && tbl_ack) begin
                int index;
                logic [31:0] expect_rdata;
                bit expect_err;
                index = tbl_index;
                expect_rdata = 32'd0;
                expect_err = 1'b0;
                if (tbl_sel == 2'(SEL_RELEASE)) begin
                    if (m_free.size() == 1024) begin
                        expect_err = 1'b1;
                        n_release_refused++;
                    end else begin
                        m_free.push_back(index);
                        last_release_slot = free_tail_slot;
                        free_tail_slot = (free_tail_slot + 1) % 1024;
                        m_release_count++;
                        n_releases++;
                    end
                end else begin
                    if (in_flight(index))
                        fail($sformatf("table access to entry %0d answered while it is in flight", index));
                    if (tbl_sel == 2'(SEL_FILLED)) begin
                        expect_rdata = {16'd0, m_filled[index]};
                        if (tbl_write)
                            m_filled[index] = tbl_wdata[15:0];
                    end else begin
                        expect_rdata = {m_valid[index], 9'd0, m_tag[index], 6'd0, m_page[index]};
                        if (tbl_write) begin
                            if (tbl_wdata[31] && m_valid[index]) begin
                                expect_err = 1'b1;
                                n_entry_refused++;
                            end else begin
                                m_valid[index] = tbl_wdata[31];
                                m_tag[index] = tbl_wdata[21:16];
                                m_page[index] = tbl_wdata[9:0];
                            end
                        end
                    end
                end
                if (tbl_write)
                    n_writes++;
                else
                    n_reads++;
                if (tbl_err !== expect_err)
                    fail($sformatf("tbl_err %b, expected %b (sel %0d, entry %0d)", tbl_err, expect_err, tbl_sel, index));
                if (!tbl_write && tbl_rdata !== expect_rdata)
                    fail($sformatf("tbl_rdata %h, expected %h (sel %0d, entry %0d)", tbl_rdata, expect_rdata, tbl_sel, index));
            end

            // descriptors
            if (desc_valid && desc_ready) begin
                if (m_desc.size() == 0) begin
                    fail("descriptor with none expected");
                end else begin
                    logic [36:0] expected;
                    expected = m_desc.pop_front();
                    if (desc_data !== {27'd0, expected})
                        fail($sformatf("descriptor %h, expected %h", desc_data, expected));
                end
                n_descriptors++;
            end

            // a lookup that the rules let through must not wait long
            if (pg_req_valid && !pg_req_ready) begin
                if (init_done && lookup_possible(pg_req_index))
                    lookup_wait++;
                else
                    lookup_wait = 0;
                if (lookup_wait == 100)
                    fail($sformatf("lookup of entry %0d waits with nothing in its way", pg_req_index));
                if (!m_valid[pg_req_index] && m_free.size() == 0 && !in_flight(pg_req_index) && dut.starved)
                    n_starved++;
                if (pages_out() == 4)
                    n_full_blocked++;
                if (in_flight(pg_req_index))
                    n_flight_blocked++;
            end
            if (tbl_req && !tbl_ack && tbl_sel != 2'(SEL_RELEASE) && in_flight(tbl_index))
                n_table_waits++;
        end
    end

    //------------------------------------------------------------------
    // drivers at the falling edge
    //------------------------------------------------------------------

    always @(negedge clk) begin
        if (!rst_n) begin
            pg_req_valid = 1'b0;
            pg_cpl_valid = 1'b0;
            lk_index.delete();
            lk_tag.delete();
            lk_first.delete();
            lk_count.delete();
        end else begin
            // lookups, held until accepted
            if (lk_accepted) begin
                pg_req_valid = 1'b0;
                lk_accepted = 1'b0;
            end
            if (lk_random && lk_index.size() == 0 && chance(lk_rate)) begin
                int first;
                lk_index.push_back(chance(80) ? lk_pool[pick(0, 9)] : pick(0, 1023));
                lk_tag.push_back(chance(90) ? pick(0, 2) : pick(0, 63));
                first = chance(50) ? 0 : pick(0, 15);
                lk_first.push_back(first);
                lk_count.push_back(chance(30) ? 16 - first : pick(1, 16 - first));
            end
            if (!pg_req_valid && lk_index.size() > 0) begin
                pg_req_valid = 1'b1;
                pg_req_index = 10'(lk_index.pop_front());
                pg_req_tag = 6'(lk_tag.pop_front());
                pg_req_first = 4'(lk_first.pop_front());
                pg_req_count = 5'(lk_count.pop_front());
            end

            // completions in lookup order
            if (cpl_accepted) begin
                pg_cpl_valid = 1'b0;
                cpl_accepted = 1'b0;
            end
            if (!pg_cpl_valid && !cpl_hold && cpl_due.size() > 0 && cpl_due[0] <= cycle) begin
                pg_cpl_valid = 1'b1;
                pg_cpl_error = cpl_error[0];
            end
        end
        desc_ready = chance(desc_ready_percent);
    end

    //------------------------------------------------------------------
    // register side
    //------------------------------------------------------------------

    logic [31:0] r_rdata;
    bit          r_err;
    bit          r_acked;
    int          r_cycles;

    // One access as the registers present it, started at a falling edge. With abort_at >= 0 the
    // request is withdrawn in that many cycles: tbl_abort for one cycle with tbl_req still high.
    task automatic table_access(input int sel, input bit write, input int index, input logic [31:0] wdata,
                                input int abort_at);
        int n;
        reg_busy = 1'b1;
        r_acked = 1'b0;
        r_err = 1'b0;
        r_rdata = 32'd0;
        tbl_req = 1'b1;
        tbl_write = write;
        tbl_sel = 2'(sel);
        tbl_index = sel == SEL_RELEASE ? wdata[9:0] : 10'(index);
        tbl_wdata = wdata;
        tbl_abort = 1'b0;
        n = 0;
        forever begin
            if (abort_at >= 0 && n == abort_at)
                tbl_abort = 1'b1;
            @(posedge clk);
            if (!rst_n)
                break;
            if (tbl_ack) begin
                r_acked = 1'b1;
                r_cycles = n;
                r_err = tbl_err;
                r_rdata = tbl_rdata;
            end
            if (tbl_abort) begin
                n_aborts++;
                if (tbl_ack)
                    n_aborts_acked++;
                else if (dut.op_table)
                    n_aborts_in_op++;
            end
            if (tbl_ack || tbl_abort)
                break;
            n++;
            if (n == 3000) begin
                fail($sformatf("table access to entry %0d never answered", index));
                break;
            end
            @(negedge clk);
        end
        @(negedge clk);
        tbl_req = 1'b0;
        tbl_abort = 1'b0;
        reg_busy = 1'b0;
    endtask

    task automatic read_entry(input int index, output bit valid, output int page);
        table_access(SEL_ENTRY, 1'b0, index, 32'd0, -1);
        valid = r_rdata[31];
        page = r_rdata[9:0];
        @(negedge clk);
    endtask

    task automatic write_entry(input int index, input bit valid, input int tag, input int page);
        table_access(SEL_ENTRY, 1'b1, index, {valid, 9'd0, 6'(tag), 6'd0, 10'(page)}, -1);
        @(negedge clk);
    endtask

    task automatic release_frame(input int frame, input int abort_at);
        table_access(SEL_RELEASE, 1'b1, 0, 32'(frame), abort_at);
        @(negedge clk);
    endtask

    always begin
        @(negedge clk);
        if (reg_random && rst_n && init_done && !reg_busy) begin
            int r;
            int sel;
            bit write;
            int index;
            logic [31:0] wdata;
            r = pick(0, 99);
            index = chance(85) ? lk_pool[pick(0, 9)] : pick(0, 1023);
            wdata = rnd();
            write = 1'b1;
            if (r < 25) begin
                sel = SEL_ENTRY;
                write = 1'b0;
            end else if (r < 40) begin
                sel = SEL_FILLED;
                write = 1'b0;
            end else if (r < 55) begin
                sel = SEL_ENTRY;
                wdata[31] = 1'b0;
            end else if (r < 65) begin
                sel = SEL_ENTRY;
                wdata[31] = 1'b1;
            end else if (r < 75) begin
                sel = SEL_FILLED;
            end else begin
                sel = SEL_RELEASE;
            end
            table_access(sel, write, index, wdata, chance(15) ? pick(0, 8) : -1);
            repeat (pick(1, 12))
                @(negedge clk);
        end
    end

    //------------------------------------------------------------------
    // sequences
    //------------------------------------------------------------------

    task automatic queue_lookup(input int index, input int tag, input int first, input int count);
        lk_index.push_back(index);
        lk_tag.push_back(tag);
        lk_first.push_back(first);
        lk_count.push_back(count);
    endtask

    // the lookup appears at the DUT at the next rising edge
    task automatic start_lookup(input int index, input int tag, input int first, input int count);
        pg_req_valid = 1'b1;
        pg_req_index = 10'(index);
        pg_req_tag = 6'(tag);
        pg_req_first = 4'(first);
        pg_req_count = 5'(count);
    endtask

    // The aborts below are timed from the pick, so they start with paging idle.
    task automatic wait_idle();
        while (dut.state != 3'd1)
            @(negedge clk);
    endtask

    task automatic drain();
        int n;
        n = 0;
        while ((lk_index.size() > 0 || pg_req_valid || f_index.size() > 0 || m_desc.size() > 0 || reg_busy
                || rsp_expect.size() > 0) && n < 20000) begin
            @(negedge clk);
            n++;
        end
        if (n == 20000)
            fail("traffic did not drain");
        @(negedge clk);
    endtask

    task automatic reset_block(input int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (cycles)
            @(negedge clk);
        rst_n = 1'b1;
        wait (init_done);
        @(negedge clk);
    endtask

    int frame_a;
    int frame_b;
    int frame_c;
    int seen_frame;
    bit seen_valid;
    int accepted_before;
    int answer_cycles;
    int count_before;

    // responses in the order seen, for sequences that check frames
    int rsp_log [$];

    always @(posedge clk)
        if (rst_n && pg_rsp_valid)
            rsp_log.push_back(pg_rsp_page);

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed))
            rng_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
        else
            rng_state = $urandom() | 32'h1;
        model_reset();

        // reload after reset
        reset_block(5);

        // release into a full list is refused
        release_frame(5, -1);
        if (!r_acked || !r_err)
            fail("release into a full list not refused");

        // A release into the tail word, whose other half is the head, keeps the head frame.
        queue_lookup(3, 0, 0, 16);
        drain();
        read_entry(3, seen_valid, frame_a);
        write_entry(3, 1'b0, 0, 0);
        release_frame(frame_a, -1);
        rsp_log.delete();
        queue_lookup(4, 0, 0, 1);
        drain();
        if (frame_a != 0 || rsp_log[0] != 1)
            fail($sformatf("pop after a release into the head word gave frame %0d", rsp_log[0]));

        // A full rewrite, a failed partial rewrite, then a wrap of the window.
        cpl_error_mode = 1;
        queue_lookup(9, 2, 0, 16);
        drain();
        cpl_error_mode = 2;
        queue_lookup(9, 2, 4, 4);
        drain();
        table_access(SEL_FILLED, 1'b0, 9, 32'd0, -1);
        if (r_rdata != 32'h0000_FF0F)
            fail($sformatf("FILLED %h after a failed rewrite of tokens 4 to 7", r_rdata));
        cpl_error_mode = 1;
        count_before = free_count;
        queue_lookup(9, 3, 0, 1);
        drain();
        table_access(SEL_FILLED, 1'b0, 9, 32'd0, -1);
        if (r_rdata != 32'h0000_0001 || free_count != count_before)
            fail("wrap did not reuse the frame with FILLED cleared");

        // An APB write racing a pop is refused.
        queue_lookup(0, 0, 0, 1);
        drain();
        read_entry(0, seen_valid, frame_a);
        write_entry(0, 1'b0, 0, 0);
        queue_lookup(0, 0, 0, 1);
        drain();
        write_entry(0, 1'b1, 0, frame_a);
        if (!r_err)
            fail("write to a valid entry not refused");
        read_entry(0, seen_valid, seen_frame);
        if (seen_frame == frame_a || !seen_valid)
            fail("refused write changed the entry");

        // A lookup of an invalid entry and an APB read of another entry in one cycle.
        @(negedge clk);
        start_lookup(1, 0, 0, 1);
        table_access(SEL_ENTRY, 1'b0, 0, 32'd0, -1);
        drain();

        // A clear and a lookup of the same entry in one cycle: the clear goes first.
        read_entry(1, seen_valid, frame_a);
        rsp_log.delete();
        @(negedge clk);
        start_lookup(1, 0, 0, 1);
        table_access(SEL_ENTRY, 1'b1, 1, 32'd0, -1);
        drain();
        if (rsp_log.size() != 1 || rsp_log[0] == frame_a)
            fail("lookup after a clear of its entry kept the cleared frame");

        // Releases withdrawn before and during the operation, then one taken in the abort cycle.
        read_entry(2, seen_valid, frame_a);
        if (seen_valid)
            fail("entry 2 valid before its first lookup");
        queue_lookup(2, 0, 0, 1);
        drain();
        read_entry(2, seen_valid, frame_a);
        write_entry(2, 1'b0, 0, 0);
        count_before = release_count;
        wait_idle();
        read_entry(2, seen_valid, seen_frame);
        answer_cycles = r_cycles;
        for (int abort_at = 0; abort_at < answer_cycles; abort_at++) begin
            wait_idle();
            release_frame(frame_a, abort_at);
            if (r_acked || release_count != 16'(count_before))
                fail($sformatf("release withdrawn after %0d cycles took effect", abort_at));
        end
        wait_idle();
        release_frame(frame_a, answer_cycles);
        if (!r_acked || release_count != 16'(count_before + 1))
            fail("release answered in the abort cycle not counted");

        // A clear withdrawn during the operation has no effect.
        wait_idle();
        table_access(SEL_ENTRY, 1'b1, 1, 32'd0, answer_cycles - 1);
        if (r_acked)
            fail("clear withdrawn during the operation was answered");
        read_entry(1, seen_valid, seen_frame);
        if (!seen_valid)
            fail("withdrawn clear took effect");

        // Four pages between lookup and descriptor, then a fifth waits.
        desc_ready_percent = 0;
        accepted_before = n_lookups;
        for (int k = 0; k < 5; k++)
            queue_lookup(20 + k, 0, 0, 1);
        repeat (300)
            @(negedge clk);
        if (n_lookups - accepted_before != 4)
            fail($sformatf("%0d lookups accepted with descriptors held", n_lookups - accepted_before));
        desc_ready_percent = 100;
        drain();

        // A second page of one entry waits for the first, and so does a table access to it.
        cpl_hold = 1'b1;
        accepted_before = n_lookups;
        queue_lookup(30, 0, 0, 8);
        queue_lookup(30, 0, 8, 8);
        repeat (50)
            @(negedge clk);
        table_access(SEL_ENTRY, 1'b0, 30, 32'd0, 20);
        if (r_acked || n_lookups - accepted_before != 1)
            fail("entry in flight not held");
        cpl_hold = 1'b0;
        drain();
        table_access(SEL_FILLED, 1'b0, 30, 32'd0, -1);
        if (r_rdata != 32'h0000_FFFF)
            fail("two pages of one window did not fill it");

        // rst_n with a page in flight: the frame goes back to the list.
        reset_block(4);
        cpl_hold = 1'b1;
        rsp_log.delete();
        queue_lookup(1, 0, 0, 1);
        repeat (20)
            @(negedge clk);
        reset_block(4);
        cpl_hold = 1'b0;
        queue_lookup(1, 0, 0, 1);
        drain();
        if (rsp_log.size() != 2 || rsp_log[0] != 0 || rsp_log[1] != 0)
            fail("frame of a page cut by rst_n not reloaded");

        // random traffic, with rst_n in the middle of operations
        lk_random = 1'b1;
        reg_random = 1'b1;
        cpl_error_mode = 0;
        for (int round = 0; round < 4; round++) begin
            desc_ready_percent = round == 1 ? 20 : 70;
            repeat (6000)
                @(negedge clk);
            if (round < 3) begin
                do
                    @(negedge clk);
                while (dut.state != 3'd2 && dut.state != 3'd3);
                n_resets_in_op++;
                rst_n = 1'b0;
                repeat (pick(4, 8))
                    @(negedge clk);
                rst_n = 1'b1;
                wait (init_done);
            end
        end
        lk_random = 1'b0;
        reg_random = 1'b0;
        desc_ready_percent = 100;
        drain();

        // Empty the free list: one lookup of every entry.
        reset_block(4);
        cpl_error_mode = 1;
        for (int k = 0; k < 1024; k++)
            queue_lookup(k, 1, 0, 1);
        drain();
        if (free_count != 0)
            fail("free list not empty after 1,024 lookups");

        // The waiting entry is not in flight: its read completes before the release.
        read_entry(5, seen_valid, frame_a);
        write_entry(5, 1'b0, 0, 0);
        rsp_log.delete();
        queue_lookup(5, 2, 0, 1);
        repeat (40)
            @(negedge clk);
        read_entry(5, seen_valid, seen_frame);
        if (!r_acked || seen_valid || rsp_log.size() != 0)
            fail("lookup with an empty list not held, or its entry not readable");

        // The release goes into the word the waiting pop reads.
        release_frame(frame_a, -1);
        drain();
        if (rsp_log.size() != 1 || rsp_log[0] != frame_a)
            fail("waiting lookup did not take the released frame");

        // a release and then a pop of the odd slot of one word
        read_entry(6, seen_valid, frame_a);
        write_entry(6, 1'b0, 0, 0);
        release_frame(frame_a, -1);
        rsp_log.delete();
        queue_lookup(6, 2, 0, 1);
        drain();
        if (rsp_log.size() != 1 || rsp_log[0] != frame_a)
            fail("pop after a release on one word took another frame");

        // two releases into one word, then two pops
        read_entry(7, seen_valid, frame_b);
        write_entry(7, 1'b0, 0, 0);
        read_entry(8, seen_valid, frame_c);
        write_entry(8, 1'b0, 0, 0);
        release_frame(frame_b, -1);
        release_frame(frame_c, -1);
        rsp_log.delete();
        queue_lookup(8, 2, 0, 1);
        queue_lookup(7, 2, 0, 1);
        drain();
        if (rsp_log.size() != 2 || rsp_log[0] != frame_b || rsp_log[1] != frame_c)
            fail("two releases into one word not popped in order");

        repeat (10)
            @(negedge clk);

        if (init_cycles < 256 || init_cycles > 270)
            fail($sformatf("free list loaded in %0d cycles", init_cycles));
        $display("init %0d cycles; lookups %0d, pops %0d, evicts %0d, completions %0d (errors %0d), descriptors %0d",
                 init_cycles, n_lookups, n_pops, n_evicts, n_completions, n_cpl_errors, n_descriptors);
        $display("table reads %0d, writes %0d, entry refused %0d, releases %0d, release refused %0d",
                 n_reads, n_writes, n_entry_refused, n_releases, n_release_refused);
        $display("aborts %0d (in operation %0d, answered %0d); cycles held: starved %0d, four pages %0d, in flight %0d, table %0d",
                 n_aborts, n_aborts_in_op, n_aborts_acked, n_starved, n_full_blocked, n_flight_blocked, n_table_waits);
        $display("resets in operation %0d, pops on a word just released into %0d", n_resets_in_op, n_same_word);
        if (n_evicts == 0 || n_cpl_errors == 0 || n_entry_refused == 0 || n_release_refused == 0 || n_aborts_in_op == 0
            || n_aborts_acked == 0 || n_starved == 0 || n_full_blocked == 0 || n_flight_blocked == 0
            || n_table_waits == 0 || n_resets_in_op == 0 || n_same_word == 0)
            fail("a case was not exercised");
        if (errors == 0)
            $display("PASS kvc_paging_tb");
        else
            $error("FAIL kvc_paging_tb: %0d errors", errors);
        $finish;
    end

endmodule
