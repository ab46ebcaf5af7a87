// Unit test of ingress: a vector that waits at its first beat for a ring token or a page keeps its page open
`timescale 1ns / 1ps

module tb_ingress_ring_wait;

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
    string test_name = "reset";
    bit kind_under_test = 1'b0;

    always @(posedge clk)
        cycle <= cycle + 1;

    function void fail(input string what);
        errors++;
        $error("%0s: %0s at cycle %0d", test_name, what, cycle);
    endfunction

    // output of ingress per kind: close markers, vectors and the tags of the latest first beat
    int markers [0:1];
    int marker_cycle [0:1];
    int vectors_out [0:1];
    bit first_open [0:1];
    bit [2:0] first_head [0:1];
    bit [15:0] first_pos [0:1];
    int last_beat_cycle [0:1];

    always @(negedge clk) begin
        if (rst_n && out_valid) begin
            if (out_tag[0]) begin
                for (int k = 0; k < 2; k++) begin
                    if (out_tag[28 + k]) begin
                        markers[k]++;
                        marker_cycle[k] = cycle;
                    end
                end
            end else begin
                if (out_tag[25:21] == 5'd0) begin
                    vectors_out[out_tag[1]]++;
                    first_open[out_tag[1]] = out_tag[26];
                    first_head[out_tag[1]] = out_tag[4:2];
                    first_pos[out_tag[1]] = out_tag[20:5];
                end
                if (out_tag[25:21] == 5'd31)
                    last_beat_cycle[out_tag[1]] = cycle;
            end
        end
    end

    // Frees are given only when a case asks for them, one a cycle. A case that goes wrong before its wait
    // frees a page and a token whenever its vectors stall for 16 cycles, so that they still get through.
    bit release_all = 1'b0;

    initial begin
        automatic int stalled = 0;
        forever begin
            @(negedge clk);
            stalled = (release_all && in_valid && !in_ready) ? stalled + 1 : 0;
            if (stalled == 16) begin
                stalled = 0;
                free_valid = 1'b1;
                token_free_valid = 1'b1;
                token_free_kind = kind_under_test;
                @(negedge clk);
                free_valid = 1'b0;
                token_free_valid = 1'b0;
            end
        end
    end

    task automatic free_token(input bit kind);
        token_free_valid = 1'b1;
        token_free_kind = kind;
        @(negedge clk);
        token_free_valid = 1'b0;
    endtask

    task automatic free_page();
        free_valid = 1'b1;
        @(negedge clk);
        free_valid = 1'b0;
    endtask

    // Vectors go in back to back: the next one's first beat is offered in the cycle after the last beat.
    task automatic send_vector(input bit kind, input bit [2:0] head, input bit [15:0] pos);
        for (int b = 0; b < 32; b++) begin
            in_valid = 1'b1;
            in_data = {$urandom, $urandom};
            in_kv = (b == 0) ? kind : 1'($urandom);
            in_head = (b == 0) ? head : 3'($urandom);
            in_pos = (b == 0) ? pos : 16'($urandom);
            in_last = b == 31;
            while (!in_ready)
                @(negedge clk);
            @(negedge clk);
        end
        in_valid = 1'b0;
    endtask

    task automatic wait_cycles(input int cycles);
        repeat (cycles)
            @(negedge clk);
    endtask

    task automatic wait_vectors(input bit kind, input int vectors, input int cycles);
        int waited = 0;
        while (vectors_out[kind] < vectors && waited < cycles) begin
            @(negedge clk);
            waited++;
        end
    endtask

    // Each case starts from reset with no page open and nothing in use.
    task automatic start_case(input string name, input bit kind, input int idle);
        release_all = 1'b0;
        test_name = name;
        kind_under_test = kind;
        cfg_idle_cycles = 16'(idle);
        rst_n = 1'b0;
        wait_cycles(4);
        for (int k = 0; k < 2; k++) begin
            markers[k] = 0;
            marker_cycle[k] = -1;
            vectors_out[k] = 0;
            last_beat_cycle[k] = -1;
        end
        rst_n = 1'b1;
        wait_cycles(3);
    endtask

    // After the vector that waited, a gap at the port still lets the timer close its page, IDLE + 3 cycles
    // after its last beat.
    task automatic expect_idle_close(input bit kind, input int idle);
        int earlier = markers[kind];
        wait_cycles(idle + 12);
        if (markers[kind] != earlier + 1)
            fail($sformatf("%0d close markers after the last vector, expected 1", markers[kind] - earlier));
        else if (marker_cycle[kind] - last_beat_cycle[kind] != idle + 3)
            fail($sformatf("idle close %0d cycles after the last beat, expected IDLE + 3 = %0d",
                marker_cycle[kind] - last_beat_cycle[kind], idle + 3));
    endtask

    // The vector that waits is sent after `earlier` vectors of its kind and let go with the free that applies,
    // `hold` cycles after the first beat of the last of those has left. Until it leaves, exactly `closes`
    // markers of its kind may go out, and it must leave with the expected open flag.
    task automatic hold_and_release(input bit kind, input int earlier, input bit [2:0] head, input bit [15:0] pos,
                                    input bit opens, input bit page_wait, input int hold, input int closes,
                                    input int other_closes);
        int markers_before;
        int other_before;
        int waited;
        int released;
        wait_vectors(kind, earlier, 4000);
        if (vectors_out[kind] != earlier) begin
            fail($sformatf("%0d of %0d vectors left ingress before the wait", vectors_out[kind], earlier));
            release_all = 1'b1;
            return;
        end
        markers_before = markers[kind];
        other_before = markers[~kind];

        wait_cycles(hold);
        if (vectors_out[kind] != earlier)
            fail($sformatf("vector at %0d left without a free", pos));
        if (markers[kind] - markers_before != closes)
            fail($sformatf("%0d close markers of kind %0d during a wait of %0d cycles, expected %0d",
                markers[kind] - markers_before, kind, hold, closes));
        if (markers[~kind] - other_before != other_closes)
            fail($sformatf("%0d close markers of kind %0d during the wait, expected %0d", markers[~kind] - other_before,
                ~kind, other_closes));

        waited = cycle - last_beat_cycle[kind];
        if (page_wait)
            free_page();
        else
            free_token(kind);
        released = 0;
        while (vectors_out[kind] == earlier && released < 20) begin
            @(negedge clk);
            released++;
        end
        if (vectors_out[kind] == earlier) begin
            fail($sformatf("vector at %0d still waits after the free", pos));
            return;
        end
        if (first_head[kind] != head || first_pos[kind] != pos)
            fail($sformatf("head %0d pos %0d left, expected head %0d pos %0d", first_head[kind], first_pos[kind], head,
                pos));
        if (first_open[kind] != opens)
            fail($sformatf("vector at %0d left with open flag %b, expected %b", pos, first_open[kind], opens));
        if (markers[kind] - markers_before != closes)
            fail($sformatf("%0d close markers of kind %0d ahead of the vector that waited, expected %0d",
                markers[kind] - markers_before, kind, closes));
        $display("%0s: waited %0d cycles, left %0d cycles after the free with open flag %b", test_name, waited,
            released, first_open[kind]);
    endtask

    function automatic string case_name(input string what, input bit kind, input int idle, input int gap);
        return $sformatf("%0s %0s, IDLE %0d%0s", kind ? "value" : "key", what, idle,
            gap > 0 ? $sformatf(", gap of %0d ahead", gap) : "");
    endfunction

    // Head 0 at 16..31, head 1 at 32..41 and head 2 at 48..53 hold the kind's 32 tokens in three pages, head
    // 2's still open. Its next vector at 54, after a gap at the port, extends it as the kind's 33rd token and
    // waits for a token free, unless the gap has closed the page. With other_open, a vector of the other kind
    // goes in just ahead of it, and that page's timer is not held.
    task automatic ring_wait(input bit kind, input int idle, input bit other_open, input int gap = 0);
        bit closed = gap >= idle + 2;
        start_case(case_name(other_open ? "ring wait with the other kind open" : "ring wait", kind, idle, gap), kind,
            idle);
        fork
            begin
                for (int p = 16; p < 32; p++)
                    send_vector(kind, 3'd0, 16'(p));
                for (int p = 32; p < 42; p++)
                    send_vector(kind, 3'd1, 16'(p));
                for (int p = 48; p < 54; p++)
                    send_vector(kind, 3'd2, 16'(p));
                if (other_open)
                    send_vector(~kind, 3'd5, 16'd7);
                wait_cycles(gap);
                send_vector(kind, 3'd2, 16'd54);
            end
            hold_and_release(kind, 32, 3'd2, 16'd54, closed, 1'b0, 400, closed, other_open ? 1 : 0);
        join
        expect_idle_close(kind, idle);
    endtask

    // Eight one-token pages of the kind, heads 0 to 7, reach the page limit with head 7's page open. Head 0
    // at the next position, after a gap at the port, opens a page and waits for a page free.
    task automatic page_wait(input bit kind, input int idle, input int gap = 0);
        start_case(case_name("page wait", kind, idle, gap), kind, idle);
        fork
            begin
                for (int h = 0; h < 8; h++)
                    send_vector(kind, 3'(h), 16'd64);
                wait_cycles(gap);
                send_vector(kind, 3'd0, 16'd65);
            end
            hold_and_release(kind, 8, 3'd0, 16'd65, 1'b1, 1'b1, 400, gap >= idle + 2, 0);
        join
        expect_idle_close(kind, idle);
    endtask

    // A gap at the port of IDLE + 2 cycles closes the page and one cycle shorter does not.
    task automatic port_gap(input bit kind, input int idle);
        int markers_before;
        start_case($sformatf("%0s gap at the port, IDLE %0d", kind ? "value" : "key", idle), kind, idle);
        for (int gap = idle + 1; gap <= idle + 2; gap++) begin
            markers_before = markers[kind];
            send_vector(kind, 3'd3, 16'(16 * gap));
            wait_cycles(gap);
            send_vector(kind, 3'd3, 16'(16 * gap + 1));
            wait_cycles(3);
            if (gap == idle + 2) begin
                if (markers[kind] != markers_before + 1)
                    fail($sformatf("%0d close markers after a gap of %0d, expected 1", markers[kind] - markers_before,
                        gap));
                if (first_open[kind] != 1'b1)
                    fail($sformatf("vector after a gap of %0d extends the page", gap));
            end else begin
                if (markers[kind] != markers_before)
                    fail($sformatf("%0d close markers after a gap of %0d, expected none", markers[kind] - markers_before,
                        gap));
                if (first_open[kind] != 1'b0)
                    fail($sformatf("vector after a gap of %0d opens a page", gap));
            end
            expect_idle_close(kind, idle);
        end
        $display("%0s: one close after a gap of %0d, none after %0d", test_name, idle + 2, idle + 1);
    endtask

    initial begin
        #400000;
        fail("timeout");
        $display("ingress ring wait unit: FAIL (timeout)");
        $finish;
    end

    int idles [3] = '{50, 1, 3};

    initial begin
        foreach (idles[i]) begin
            ring_wait(1'b0, idles[i], 1'b0);
            page_wait(1'b0, idles[i]);
            port_gap(1'b0, idles[i]);
        end
        ring_wait(1'b1, 3, 1'b0);
        page_wait(1'b1, 1);
        ring_wait(1'b0, 50, 1'b1);

        // gaps at the port ahead of the vector that waits, on either side of the closing length
        foreach (idles[i]) begin
            for (int gap = idles[i] + 1; gap <= idles[i] + 3; gap++) begin
                ring_wait(1'b0, idles[i], 1'b0, gap);
                page_wait(1'b1, idles[i], gap);
            end
        end

        test_name = "end";
        if (errors == 0)
            $display("ingress ring wait unit: PASS");
        else
            $display("ingress ring wait unit: FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
