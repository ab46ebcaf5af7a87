// Unit test of ingress: the slots it hands to rotation, against the beats that were accepted
`timescale 1ns / 1ps

module tb_ingress;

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
    reg seq_stop = 1'b0;
    reg cfg_flush = 1'b0;
    reg [15:0] cfg_idle_cycles = 16'd0;
    reg free_valid = 1'b0;
    reg token_free_valid = 1'b0;
    reg token_free_kind = 1'b0;

    wire out_valid;
    wire [63:0] out_data;
    wire [31:0] out_tag;
    wire st_framing;
    wire stopped;
    wire pages_empty;

    kvc_ingress dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .in_pos(in_pos),
        .in_head(in_head),
        .in_kv(in_kv),
        .in_last(in_last),
        .seq_stop(seq_stop),
        .cfg_flush(cfg_flush),
        .cfg_idle_cycles(cfg_idle_cycles),
        .free_valid(free_valid),
        .token_free_valid(token_free_valid),
        .token_free_kind(token_free_kind),
        .out_valid(out_valid),
        .out_data(out_data),
        .out_tag(out_tag),
        .st_framing(st_framing),
        .stopped(stopped),
        .pages_empty(pages_empty)
    );

    int errors = 0;
    int cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    function void fail(input string what);
        errors++;
        $error("%0s at cycle %0d", what, cycle);
    endfunction

    // accepted beats, in the order the slots must carry them
    typedef struct packed {
        bit [63:0] data;
        bit kind;
        bit [2:0] head;
        bit [15:0] pos;
        bit [4:0] beat;
    } beat_t;

    beat_t accepted [$];

    // open page of each kind, pages of both kinds and ring tokens of each in use, as the interface's page
    // rules give them
    bit model_open [0:1];
    bit [2:0] model_head [0:1];
    bit [15:0] model_next [0:1];
    int model_tokens [0:1];
    int in_use = 0;
    int closed = 0;
    int tokens [0:1];
    int tokens_closed [0:1];
    int most_pages = 0;
    int most_tokens [0:1];
    int vectors_out [0:1];
    bit in_vector = 1'b0;

    // coverage
    int opens = 0;
    int extensions = 0;
    int page_ends = 0;
    int markers = 0;
    int stall_cycles = 0;
    int framing_expected = 0;
    int framing_seen = 0;

    // idle close timing
    int last_beat_cycle [0:1];
    int marker_delay [0:1];

    function void close_page(input bit kind);
        model_open[kind] = 1'b0;
        closed++;
        tokens_closed[kind] += model_tokens[kind];
    endfunction

    function void check_marker;
        if (in_vector)
            fail("close marker inside a vector");
        if (out_tag[29:28] == 2'b00 || out_tag[31:30] != 2'b00 || out_tag[27:1] != 27'd0)
            fail($sformatf("marker tag %h", out_tag));
        for (int k = 0; k < 2; k++) begin
            if (out_tag[28 + k]) begin
                if (!model_open[k])
                    fail($sformatf("marker closes kind %0d, which has no open page", k));
                else
                    close_page(k[0]);
                marker_delay[k] = cycle - last_beat_cycle[k];
            end
        end
        markers++;
    endfunction

    function void check_beat;
        beat_t want;
        bit opens_page;
        bit page_end;
        if (accepted.size() == 0) begin
            fail("data slot with no beat accepted");
            return;
        end
        want = accepted.pop_front();
        opens_page = want.beat == 5'd0 &&
            !(model_open[want.kind] && model_head[want.kind] == want.head && model_next[want.kind] == want.pos);
        page_end = want.beat == 5'd31 && want.pos[3:0] == 4'd15;

        if (out_data !== want.data)
            fail($sformatf("data %h, expected %h", out_data, want.data));
        if (out_tag[1] !== want.kind || out_tag[4:2] !== want.head || out_tag[20:5] !== want.pos)
            fail($sformatf("kind %0d head %0d pos %0d, expected %0d %0d %0d", out_tag[1], out_tag[4:2], out_tag[20:5],
                want.kind, want.head, want.pos));
        if (out_tag[25:21] !== want.beat)
            fail($sformatf("beat %0d, expected %0d", out_tag[25:21], want.beat));
        if (out_tag[26] !== opens_page)
            fail($sformatf("open flag %b on beat %0d of the vector at position %0d", out_tag[26], want.beat, want.pos));
        if (out_tag[27] !== page_end)
            fail($sformatf("page-end flag %b on beat %0d of the vector at position %0d", out_tag[27], want.beat, want.pos));
        if (out_tag[0] !== 1'b0 || out_tag[31:28] !== 4'd0)
            fail($sformatf("data tag %h", out_tag));

        if (want.beat == 5'd0) begin
            if (opens_page) begin
                if (model_open[want.kind])
                    close_page(want.kind);
                if (in_use >= 8)
                    fail($sformatf("kind %0d opens a ninth page", want.kind));
                in_use++;
                model_tokens[want.kind] = 0;
                opens++;
            end else begin
                extensions++;
            end
            if (tokens[want.kind] >= 32)
                fail($sformatf("kind %0d takes a 33rd ring token", want.kind));
            tokens[want.kind]++;
            model_tokens[want.kind]++;
            vectors_out[want.kind]++;
            if (in_use > most_pages)
                most_pages = in_use;
            if (tokens[want.kind] > most_tokens[want.kind])
                most_tokens[want.kind] = tokens[want.kind];
            model_open[want.kind] = 1'b1;
            model_head[want.kind] = want.head;
            model_next[want.kind] = want.pos + 16'd1;
        end
        if (page_end) begin
            close_page(want.kind);
            page_ends++;
        end
        if (want.beat == 5'd31)
            last_beat_cycle[want.kind] = cycle;
        in_vector = want.beat != 5'd31;
    endfunction

    // A vector that waits at beat 0 for ten cycles must have its kind at one of the limits. A free reaches
    // the vector two cycles after the stand-in counts it, so the check waits for two cycles without a free
    // that could apply.
    int last_page_free = -10;
    int last_token_free [0:1] = '{-10, -10};

    function void check_wait;
        beat_t next;
        bit opens_page;
        next = accepted[0];
        opens_page = !(model_open[next.kind] && model_head[next.kind] == next.head && model_next[next.kind] == next.pos);
        if (tokens[next.kind] < 32 && !(opens_page && in_use >= 8))
            fail($sformatf("vector of kind %0d waits with %0d pages and %0d tokens in use", next.kind, in_use,
                tokens[next.kind]));
    endfunction

    int wait_cycles_seen = 0;
    bit wait_checked = 1'b0;

    // slots are registered, so each is looked at once, in the low half of its cycle
    always @(negedge clk) begin
        if (rst_n && out_valid) begin
            if (out_tag[0])
                check_marker();
            else
                check_beat();
        end
        if (rst_n && !out_valid && accepted.size() > 0 && accepted[0].beat == 5'd0)
            wait_cycles_seen++;
        else
            wait_cycles_seen = 0;
        if (wait_cycles_seen >= 10 && !wait_checked && cycle - last_page_free > 1 &&
                cycle - last_token_free[accepted[0].kind] > 1) begin
            check_wait();
            wait_checked = 1'b1;
        end
        if (wait_cycles_seen == 0)
            wait_checked = 1'b0;
        if (rst_n && st_framing)
            framing_seen++;
    end

    // Egress stand-in: closed pages are freed in close order and the tokens of closed pages one a cycle,
    // each after a random wait. Ingress counts pages and tokens apart, so the two kinds of free come in
    // either order. With hold_frees set, frees come only as requested.
    int free_percent = 20;
    int token_percent = 60;
    bit hold_frees = 1'b0;
    int free_requests = 0;
    int token_requests [0:1] = '{0, 0};

    initial begin
        bit kind;
        forever begin
            @(negedge clk);
            free_valid = 1'b0;
            token_free_valid = 1'b0;

            // token frees
            kind = 1'($urandom);
            if (hold_frees ? token_requests[kind] == 0 : tokens_closed[kind] == 0)
                kind = ~kind;
            if (rst_n && tokens_closed[kind] > 0 &&
                (hold_frees ? token_requests[kind] > 0 : $urandom_range(0, 99) < token_percent)) begin
                token_free_valid = 1'b1;
                token_free_kind = kind;
                last_token_free[kind] = cycle;
                tokens_closed[kind]--;
                tokens[kind]--;
                if (hold_frees)
                    token_requests[kind]--;
            end

            // page frees
            if (rst_n && closed > 0 &&
                (hold_frees ? free_requests > 0 : $urandom_range(0, 99) < free_percent)) begin
                closed--;
                free_valid = 1'b1;
                in_use--;
                last_page_free = cycle;
                if (hold_frees)
                    free_requests--;
            end
        end
    end

    // One vector of 32 beats. Only beat 0 carries the vector's tags, and in_last may be put on the
    // wrong beat (bad_last >= 0) or left out (bad_last > 31).
    task automatic send_vector(input bit kind, input bit [2:0] head, input bit [15:0] pos, input int gaps,
                               input int bad_last = -1);
        for (int b = 0; b < 32; b++) begin
            while (gaps > 0 && $urandom_range(0, 99) < gaps) begin
                in_valid = 1'b0;
                @(negedge clk);
            end
            in_valid = 1'b1;
            in_data = {$urandom, $urandom};
            in_kv = (b == 0) ? kind : 1'($urandom);
            in_head = (b == 0) ? head : 3'($urandom);
            in_pos = (b == 0) ? pos : 16'($urandom);
            in_last = (bad_last >= 0) ? (b == bad_last) : (b == 31);
            if (in_last != (b == 31))
                framing_expected++;
            while (!in_ready) begin
                stall_cycles++;
                @(negedge clk);
            end
            accepted.push_back({in_data, kind, head, pos, 5'(b)});
            @(negedge clk);
        end
        in_valid = 1'b0;
    endtask

    task automatic wait_cycles(input int cycles);
        repeat (cycles)
            @(negedge clk);
    endtask

    // close both open pages with a flush and let the stand-in free every page and token
    task automatic empty_pages();
        wait_cycles(4);
        cfg_flush = 1'b1;
        @(negedge clk);
        cfg_flush = 1'b0;
        hold_frees = 1'b0;
        free_percent = 100;
        token_percent = 100;
        while (in_use != 0 || tokens[0] != 0 || tokens[1] != 0)
            @(negedge clk);
        free_percent = 20;
        token_percent = 60;
        free_requests = 0;
        token_requests = '{0, 0};
    endtask

    // Vectors sent below the limits must come out while frees are held. If they do not, the frees are let go.
    task automatic expect_out(input bit kind, input int vectors, input int cycles);
        int out_before;
        out_before = vectors_out[kind];
        wait_cycles(cycles);
        if (vectors_out[kind] - out_before != vectors) begin
            fail($sformatf("%0d of %0d vectors of kind %0d came out below the limits", vectors_out[kind] - out_before,
                vectors, kind));
            hold_frees = 1'b0;
        end
    endtask

    // A vector of a kind at a limit is sent while frees are held. It must not come out on frees that do not
    // apply, and must come out within a few cycles of the one that does. A page free has no kind, so a vector
    // that waits for a page sees token frees of both kinds, and one that waits for a token sees a page free
    // and a token free of the other kind.
    task automatic expect_wait(input bit kind, input bit [2:0] head, input bit [15:0] pos, input string what,
                               input bit page_free);
        int out_before;
        int released;
        out_before = vectors_out[kind];
        fork
            send_vector(kind, head, pos, 0);
            begin
                wait_cycles(40);
                if (vectors_out[kind] != out_before)
                    fail($sformatf("%0s of kind %0d came out without a free", what, kind));

                // frees that do not apply
                token_requests[~kind] = 1;
                if (page_free)
                    token_requests[kind] = 1;
                else
                    free_requests = 1;
                wait_cycles(40);
                if (vectors_out[kind] != out_before)
                    fail($sformatf("%0s of kind %0d came out after a free that does not apply", what, kind));
                if (free_requests != 0 || token_requests[0] != 0 || token_requests[1] != 0)
                    fail("held frees were not made");

                if (page_free)
                    free_requests = 1;
                else
                    token_requests[kind] = 1;
                released = 0;
                while (vectors_out[kind] == out_before && released < 20) begin
                    @(negedge clk);
                    released++;
                end
                if (vectors_out[kind] == out_before)
                    fail($sformatf("%0s of kind %0d still waits after the free it needs", what, kind));
            end
        join
    endtask

    task automatic expect_closed(input string what);
        if (model_open[0] || model_open[1])
            fail($sformatf("%0s left a page open (key %0d, value %0d)", what, model_open[0], model_open[1]));
    endtask

    initial begin
        #200000;
        fail("timeout");
        $display("ingress unit: FAIL (timeout)");
        $finish;
    end

    initial begin
        int stop_ready;
        int decode_stalls;

        repeat (4)
            @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(3);

        // prefill of two heads, keys and values interleaved, across a window's end
        for (int p = 0; p < 20; p++) begin
            send_vector(1'b0, 3'd2, 16'(p), 15);
            send_vector(1'b1, 3'd2, 16'(p), 0);
        end
        for (int p = 1040; p < 1050; p++)
            send_vector(1'b0, 3'd5, 16'(p), 0);

        // a gap in position, a change of head, and a page of one token that ends its window
        send_vector(1'b0, 3'd5, 16'd1052, 0);
        send_vector(1'b0, 3'd6, 16'd1053, 0);
        send_vector(1'b1, 3'd0, 16'd47, 0);
        send_vector(1'b1, 3'd0, 16'd48, 0);

        // decode order, a page a vector, with egress slow enough that opens wait for a free page
        free_percent = 1;
        decode_stalls = stall_cycles;
        for (int p = 300; p < 302; p++) begin
            for (int h = 0; h < 8; h++) begin
                send_vector(1'b0, 3'(h), 16'(p), 0);
                send_vector(1'b1, 3'(h), 16'(p), 5);
            end
        end
        free_percent = 20;
        decode_stalls = stall_cycles - decode_stalls;

        // page limit: eight one-token pages in use, three values and five keys, so a ninth page of either kind
        // waits for a page free, while a vector that extends its page does not
        empty_pages();
        hold_frees = 1'b1;
        for (int h = 0; h < 3; h++)
            send_vector(1'b1, 3'(h), 16'd900, 0);
        fork
            for (int h = 0; h < 5; h++)
                send_vector(1'b0, 3'(h), 16'd900, 0);
            expect_out(1'b0, 5, 400);
        join
        if (in_use != 8)
            fail($sformatf("%0d pages in use, expected 8", in_use));
        expect_wait(1'b0, 3'd5, 16'd900, "a ninth page", 1'b1);
        expect_wait(1'b1, 3'd3, 16'd900, "a ninth page", 1'b1);
        fork
            send_vector(1'b1, 3'd3, 16'd901, 0);
            expect_out(1'b1, 1, 100);
        join

        // ring limit: two 16-token value pages hold 32 tokens, so a third vector waits for a value token free
        empty_pages();
        hold_frees = 1'b1;
        send_vector(1'b0, 3'd0, 16'd920, 0);
        send_vector(1'b0, 3'd1, 16'd920, 0);
        fork
            for (int p = 1600; p < 1632; p++)
                send_vector(1'b1, 3'd6, 16'(p), 0);
            expect_out(1'b1, 32, 2000);
        join
        if (tokens[1] != 32 || in_use != 4)
            fail($sformatf("%0d value tokens and %0d pages in use, expected 32 and 4", tokens[1], in_use));
        expect_wait(1'b1, 3'd6, 16'd1632, "a 33rd token", 1'b0);
        send_vector(1'b0, 3'd2, 16'd920, 0);
        expect_wait(1'b1, 3'd6, 16'd1633, "a 33rd token that extends its page", 1'b0);
        hold_frees = 1'b0;

        // flush between vectors closes both kinds
        send_vector(1'b0, 3'd1, 16'd500, 0);
        wait_cycles(6);
        cfg_flush = 1'b1;
        @(negedge clk);
        cfg_flush = 1'b0;
        wait_cycles(8);
        expect_closed("flush");

        // idle close of the value page, IDLE + 3 cycles after its last beat
        cfg_idle_cycles = 16'd20;
        send_vector(1'b1, 3'd4, 16'd600, 0);
        marker_delay[1] = -1;
        wait_cycles(40);
        expect_closed("idle timer");
        if (marker_delay[1] != 23)
            fail($sformatf("idle close %0d cycles after the last beat, expected IDLE + 3 = 23", marker_delay[1]));
        cfg_idle_cycles = 16'd0;

        // framing errors change nothing but the flag
        send_vector(1'b0, 3'd3, 16'd700, 0, 29);
        send_vector(1'b0, 3'd3, 16'd701, 0, 40);
        send_vector(1'b0, 3'd3, 16'd702, 0);

        // stop during a vector: it ends by the block's own count, pages close and nothing more enters
        fork
            send_vector(1'b1, 3'd7, 16'd800, 10);
            begin
                wait_cycles(8);
                seq_stop = 1'b1;
            end
        join
        stop_ready = 0;
        repeat (60) begin
            @(negedge clk);
            if (in_ready)
                stop_ready++;
        end
        if (stop_ready != 0)
            fail("in_ready high after a stop");
        expect_closed("stop");
        if (!stopped)
            fail("stopped low after a stop with the pages closed");

        wait_cycles(600);
        if (accepted.size() != 0)
            fail($sformatf("%0d accepted beats never came out", accepted.size()));
        if (!pages_empty || in_use != 0)
            fail($sformatf("%0d pages in use at the end", in_use));
        if (tokens[0] != 0 || tokens[1] != 0)
            fail($sformatf("ring tokens in use at the end: key %0d, value %0d", tokens[0], tokens[1]));
        if (most_pages != 8 || most_tokens[1] != 32)
            fail($sformatf("at most %0d pages and %0d value tokens in use, expected 8 and 32", most_pages,
                most_tokens[1]));
        if (framing_seen != framing_expected)
            fail($sformatf("%0d framing pulses, expected %0d", framing_seen, framing_expected));

        $display("opens %0d, extensions %0d, page ends %0d, markers %0d, stall cycles in decode %0d, framing pulses %0d",
            opens, extensions, page_ends, markers, decode_stalls, framing_seen);
        if (opens < 40 || extensions < 30 || page_ends < 3 || markers < 3 || decode_stalls < 100)
            fail("coverage too low");

        if (errors == 0)
            $display("ingress unit: PASS");
        else
            $display("ingress unit: FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
