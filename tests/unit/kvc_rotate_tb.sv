// Unit testbench of the rotation lanes against an exact integer model.
module kvc_rotate_tb;

localparam longint ROT_LAT = 9;
localparam real PI = 3.14159265358979323846;

logic        clk = 1'b0;
logic        rst_n = 1'b0;
logic        in_valid = 1'b0;
logic [63:0] in_data = '0;
logic [31:0] in_tag = '0;
logic        out_valid;
logic [63:0] out_data;
logic [31:0] out_tag;

kvc_rotate dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_tag   (out_tag)
);

always #5 clk = ~clk;

// tables from their definitions, in double precision
longint freq_table [64];
longint quarter_table [128];

// result classes seen by the model
int count_nan;
int count_zero;
int count_overflow;
int count_underflow;
int count_min_normal;
int count_tie;
int count_tie_up;
int count_sticky_tie;
int count_deep_cancel;
int deepest_cancel;
int count_rotated;
int count_passed;
int errors;

typedef struct {
    longint      cycle;
    logic [63:0] data;
    logic [31:0] tag;
} slot_t;

slot_t pending [$];
slot_t stimulus [$];
longint cycle = 0;

function automatic void make_tables();
    for (int i = 0; i < 64; i++) begin
        freq_table[i] = longint'($floor(16777216.0 * $pow(10000.0, -i / 64.0) / (2.0 * PI) + 0.5));
    end
    for (int k = 0; k < 128; k++) begin
        quarter_table[k] = longint'($floor(32768.0 * $sin((2 * k + 1) * PI / 512.0) + 0.5));
    end
endfunction

// cosine and sine of pair i at position p, signed, in units of 2^-15
function automatic void sincos(input int pos, input int pair, output longint cosine, output longint sine);
    longint phase;
    int quadrant;
    int index;
    phase = (longint'(pos) * freq_table[pair]) % 64'd16777216;
    quadrant = int'(phase >> 22);
    index = int'((phase >> 15) & 127);
    case (quadrant)
        0: begin
            sine = quarter_table[index];
            cosine = quarter_table[127 - index];
        end
        1: begin
            sine = quarter_table[127 - index];
            cosine = -quarter_table[index];
        end
        2: begin
            sine = -quarter_table[index];
            cosine = -quarter_table[127 - index];
        end
        default: begin
            sine = -quarter_table[127 - index];
            cosine = quarter_table[index];
        end
    endcase
endfunction

function automatic int lead_one(input logic [299:0] value);
    for (int b = 299; b >= 0; b--) begin
        if (value[b]) return b;
    end
    return -1;
endfunction

// (-1)^neg1 mag1 2^(exp1-149) + (-1)^neg2 mag2 2^(exp2-149), rounded once to BF16
function automatic logic [15:0] round_terms(input bit neg1, input longint mag1, input int exp1,
                                            input bit neg2, input longint mag2, input int exp2);
    logic signed [299:0] term1;
    logic signed [299:0] term2;
    logic signed [299:0] total;
    logic [299:0] magnitude;
    logic [299:0] rest;
    logic [299:0] half;
    int low_exp;
    int lead;
    int biased;
    int mantissa;
    int term_lead;
    bit sign;
    bit up;

    if (mag1 == 0 && mag2 == 0) begin
        count_zero++;
        return 16'h0000;
    end
    if (mag1 == 0) low_exp = exp2;
    else if (mag2 == 0) low_exp = exp1;
    else low_exp = (exp1 < exp2) ? exp1 : exp2;

    term1 = '0;
    term2 = '0;
    if (mag1 != 0) term1 = 300'(mag1) << (exp1 - low_exp);
    if (mag2 != 0) term2 = 300'(mag2) << (exp2 - low_exp);
    term_lead = (lead_one(term1) > lead_one(term2)) ? lead_one(term1) : lead_one(term2);
    if (neg1) term1 = -term1;
    if (neg2) term2 = -term2;
    total = term1 + term2;
    if (total == 0) begin
        count_zero++;
        return 16'h0000;
    end
    sign = total < 0;
    magnitude = sign ? -total : total;
    lead = lead_one(magnitude);
    if (term_lead - lead >= 8) count_deep_cancel++;
    if (term_lead - lead > deepest_cancel) deepest_cancel = term_lead - lead;

    biased = lead + low_exp - 22;
    up = 1'b0;
    if (lead >= 8) begin
        mantissa = int'(magnitude >> (lead - 7));
        rest = magnitude & ((300'd1 << (lead - 7)) - 1);
        half = 300'd1 << (lead - 8);
        up = (rest > half) || (rest == half && mantissa[0]);
        if (rest == half) begin
            count_tie++;
            if (up) count_tie_up++;
        end
        if (rest != half && (rest >> 8) == (half >> 8) && lead >= 24) count_sticky_tie++;
    end else begin
        mantissa = int'(magnitude << (7 - lead));
    end
    mantissa += int'(up);
    if (mantissa == 256) begin
        mantissa = 128;
        biased++;
        if (biased == 1) count_min_normal++;
    end
    if (biased >= 255) begin
        count_overflow++;
        return {sign, 15'h7F80};
    end
    if (biased <= 0) begin
        count_underflow++;
        return {sign, 15'h0000};
    end
    return {sign, biased[7:0], mantissa[6:0]};
endfunction

function automatic logic [31:0] rotate_pair(input logic [15:0] x, input logic [15:0] y,
                                            input longint cosine, input longint sine);
    int x_exp;
    int y_exp;
    longint x_sig;
    longint y_sig;
    longint cos_mag;
    longint sin_mag;
    logic [15:0] x_new;
    logic [15:0] y_new;
    x_exp = int'(x[14:7]);
    y_exp = int'(y[14:7]);
    if (x_exp == 255 || y_exp == 255) begin
        count_nan++;
        return 32'h7FC0_7FC0;
    end
    x_sig = (x_exp == 0) ? 0 : longint'({1'b1, x[6:0]});
    y_sig = (y_exp == 0) ? 0 : longint'({1'b1, y[6:0]});
    cos_mag = (cosine < 0) ? -cosine : cosine;
    sin_mag = (sine < 0) ? -sine : sine;
    // x' = x c - y s
    x_new = round_terms(x[15] ^ (cosine < 0), x_sig * cos_mag, x_exp,
                        ~(y[15] ^ (sine < 0)), y_sig * sin_mag, y_exp);
    // y' = x s + y c
    y_new = round_terms(x[15] ^ (sine < 0), x_sig * sin_mag, x_exp,
                        y[15] ^ (cosine < 0), y_sig * cos_mag, y_exp);
    return {y_new, x_new};
endfunction

function automatic logic [63:0] expected_data(input logic [63:0] data, input logic [31:0] tag);
    logic [63:0] result;
    longint cosine;
    longint sine;
    int pair;
    if (tag[0] || tag[1]) begin
        count_passed++;
        return data;
    end
    count_rotated++;
    for (int local_pair = 0; local_pair < 2; local_pair++) begin
        pair = 2 * int'(tag[25:21]) + local_pair;
        sincos(int'(tag[20:5]), pair, cosine, sine);
        result[32*local_pair +: 32] = rotate_pair(data[32*local_pair +: 16], data[32*local_pair+16 +: 16],
                                                  cosine, sine);
    end
    return result;
endfunction

// stimulus helpers
function automatic logic [31:0] key_tag(input int pos, input int beat);
    logic [31:0] tag;
    tag = $urandom;
    tag[31:30] = 2'b00;
    tag[1:0] = 2'b00;
    tag[20:5] = 16'(pos);
    tag[25:21] = 5'(beat);
    return tag;
endfunction

function automatic logic [15:0] bf16(input int sign, input int exponent, input int fraction);
    return {sign[0], 8'(exponent), 7'(fraction)};
endfunction

function automatic logic [15:0] random_bf16();
    int mode;
    mode = $urandom_range(0, 99);
    if (mode < 60) return bf16($urandom_range(0, 1), $urandom_range(112, 142), $urandom_range(0, 127));
    if (mode < 78) return bf16($urandom_range(0, 1), $urandom_range(1, 254), $urandom_range(0, 127));
    if (mode < 82) return bf16($urandom_range(0, 1), 0, 0);
    if (mode < 86) return bf16($urandom_range(0, 1), 0, $urandom_range(1, 127));
    if (mode < 88) return bf16($urandom_range(0, 1), 255, 0);
    if (mode < 90) return bf16($urandom_range(0, 1), 255, $urandom_range(1, 127));
    if (mode < 95) return bf16($urandom_range(0, 1), $urandom_range(248, 254), $urandom_range(0, 127));
    return bf16($urandom_range(0, 1), $urandom_range(1, 10), $urandom_range(0, 127));
endfunction

// y close to x c / s (or -x s / c), so that one output cancels deeply
function automatic logic [15:0] cancelling_partner(input logic [15:0] x, input longint cosine, input longint sine,
                                                   input int for_y_output);
    longint numerator;
    longint divisor;
    longint target;
    longint best_error;
    logic [15:0] best;
    int x_exp;
    bit negative;
    numerator = (for_y_output != 0) ? sine : cosine;
    divisor = (for_y_output != 0) ? cosine : sine;
    negative = x[15] ^ (cosine < 0) ^ (sine < 0) ^ (for_y_output != 0);
    if (numerator < 0) numerator = -numerator;
    if (divisor < 0) divisor = -divisor;
    x_exp = int'(x[14:7]);
    target = longint'({1'b1, x[6:0]}) * numerator;
    best_error = -1;
    best = 16'h0000;
    for (int shift = -9; shift <= 9; shift++) begin
        for (int y_sig = 128; y_sig < 256; y_sig++) begin
            longint left;
            longint right;
            longint error;
            left = (shift >= 0) ? (target << shift) : target;
            right = (shift >= 0) ? (y_sig * divisor) : ((y_sig * divisor) << -shift);
            error = (left > right) ? left - right : right - left;
            // errors compared at the scale of the terms
            if (shift < 0) error = error >>> -shift;
            if (x_exp - shift >= 1 && x_exp - shift <= 254 && (best_error < 0 || error < best_error)) begin
                best_error = error;
                best = {negative, 8'(x_exp - shift), 7'(y_sig)};
            end
        end
    end
    return best;
endfunction

function automatic bit is_tie(input longint product);
    int lead;
    longint rest;
    lead = lead_one(300'(product));
    if (lead < 8) return 1'b0;
    rest = product & ((64'd1 << (lead - 7)) - 1);
    return rest == (64'd1 << (lead - 8));
endfunction

task automatic push(input logic [63:0] data, input logic [31:0] tag);
    slot_t slot;
    slot.cycle = 0;
    slot.data = data;
    slot.tag = tag;
    stimulus.push_back(slot);
endtask

task automatic push_key(input int pos, input int beat, input logic [15:0] x0, input logic [15:0] y0,
                        input logic [15:0] x1, input logic [15:0] y1);
    push({y1, x1, y0, x0}, key_tag(pos, beat));
endtask

task automatic directed();
    logic [15:0] specials [8];
    logic [15:0] x;
    logic [15:0] y;
    longint cosine;
    longint sine;
    int found;

    // zeros and subnormals count as zero
    specials = '{16'h0000, 16'h8000, 16'h0001, 16'h807F, 16'h0040, 16'h3F80, 16'hBF80, 16'h4049};
    for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
            push_key($urandom, $urandom_range(0, 31), specials[i], specials[j], specials[j], specials[i]);
        end
    end

    // infinity and NaN in either input
    specials = '{16'h7F80, 16'hFF80, 16'h7FC0, 16'hFFC1, 16'h7F81, 16'h0000, 16'h3F80, 16'h0001};
    for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
            push_key($urandom, $urandom_range(0, 31), specials[i], specials[j], specials[j], specials[i]);
        end
    end

    // position 0 gives c = 32767/32768: the smallest normal rounds back up to itself
    push_key(0, 0, 16'h0080, 16'h0000, 16'h0000, 16'h8080);
    push_key(0, 7, 16'h00FF, 16'h0000, 16'h8081, 16'h0000);

    // underflow to signed zero and overflow to signed infinity
    for (int n = 0; n < 64; n++) begin
        push_key($urandom, $urandom_range(0, 31), bf16($urandom_range(0, 1), 1, $urandom), bf16($urandom_range(0, 1), 1, $urandom),
                 bf16($urandom_range(0, 1), $urandom_range(1, 2), $urandom), 16'h0000);
        push_key($urandom, $urandom_range(0, 31), 16'h7F7F, 16'h7F7F, 16'hFF7F, 16'h7F7F);
        push_key($urandom, $urandom_range(0, 31), bf16($urandom_range(0, 1), 254, $urandom), bf16($urandom_range(0, 1), 254, $urandom),
                 bf16($urandom_range(0, 1), 254, $urandom), bf16($urandom_range(0, 1), 253, $urandom));
    end

    // ties of a single product, then the same with a tiny second term that decides them
    found = 0;
    for (int attempt = 0; attempt < 20000 && found < 96; attempt++) begin
        int pos;
        int beat;
        pos = $urandom_range(0, 65535);
        beat = $urandom_range(0, 31);
        sincos(pos, 2 * beat, cosine, sine);
        for (int sig = 128; sig < 256; sig++) begin
            if (is_tie(longint'(sig) * (cosine < 0 ? -cosine : cosine))) begin
                x = bf16($urandom_range(0, 1), $urandom_range(100, 150), sig);
                y = 16'h0000;
                if (found % 3 == 1) y = bf16($urandom_range(0, 1), int'(x[14:7]) - $urandom_range(24, 40), $urandom);
                if (found % 3 == 2) y = bf16($urandom_range(0, 1), int'(x[14:7]) - $urandom_range(8, 23), $urandom);
                push_key(pos, beat, x, y, random_bf16(), random_bf16());
                found++;
                break;
            end
        end
    end

    // deep cancellation in either output
    for (int n = 0; n < 400; n++) begin
        int pos;
        int beat;
        int for_y;
        pos = $urandom_range(0, 65535);
        beat = $urandom_range(0, 31);
        for_y = n % 2;
        sincos(pos, 2 * beat, cosine, sine);
        x = bf16($urandom_range(0, 1), $urandom_range(20, 230), $urandom);
        y = cancelling_partner(x, cosine, sine, for_y);
        push_key(pos, beat, x, y, random_bf16(), random_bf16());
    end

    // every pair at the extreme positions
    for (int beat = 0; beat < 32; beat++) begin
        push_key(0, beat, random_bf16(), random_bf16(), random_bf16(), random_bf16());
        push_key(1, beat, random_bf16(), random_bf16(), random_bf16(), random_bf16());
        push_key(65535, beat, random_bf16(), random_bf16(), random_bf16(), random_bf16());
        push_key(32768, beat, random_bf16(), random_bf16(), random_bf16(), random_bf16());
    end

    // values and markers carry any pattern unchanged
    for (int n = 0; n < 32; n++) begin
        logic [31:0] tag;
        tag = key_tag($urandom, $urandom_range(0, 31));
        tag[1] = 1'b1;
        push({specials[n % 8], 16'h0001, 16'h7F80, 16'h8000}, tag);
        tag = key_tag($urandom, $urandom_range(0, 31));
        tag[0] = 1'b1;
        tag[1] = n[0];
        push({$urandom, $urandom}, tag);
    end
endtask

task automatic random_slots(input int count);
    for (int n = 0; n < count; n++) begin
        logic [31:0] tag;
        logic [63:0] data;
        int kind;
        longint cosine;
        longint sine;
        tag = key_tag($urandom, $urandom_range(0, 31));
        kind = $urandom_range(0, 99);
        if (kind < 5) tag[0] = 1'b1;
        if (kind >= 5 && kind < 30) tag[1] = 1'b1;
        tag[1] = tag[1] | (kind < 3);
        data = {random_bf16(), random_bf16(), random_bf16(), random_bf16()};
        if (!tag[0] && !tag[1] && $urandom_range(0, 9) == 0) begin
            sincos(int'(tag[20:5]), 2 * int'(tag[25:21]) + 1, cosine, sine);
            data[47:32] = bf16($urandom_range(0, 1), $urandom_range(10, 240), $urandom);
            data[63:48] = cancelling_partner(data[47:32], cosine, sine, int'($urandom_range(0, 1)));
        end
        push(data, tag);
    end
endtask

// compare at the falling edge, then drive the next slot
always @(negedge clk) begin
    if (rst_n) begin
        if (out_valid) begin
            if (pending.size() == 0) begin
                $error("output without input at cycle %0d", cycle);
                errors++;
            end else begin
                slot_t want;
                want = pending.pop_front();
                if (want.cycle + ROT_LAT != cycle) begin
                    $error("latency %0d, expected %0d", cycle - want.cycle, ROT_LAT);
                    errors++;
                end
                if (out_tag !== want.tag || out_data !== want.data) begin
                    $error("cycle %0d tag %h: got %h, expected %h (input %h)", cycle, want.tag, out_data,
                           want.data, want.cycle);
                    errors++;
                end
            end
        end else if (pending.size() != 0 && pending[0].cycle + ROT_LAT <= cycle) begin
            $error("missing output at cycle %0d", cycle);
            errors++;
            void'(pending.pop_front());
        end
    end
end

int bubble_percent = 20;

initial begin
    int slots;
    make_tables();
    if (freq_table[0] != 2670177 || quarter_table[0] != 201 || quarter_table[127] != 32767) begin
        $fatal(1, "table check failed: FREQ[0] %0d, T[0] %0d, T[127] %0d", freq_table[0], quarter_table[0],
               quarter_table[127]);
    end
    if (!$value$plusargs("slots=%d", slots)) slots = 20000;
    void'($value$plusargs("bubbles=%d", bubble_percent));

    directed();
    random_slots(slots);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (stimulus.size() != 0) begin
        @(negedge clk);
        if ($urandom_range(0, 99) < bubble_percent) begin
            in_valid = 1'b0;
            in_data = {$urandom, $urandom};
            in_tag = $urandom;
        end else begin
            slot_t slot;
            slot = stimulus.pop_front();
            in_valid = 1'b1;
            in_data = slot.data;
            in_tag = slot.tag;
            slot.cycle = cycle;
            slot.data = expected_data(slot.data, slot.tag);
            pending.push_back(slot);
        end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (int'(ROT_LAT) + 2) @(negedge clk);

    $display("rotated %0d, passed %0d; NaN %0d, zero %0d, overflow %0d, underflow %0d, min normal by rounding %0d",
             count_rotated, count_passed, count_nan, count_zero, count_overflow, count_underflow, count_min_normal);
    $display("ties %0d (%0d up), ties decided by sticky %0d, deep cancellations %0d (deepest %0d bits)",
             count_tie, count_tie_up, count_sticky_tie, count_deep_cancel, deepest_cancel);
    if (count_nan == 0 || count_zero == 0 || count_overflow == 0 || count_underflow == 0 || count_min_normal == 0 ||
        count_tie == 0 || count_tie_up == 0 || count_tie == count_tie_up || count_sticky_tie == 0 ||
        count_deep_cancel == 0 || count_passed == 0) begin
        $error("a special case was not reached");
        errors++;
    end
    if (pending.size() != 0) begin
        $error("%0d slots still pending", pending.size());
        errors++;
    end
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
end

always @(posedge clk) cycle <= cycle + 1;

endmodule
