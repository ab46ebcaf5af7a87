// Unit test of the rotation lanes' data gating: phase and product inputs, and the last four slots' data gates
`timescale 1ns / 1ps

module tb_gating_rotate;

    localparam int ROT_LAT = 9;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        in_valid = 1'b0;
    logic [63:0] in_data = '0;
    logic [31:0] in_tag = '0;
    logic        out_valid;
    logic [63:0] out_data;
    logic [31:0] out_tag;

    kvc_rotate dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_tag    (in_tag),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_tag   (out_tag)
    );

    int errors = 0;
    int cycle = 0;

    function automatic void fail(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR at cycle %0d: %s", cycle, what);
    endfunction

    // edges of the data gates of slots 5 to 8, which take the beats of stages 4 to 7
    int pass_edges [4:7] = '{0, 0, 0, 0};

    for (genvar s = 4; s < 8; s++) begin : g_count
        always @(posedge dut.pass_clk[s]) pass_edges[s]++;
    end

    // every stage's beat: valid, key and data, stage 0 being the input
    bit          stage_valid [0:ROT_LAT-1];
    bit          stage_key [0:ROT_LAT-1];
    logic [63:0] stage_data [0:ROT_LAT-1];

    bit checking = 1'b0;
    bit pass_open [4:7];
    int pass_loads [4:7] = '{0, 0, 0, 0};
    int pass_skips [4:7] = '{0, 0, 0, 0};
    int keys_seen = 0;
    int others_seen = 0;
    int reset_cycles = 0;
    int scan_cycles = 0;

    // Inputs change at the falling edge, so what is sampled here holds at the rising edge.
    always @(posedge clk) begin
        stage_valid[0] = in_valid;
        stage_key[0] = in_valid && in_tag[1:0] == 2'b00;
        stage_data[0] = in_data;

        if (checking) begin
            reset_cycles += int'(!rst_n);
            scan_cycles += int'(scan_en);

            // the phase lookup sees the position and pair of a key only
            for (int p = 0; p < 2; p++) begin
                logic [15:0] pos;
                logic [5:0]  pair;
                logic [15:0] x;
                logic [15:0] y;
                pos = (p == 0) ? dut.g_pair[0].u_phase.pos : dut.g_pair[1].u_phase.pos;
                pair = (p == 0) ? dut.g_pair[0].u_phase.pair : dut.g_pair[1].u_phase.pair;
                x = (p == 0) ? dut.g_pair[0].u_pair.x : dut.g_pair[1].u_pair.x;
                y = (p == 0) ? dut.g_pair[0].u_pair.y : dut.g_pair[1].u_pair.y;
                if (stage_key[0] ? (pos !== in_tag[20:5] || pair !== {in_tag[25:21], 1'(p)})
                                 : (pos !== 16'd0 || pair !== {5'd0, 1'(p)}))
                    fail($sformatf("lane %0d phase input pos %h pair %h on %0s beat", p, pos, pair,
                                   stage_key[0] ? "a key" : "another"));

                // the products see the data of a key at stage 4 only
                if (rst_n && (stage_key[4] ? {y, x} !== stage_data[4][32*p +: 32] : {y, x} !== 32'd0))
                    fail($sformatf("lane %0d product operands %h on %0s beat at stage 4", p, {y, x},
                                   stage_key[4] ? "a key" : "another"));
            end
            if (stage_key[0])
                keys_seen++;
            else
                others_seen++;
        end

        for (int s = 4; s < 8; s++)
            pass_open[s] = (stage_valid[s] && !stage_key[s]) || !rst_n || scan_en;

        // advance the stages, which rst_n clears
        for (int s = ROT_LAT - 1; s > 0; s--) begin
            stage_valid[s] = rst_n && stage_valid[s-1];
            stage_key[s] = rst_n && stage_key[s-1];
            if (stage_valid[s-1] || !rst_n || scan_en)
                stage_data[s] = stage_data[s-1];
        end
    end

    // beats in flight for the output check
    typedef struct {
        int          cycle;
        bit          key;
        logic [63:0] data;
        logic [31:0] tag;
    } beat_t;

    beat_t pending [$];

    // Inputs change at the falling edge, so the gates seen here are those of the rising edge just past.
    task automatic check_cycle();
        if (checking) begin
            for (int s = 4; s < 8; s++) begin
                if (pass_edges[s] != int'(pass_open[s]))
                    fail($sformatf("slot %0d data clock: %0d edges, expected %0d", s + 1, pass_edges[s], pass_open[s]));
                if (rst_n && !scan_en) begin
                    if (pass_open[s])
                        pass_loads[s]++;
                    else
                        pass_skips[s]++;
                end
            end
        end
        for (int s = 4; s < 8; s++)
            pass_edges[s] = 0;

        // values and markers leave unchanged, keys with their tag
        if (rst_n && out_valid) begin
            if (pending.size() == 0) begin
                fail("output without input");
            end else begin
                beat_t want;
                want = pending.pop_front();
                if (cycle - want.cycle != ROT_LAT)
                    fail($sformatf("latency %0d", cycle - want.cycle));
                if (out_tag !== want.tag || (!want.key && out_data !== want.data))
                    fail($sformatf("output %h tag %h, expected %h tag %h", out_data, out_tag, want.data, want.tag));
            end
        end
    endtask

    // vectors of keys and of values in turns, markers between them, and bubbles
    int run_left = 0;
    int run_kind = 0;

    task automatic drive();
        logic [31:0] tag;
        tag = $urandom;
        if (run_left == 0) begin
            run_kind = $urandom_range(3, 0);
            run_left = (run_kind == 3) ? 1 : $urandom_range(32, 1);
        end
        in_valid = ($urandom_range(99, 0) >= 15);
        in_data = {$urandom, $urandom};
        if (in_valid) begin
            run_left--;
            case (run_kind)
                0, 1: tag[1:0] = 2'b00;
                2: tag[1:0] = 2'b10;
                default: tag[1:0] = {1'($urandom), 1'b1};
            endcase
        end else if ($urandom_range(1, 0) == 1) begin
            // a bubble whose tag reads as a key's
            tag[1:0] = 2'b00;
        end
        in_tag = tag;
        if (in_valid && rst_n) begin
            beat_t beat;
            beat.cycle = cycle;
            beat.key = tag[1:0] == 2'b00;
            beat.data = in_data;
            beat.tag = tag;
            pending.push_back(beat);
        end
    endtask

    task automatic run(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            cycle++;
            check_cycle();
            drive();
        end
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            cycle++;
            check_cycle();
            in_valid = 1'b0;
        end
    endtask

    initial begin
        idle(2);
        checking = 1'b1;
        idle(4);
        rst_n = 1'b1;
        run(20000);

        // rst_n with beats in every stage
        rst_n = 1'b0;
        pending.delete();
        idle(3);
        rst_n = 1'b1;
        run(5000);

        // shift with the lanes idle
        idle(12);
        scan_en = 1'b1;
        idle(30);
        scan_en = 1'b0;
        run(5000);
        idle(12);

        for (int s = 4; s < 8; s++)
            if (pass_loads[s] < 5000 || pass_skips[s] < 5000)
                fail($sformatf("slot %0d data gate open %0d times and shut %0d times", s + 1, pass_loads[s], pass_skips[s]));
        if (keys_seen < 5000 || others_seen < 5000 || reset_cycles != 7 || scan_cycles != 30 || pending.size() != 0)
            fail($sformatf("%0d key beats, %0d others, %0d cycles in reset, %0d of shift, %0d beats pending",
                           keys_seen, others_seen, reset_cycles, scan_cycles, pending.size()));
        $display("%0d cycles, %0d key beats and %0d others at the phase inputs", cycle, keys_seen, others_seen);
        if (errors != 0)
            $fatal(1, "FAIL tb_gating_rotate: %0d errors", errors);
        $display("PASS tb_gating_rotate");
        $finish;
    end

endmodule
