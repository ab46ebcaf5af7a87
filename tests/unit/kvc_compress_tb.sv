// Unit testbench of kvc_compress against an exact integer model of the scale and residues

module kvc_compress_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [4:0]  cfg_key_bias = 5'd0;
    logic [4:0]  cfg_value_bias = 5'd0;
    logic        in_valid = 1'b0;
    logic [63:0] in_data = 64'd0;
    logic [31:0] in_tag = 32'd0;
    wire         out_valid;
    wire  [15:0] out_res;
    wire  [31:0] out_tag;
    wire         out_ol_valid;
    wire  [63:0] out_ol_entry;
    wire         busy;

    always #5 clk = ~clk;

    kvc_compress dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .cfg_key_bias   (cfg_key_bias),
        .cfg_value_bias (cfg_value_bias),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .in_tag         (in_tag),
        .out_valid      (out_valid),
        .out_res        (out_res),
        .out_tag        (out_tag),
        .out_ol_valid   (out_ol_valid),
        .out_ol_entry   (out_ol_entry),
        .busy           (busy)
    );

    typedef struct {
        logic [63:0] data;
        logic [31:0] tag;
        logic [15:0] residues;
        logic [63:0] entry;
    } slot_t;

    slot_t stimulus[$];
    slot_t expected[$];
    longint arrival[$];

    longint cycle = 0;
    longint slots_in = 0;
    longint slots_out = 0;
    int     errors = 0;
    int     checked_beats = 0;
    int     checked_markers = 0;
    int     bubble_percent = 0;
    int     max_fill = 0;
    longint beat_latency_min = 1000;
    longint beat_latency_max = 0;
    longint marker_latency_min = 1000;
    longint marker_latency_max = 0;
    int     residue_histogram[16];
    int     code_subnormal = 0;
    int     code_saturated = 0;
    int     code_special = 0;
    int     code_zero = 0;
    int     residue_ties = 0;

    // exact model

    function automatic longint e4m3_units(int code);
        int exponent;
        int fraction;
        exponent = code >> 3;
        fraction = code & 7;
        if (exponent == 0) begin
            return fraction;
        end
        return longint'(8 + fraction) << (exponent - 1);
    endfunction

    function automatic logic [7:0] model_scale(logic [14:0] magnitude, int bias);
        int exponent;
        int significand;
        int shift;
        int below;
        int result;
        logic [255:0] value;
        logic [255:0] twice;
        logic [255:0] middle;
        exponent = magnitude[14:7];
        significand = 128 + magnitude[6:0];
        if (exponent == 255) begin
            return 8'h7f;
        end
        if (exponent == 0) begin
            return 8'h00;
        end
        // v in units of 2^-9 is significand x 2^shift / 7
        shift = exponent + bias - 125;
        if (shift > 40) begin
            return 8'h7e;
        end
        if (shift < -60) begin
            return 8'h00;
        end
        value = 256'(significand) << (shift + 100);
        below = 0;
        for (int code = 0; code <= 128; code++) begin
            if ((256'(7 * e4m3_units(code)) << 100) <= value) begin
                below = code;
            end
        end
        if (below == 128) begin
            return 8'h7e;
        end
        twice = value << 1;
        middle = 256'(7 * (e4m3_units(below) + e4m3_units(below + 1))) << 100;
        if (twice > middle) begin
            result = below + 1;
        end else if (twice == middle) begin
            result = (below % 2 == 0) ? below : below + 1;
        end else begin
            result = below;
        end
        if (result >= 127) begin
            return 8'h7e;
        end
        return 8'(result);
    endfunction

    function automatic logic [3:0] model_residue(logic [15:0] word, logic [7:0] code, int bias);
        int exponent;
        int shift;
        longint units;
        logic [127:0] numerator;
        logic [127:0] denominator;
        logic [127:0] quotient;
        logic [127:0] remainder;
        int rounded;
        if (code == 8'h00 || code == 8'h7f) begin
            return 4'd0;
        end
        exponent = word[14:7];
        if (exponent == 0) begin
            return 4'd0;
        end
        units = e4m3_units(code);
        // |x| / S = (128 + f) x 2^shift / units
        shift = exponent + bias - 125;
        if (shift > 30) begin
            rounded = 8;
        end else if (shift < -40) begin
            rounded = 0;
        end else begin
            numerator = 128'(128 + word[6:0]) << (shift + 60);
            denominator = 128'(units) << 60;
            quotient = numerator / denominator;
            remainder = numerator % denominator;
            if ((remainder << 1) > denominator) begin
                quotient = quotient + 1;
            end else if ((remainder << 1) == denominator) begin
                residue_ties++;
                if (quotient[0]) begin
                    quotient = quotient + 1;
                end
            end
            rounded = (quotient > 8) ? 8 : int'(quotient);
        end
        if (word[15]) begin
            return 4'(-rounded);
        end
        return 4'((rounded > 7) ? 7 : rounded);
    endfunction

    // group of 32 words to residues and outlier entry
    task automatic model_group(input logic [15:0] words[32], input int bias, output logic [3:0] residues[32], output logic [63:0] entry);
        int first;
        int second;
        int third;
        logic [7:0] code;
        first = 0;
        for (int i = 1; i < 32; i++) begin
            if (words[i][14:0] > words[first][14:0]) first = i;
        end
        second = (first == 0) ? 1 : 0;
        for (int i = 0; i < 32; i++) begin
            if (i != first && words[i][14:0] > words[second][14:0]) second = i;
        end
        third = -1;
        for (int i = 0; i < 32; i++) begin
            if (i != first && i != second) begin
                if (third < 0 || words[i][14:0] > words[third][14:0]) third = i;
            end
        end
        code = model_scale(words[third][14:0], bias);
        if (code == 8'h7f) code_special++;
        else if (code == 8'h7e) code_saturated++;
        else if (code == 8'h00) code_zero++;
        else if (code < 8'h08) code_subnormal++;
        for (int i = 0; i < 32; i++) begin
            if (i == first || i == second) begin
                residues[i] = 4'd0;
            end else begin
                residues[i] = model_residue(words[i], code, bias);
            end
        end
        entry = {8'd0, code, 3'd0, 5'(second), words[second], 3'd0, 5'(first), words[first]};
    endtask

    // stimulus

    function automatic logic [15:0] random_word(int top_exponent, int spread);
        int exponent;
        exponent = top_exponent - $urandom_range(spread, 0);
        if (exponent < 1) exponent = 1;
        if (exponent > 254) exponent = 254;
        return {1'($urandom), 8'(exponent), 7'($urandom)};
    endfunction

    // n x 2^power as BF16, n from 1 to 255
    function automatic logic [15:0] exact_word(bit sign, int n, int power);
        int lead;
        lead = 0;
        for (int b = 0; b < 8; b++) begin
            if (n >= (1 << b)) lead = b;
        end
        return {sign, 8'(lead + power + 127), 7'((n << (7 - lead)) & 127)};
    endfunction

    function automatic void make_group(int mode, int bias, ref logic [15:0] words[32]);
        int top_exponent;
        int levels[5];
        logic [15:0] third;
        logic [7:0] code;
        longint units;
        int limit;
        int step;
        case (mode)
            0: begin
                top_exponent = $urandom_range(150, 90);
                for (int i = 0; i < 32; i++) words[i] = random_word(top_exponent, $urandom_range(12, 0));
                if ($urandom_range(3, 0) == 0) words[$urandom_range(31, 0)] = 16'h0000;
            end
            1: begin
                // few magnitudes, many equal
                for (int k = 0; k < 5; k++) levels[k] = {8'($urandom_range(140, 110)), 7'($urandom)};
                for (int i = 0; i < 32; i++) words[i] = {1'($urandom), 15'(levels[$urandom_range(4, 0)])};
            end
            2: begin
                // zeros and subnormals only, or one or two nonzero
                for (int i = 0; i < 32; i++) words[i] = {1'($urandom), 8'd0, ($urandom_range(1, 0) == 0) ? 7'd0 : 7'($urandom)};
                if ($urandom_range(2, 0) == 0) words[$urandom_range(31, 0)] = random_word(130, 4);
                if ($urandom_range(2, 0) == 0) words[$urandom_range(31, 0)] = random_word(130, 4);
            end
            3: begin
                // infinity and NaN among normal values
                top_exponent = $urandom_range(140, 100);
                for (int i = 0; i < 32; i++) words[i] = random_word(top_exponent, 6);
                for (int k = $urandom_range(4, 1); k > 0; k--) begin
                    case ($urandom_range(3, 0))
                        0: words[$urandom_range(31, 0)] = 16'h7f80;
                        1: words[$urandom_range(31, 0)] = 16'hff80;
                        2: words[$urandom_range(31, 0)] = {1'($urandom), 8'hff, 7'($urandom_range(127, 1))};
                        default: words[$urandom_range(31, 0)] = 16'h7fc0;
                    endcase
                end
            end
            default: begin
                // elements on the half-scale grid, with the exponent of m chosen to
                // give a normal (4), subnormal (5) or saturated (6) scale
                case (mode)
                    4: top_exponent = 123 - bias + $urandom_range(15, 1);
                    5: top_exponent = 123 - bias - $urandom_range(4, 0);
                    default: top_exponent = 123 - bias + $urandom_range(20, 15);
                endcase
                if (top_exponent < 1) top_exponent = 1;
                if (top_exponent > 254) top_exponent = 254;
                third = {8'(top_exponent), 7'($urandom)};
                code = model_scale(third[14:0], bias);
                units = e4m3_units(code);
                for (int i = 0; i < 32; i++) begin
                    if (code == 8'h00 || code == 8'h7e) begin
                        words[i] = {1'($urandom), 15'($urandom_range(third, 0))};
                    end else begin
                        // t x S / 2 with t x units below 256 and no larger than m
                        limit = 255 / units;
                        step = $urandom_range(limit, 0);
                        while (step > 0 && exact_word(1'b0, step * units, -10 - bias)[14:0] > third[14:0]) step--;
                        words[i] = (step == 0) ? 16'h0000 : exact_word(1'($urandom), step * units, -10 - bias);
                    end
                end
                words[$urandom_range(31, 0)] = {1'($urandom), third[14:0]};
                words[$urandom_range(31, 0)] = {1'($urandom), 15'($urandom_range(32639, third))};
                words[$urandom_range(31, 0)] = {1'($urandom), 15'($urandom_range(32639, third))};
            end
        endcase
    endfunction

    task automatic add_vector(int mode_limit);
        logic [15:0] words[32];
        logic [3:0]  residues[32];
        logic [63:0] entry;
        logic        kind;
        logic [2:0]  head;
        logic [15:0] position;
        int          bias;
        slot_t       slot;
        kind = 1'($urandom);
        head = 3'($urandom);
        position = 16'($urandom);
        bias = kind ? cfg_value_bias : cfg_key_bias;
        for (int group = 0; group < 4; group++) begin
            make_group($urandom_range(mode_limit, 0), bias, words);
            model_group(words, bias, residues, entry);
            for (int beat = 0; beat < 8; beat++) begin
                slot.data = {words[4 * beat + 3], words[4 * beat + 2], words[4 * beat + 1], words[4 * beat]};
                slot.residues = {residues[4 * beat + 3], residues[4 * beat + 2], residues[4 * beat + 1], residues[4 * beat]};
                slot.entry = entry;
                slot.tag = {2'b00, 2'b00, (group == 3 && beat == 7) ? 1'($urandom) : 1'b0, (group == 0 && beat == 0) ? 1'($urandom) : 1'b0, 5'(8 * group + beat), position, head, kind, 1'b0};
                stimulus.push_back(slot);
            end
        end
        for (int k = $urandom_range(3, 0) == 0 ? $urandom_range(2, 1) : 0; k > 0; k--) begin
            slot.data = 64'($urandom);
            slot.tag = {2'b00, 2'($urandom), 23'd0, 1'($urandom), 3'($urandom), 1'b1};
            slot.residues = 16'd0;
            slot.entry = 64'd0;
            stimulus.push_back(slot);
        end
    endtask

    // drive

    int burst = 0;

    always @(negedge clk) begin
        bit send;
        slot_t slot;
        send = 1'b0;
        if (rst_n && stimulus.size() != 0) begin
            if (burst > 0) begin
                burst--;
                send = 1'b1;
            end else if ($urandom_range(99, 0) >= bubble_percent) begin
                send = 1'b1;
                if ($urandom_range(15, 0) == 0) burst = $urandom_range(40, 8);
            end
        end
        if (send) begin
            slot = stimulus.pop_front();
            in_valid <= 1'b1;
            in_data <= slot.data;
            in_tag <= slot.tag;
            expected.push_back(slot);
            arrival.push_back(cycle);
        end else begin
            in_valid <= 1'b0;
            in_data <= {4{16'hdead}};
            in_tag <= {31'h7ead_beef, 1'b0};
        end
    end

    // check

    always @(posedge clk) begin
        slot_t  slot;
        longint latency;
        cycle <= cycle + 1;
        if (rst_n) begin
            if (busy !== (slots_in != slots_out)) begin
                $error("busy %b with %0d slots in and %0d out at cycle %0d", busy, slots_in, slots_out, cycle);
                errors++;
            end
            if (int'(dut.u_buffer.count) > max_fill) max_fill = int'(dut.u_buffer.count);
            if (in_valid) slots_in++;
            if (out_valid) begin
                slots_out++;
                if (expected.size() == 0) begin
                    $error("output slot with none expected at cycle %0d", cycle);
                    errors++;
                end else begin
                    slot = expected.pop_front();
                    latency = cycle - arrival.pop_front();
                    if (out_tag !== slot.tag) begin
                        $error("tag %h, expected %h at cycle %0d", out_tag, slot.tag, cycle);
                        errors++;
                    end
                    if (slot.tag[0]) begin
                        checked_markers++;
                        if (latency < marker_latency_min) marker_latency_min = latency;
                        if (latency > marker_latency_max) marker_latency_max = latency;
                        if (out_ol_valid !== 1'b0) begin
                            $error("outlier entry with a marker at cycle %0d", cycle);
                            errors++;
                        end
                    end else begin
                        checked_beats++;
                        if (latency < beat_latency_min) beat_latency_min = latency;
                        if (latency > beat_latency_max) beat_latency_max = latency;
                        for (int lane = 0; lane < 4; lane++) residue_histogram[slot.residues[4 * lane +: 4]]++;
                        if (out_res !== slot.residues) begin
                            $error("residues %h, expected %h, beat %0d data %h at cycle %0d", out_res, slot.residues, slot.tag[25:21], slot.data, cycle);
                            errors++;
                        end
                        if (out_ol_valid !== (slot.tag[23:21] == 3'd7)) begin
                            $error("outlier valid %b at beat %0d, cycle %0d", out_ol_valid, slot.tag[25:21], cycle);
                            errors++;
                        end else if (out_ol_valid && out_ol_entry !== slot.entry) begin
                            $error("outlier entry %h, expected %h at cycle %0d", out_ol_entry, slot.entry, cycle);
                            errors++;
                        end
                    end
                end
            end
        end
    end

    // phases

    task automatic run_phase(int key_bias, int value_bias, int bubbles, int vectors, int mode_limit);
        wait (stimulus.size() == 0 && !busy && expected.size() == 0);
        @(negedge clk);
        cfg_key_bias = 5'(key_bias);
        cfg_value_bias = 5'(value_bias);
        bubble_percent = bubbles;
        for (int v = 0; v < vectors; v++) add_vector(mode_limit);
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // the worked example of the specification: m = 1.5, x = -0.6, B = 0
        begin
            logic [7:0] code;
            code = model_scale(15'h3fc0, 0);
            if (code != 8'h26 || model_residue(16'hbf1a, code, 0) != 4'hd) begin
                $error("model misses the worked example: code %h", code);
                errors++;
            end
        end

        run_phase(0, 31, 0, 40, 6);
        run_phase(31, 0, 30, 40, 6);
        run_phase(0, 0, 80, 20, 6);
        run_phase(31, 31, 10, 20, 6);
        for (int p = 0; p < 6; p++) begin
            run_phase($urandom_range(31, 0), $urandom_range(31, 0), $urandom_range(90, 0), 30, 6);
        end

        // reset with slots inside, then a clean restart
        run_phase(5, 9, 0, 4, 6);
        repeat (40) @(negedge clk);
        rst_n = 1'b0;
        stimulus.delete();
        expected.delete();
        arrival.delete();
        slots_in = 0;
        slots_out = 0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        run_phase(7, 3, 20, 20, 6);

        wait (stimulus.size() == 0 && expected.size() == 0 && !busy);
        repeat (10) @(negedge clk);

        $display("beats checked %0d, markers %0d", checked_beats, checked_markers);
        $display("scales: subnormal %0d, saturated %0d, NaN %0d, zero %0d; residue ties %0d", code_subnormal, code_saturated, code_special, code_zero, residue_ties);
        $display("residues -8 %0d, 7 %0d, 0 %0d", residue_histogram[8], residue_histogram[7], residue_histogram[0]);
        $display("latency: data beats %0d to %0d cycles, markers %0d to %0d cycles", beat_latency_min, beat_latency_max, marker_latency_min, marker_latency_max);
        $display("largest buffer fill %0d", max_fill);
        if (checked_beats < 1000 || residue_histogram[8] == 0 || residue_histogram[7] == 0 || residue_ties == 0 || code_subnormal == 0 || code_saturated == 0 || code_special == 0) begin
            $error("coverage too low");
            errors++;
        end
        if (errors != 0) begin
            $error("FAIL with %0d errors", errors);
        end else begin
            $display("PASS");
        end
        $finish;
    end

    initial begin
        #20000000;
        $error("timeout");
        $finish;
    end

    // The group store holds two groups. These checks stood in the buffer's RTL, where a random start
    // state before the partition's registered reset could fire them; here they run after reset only.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(dut.u_buffer.stats_valid && dut.u_buffer.ready_groups == 2'd2 && !dut.u_buffer.group_done));
            assert (!(dut.u_buffer.scale_valid && dut.u_buffer.ready_groups == 2'd2 && !dut.u_buffer.group_done));
        end
    end

endmodule
