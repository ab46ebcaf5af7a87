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
    reg free_kind = 1'b0;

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
        .free_kind(free_kind),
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

    // open page of each kind and stage pages in use, as the interface's page rules give them
    bit model_open [0:1];
    bit [2:0] model_head [0:1];
    bit [15:0] model_next [0:1];
    int in_use [0:1];
    int closed [0:1];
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
        closed[kind]++;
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
                if (in_use[want.kind] >= 2)
                    fail($sformatf("kind %0d opens a third stage page", want.kind));
                in_use[want.kind]++;
                opens++;
            end else begin
                extensions++;
            end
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

    // slots are registered, so each is looked at once, in the low half of its cycle
    always @(negedge clk) begin
        if (rst_n && out_valid) begin
            if (out_tag[0])
                check_marker();
            else
                check_beat();
        end
        if (rst_n && st_framing)
            framing_seen++;
    end

    // Egress stand-in: a closed page is freed after a random wait, one a cycle.
    int free_percent = 20;

    initial begin
        bit kind;
        forever begin
            @(negedge clk);
            free_valid = 1'b0;
            kind = 1'($urandom);
            if (closed[kind] == 0)
                kind = ~kind;
            if (rst_n && closed[kind] > 0 && $urandom_range(0, 99) < free_percent) begin
                free_valid = 1'b1;
                free_kind = kind;
                closed[kind]--;
                in_use[kind]--;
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
        free_percent = 2;
        decode_stalls = stall_cycles;
        for (int p = 300; p < 302; p++) begin
            for (int h = 0; h < 8; h++) begin
                send_vector(1'b0, 3'(h), 16'(p), 0);
                send_vector(1'b1, 3'(h), 16'(p), 5);
            end
        end
        free_percent = 20;
        decode_stalls = stall_cycles - decode_stalls;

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
        if (!pages_empty || in_use[0] != 0 || in_use[1] != 0)
            fail($sformatf("stage pages in use at the end: key %0d, value %0d", in_use[0], in_use[1]));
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
