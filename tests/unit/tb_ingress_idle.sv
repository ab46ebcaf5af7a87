// Unit test of ingress: pages that the idle timer closes, with pauses inside and between vectors
`timescale 1ns / 1ps

module tb_ingress_idle;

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

    always @(posedge clk)
        cycle <= cycle + 1;

    function void fail(input string what);
        errors++;
        $error("%0s: %0s at cycle %0d", test_name, what, cycle);
    endfunction

    // Pages of the test's kind as the packer would count them: a beat 0 with the open flag starts one,
    // another beat 0 adds a token, and a marker for the kind ends it.
    localparam bit KIND = 1'b0;
    localparam bit [2:0] HEAD = 3'd3;

    int page_start [$];
    int page_tokens [$];
    int markers = 0;
    int beats_out = 0;
    int last_beat_cycle = 0;
    int marker_cycle = -1;
    int opens_seen = 0;
    int tokens_seen = 0;

    function automatic string pages_text;
        string text = "";
        for (int i = 0; i < page_start.size(); i++)
            text = {text, $sformatf(" [%0d x%0d]", page_start[i], page_tokens[i])};
        return (text == "") ? " none" : text;
    endfunction

    always @(negedge clk) begin
        if (rst_n && out_valid) begin
            if (out_tag[0]) begin
                if (out_tag[28 + KIND]) begin
                    markers++;
                    marker_cycle = cycle;
                end
            end else if (out_tag[1] == KIND) begin
                beats_out++;
                if (out_tag[25:21] == 5'd0) begin
                    tokens_seen++;
                    if (out_tag[26]) begin
                        page_start.push_back(out_tag[20:5]);
                        page_tokens.push_back(1);
                        opens_seen++;
                    end else if (page_tokens.size() == 0) begin
                        fail($sformatf("vector at %0d extends a page that never opened", out_tag[20:5]));
                    end else begin
                        page_tokens[page_tokens.size() - 1]++;
                    end
                end
                if (out_tag[25:21] == 5'd31)
                    last_beat_cycle = cycle;
            end
        end
    end

    // Every page that opens, and every token, is freed a cycle later, so that neither limit holds a
    // vector back.
    initial begin
        int freed = 0;
        int tokens_freed = 0;
        forever begin
            @(negedge clk);
            free_valid = 1'b0;
            token_free_valid = 1'b0;
            if (freed < opens_seen) begin
                free_valid = 1'b1;
                freed++;
            end
            if (tokens_freed < tokens_seen) begin
                token_free_valid = 1'b1;
                token_free_kind = KIND;
                tokens_freed++;
            end
        end
    end

    // One vector of 32 beats, with in_valid low for pause cycles after beat pause_after.
    task automatic send_vector(input bit [15:0] pos, input int pause_after = -1, input int pause = 0);
        for (int b = 0; b < 32; b++) begin
            in_valid = 1'b1;
            in_data = {$urandom, $urandom};
            in_kv = (b == 0) ? KIND : 1'($urandom);
            in_head = (b == 0) ? HEAD : 3'($urandom);
            in_pos = (b == 0) ? pos : 16'($urandom);
            in_last = b == 31;
            while (!in_ready)
                @(negedge clk);
            @(negedge clk);
            if (b == pause_after && pause > 0) begin
                in_valid = 1'b0;
                repeat (pause)
                    @(negedge clk);
            end
        end
        in_valid = 1'b0;
    endtask

    task automatic wait_cycles(input int cycles);
        repeat (cycles)
            @(negedge clk);
    endtask

    task automatic start_test(input string name, input int idle);
        test_name = name;
        cfg_idle_cycles = 16'(idle);
        page_start.delete();
        page_tokens.delete();
        markers = 0;
        beats_out = 0;
        marker_cycle = -1;
        wait_cycles(2);
    endtask

    // After the last vector the page closes by the timer, IDLE + 3 cycles after its last beat's slot.
    task automatic finish_test(input int idle);
        int earlier = markers;
        wait_cycles(idle + 12);
        if (markers != earlier + 1)
            fail($sformatf("%0d close markers after the last vector, expected 1", markers - earlier));
        else if (marker_cycle - last_beat_cycle != idle + 3)
            fail($sformatf("idle close %0d cycles after the last beat, expected IDLE + 3 = %0d",
                marker_cycle - last_beat_cycle, idle + 3));
        if (beats_out != 96)
            fail($sformatf("%0d beats out, expected 96", beats_out));
    endtask

    // Three vectors at p, p + 1 and p + 2 with a pause inside one of them, which must stay one page.
    task automatic pause_in_vector(input int idle, input int pause_after, input int pause, input bit [15:0] pos,
                                   input int paused = 2);
        start_test($sformatf("IDLE %0d, pause of %0d after beat %0d of vector %0d", idle, pause, pause_after, paused),
            idle);
        for (int v = 1; v <= 3; v++)
            send_vector(pos + 16'(v - 1), (v == paused) ? pause_after : -1, pause);
        wait_cycles(3);
        if (markers != 0)
            fail($sformatf("%0d close markers between the vectors or just after the last", markers));
        if (page_start.size() != 1 || page_start[0] != pos || page_tokens[0] != 3)
            fail($sformatf("pages%0s, expected [%0d x3]", pages_text(), pos));
        finish_test(idle);
    endtask

    // Two vectors, a gap of idle cycles at the port, and a third, which opens a new page when the gap
    // is IDLE + 2 or longer.
    task automatic gap_between_vectors(input int idle, input int gap, input bit [15:0] pos, output bit split);
        bit split_expected = gap >= idle + 2;
        start_test($sformatf("IDLE %0d, gap of %0d between vectors", idle, gap), idle);
        send_vector(pos);
        send_vector(pos + 16'd1);
        wait_cycles(gap);
        send_vector(pos + 16'd2);
        wait_cycles(3);
        split = markers != 0;
        if (split_expected) begin
            if (markers != 1)
                fail($sformatf("%0d close markers between the vectors, expected 1", markers));
            if (page_start.size() != 2 || page_start[0] != pos || page_tokens[0] != 2 || page_start[1] != pos + 2 ||
                    page_tokens[1] != 1)
                fail($sformatf("pages%0s, expected [%0d x2] [%0d x1]", pages_text(), pos, pos + 2));
        end else begin
            if (markers != 0)
                fail($sformatf("%0d close markers between the vectors, expected none", markers));
            if (page_start.size() != 1 || page_start[0] != pos || page_tokens[0] != 3)
                fail($sformatf("pages%0s, expected [%0d x3]", pages_text(), pos));
        end
        finish_test(idle);
    endtask

    initial begin
        #400000;
        fail("timeout");
        $display("ingress idle unit: FAIL (timeout)");
        $finish;
    end

    initial begin
        int idles [4] = '{1, 3, 10, 71};
        int beats [5] = '{0, 1, 15, 29, 30};
        int window = 1;
        int shortest;
        bit split;

        repeat (4)
            @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(3);

        // long pause after beats across the vector
        foreach (beats[i]) begin
            pause_in_vector(71, beats[i], 234, 16'(16 * window + 4));
            window++;
        end

        // the same pause in the first and the last vector
        pause_in_vector(71, 30, 234, 16'(16 * window + 4), 1);
        window++;
        pause_in_vector(71, 30, 234, 16'(16 * window + 4), 3);
        window++;

        // shortest and longer pauses before beat 31
        foreach (idles[i]) begin
            pause_in_vector(idles[i], 30, idles[i] + 1, 16'(16 * window + 2));
            window++;
            pause_in_vector(idles[i], 30, 3 * idles[i] + 20, 16'(16 * window + 9));
            window++;
            pause_in_vector(idles[i], 15, idles[i] + 1, 16'(16 * window));
            window++;
        end

        // gaps between vectors on either side of the closing length
        foreach (idles[i]) begin
            shortest = -1;
            for (int gap = (idles[i] > 1) ? idles[i] - 1 : 0; gap <= idles[i] + 4; gap++) begin
                gap_between_vectors(idles[i], gap, 16'(16 * window + 5), split);
                window++;
                if (split && shortest < 0)
                    shortest = gap;
            end
            $display("IDLE %0d: shortest gap between vectors that closes the page %0d cycles", idles[i], shortest);
        end

        test_name = "end";
        if (errors == 0)
            $display("ingress idle unit: PASS");
        else
            $display("ingress idle unit: FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
