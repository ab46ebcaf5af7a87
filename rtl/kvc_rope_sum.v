// Sum of two exact products rounded once to BF16, three register stages and
// a rounding step after the last.  The term with the larger exponent sits at
// the top of a 33-bit word, and the other is shifted right with every bit
// below the word folded into a sticky bit.  Nine bits of headroom below the
// larger term make this exact: a sticky bit appears only for a shift of ten
// or more, and because every table entry is at least 201, a nonzero product
// is at least 2^14, so the result then keeps 13 bits above the sticky bit.
module kvc_rope_sum (
    input  wire [2:0]  stage_clk,
    input  wire [22:0] a_mag,
    input  wire        a_neg,
    input  wire        a_zero,
    input  wire [22:0] b_mag,
    input  wire        b_neg,
    input  wire        b_zero,
    input  wire        swap,
    input  wire [5:0]  shift,
    input  wire [7:0]  exp_max,
    input  wire        special,
    output reg  [15:0] result
);

wire [22:0] a_used;
wire [22:0] b_used;
wire [22:0] larger;
wire [22:0] smaller;
wire [63:0] smaller_shifted;

reg  [22:0] larger_q;
reg  [31:0] smaller_kept;
reg         smaller_sticky;
reg         larger_neg;
reg         subtract;
reg  [7:0]  exp_align;
reg         zero_align;
reg         special_align;

wire [32:0] larger_word;
wire [32:0] smaller_word;
wire [33:0] word_sum;
wire [33:0] word_diff;
wire [33:0] word_diff_swapped;

reg  [33:0] magnitude;
reg         sign_add;
reg  [7:0]  exp_add;
reg         zero_add;
reg         special_add;

reg  [5:0]  lead_zeros;
wire [33:0] normalized;
wire [9:0]  exp_normal;

reg  [7:0]  mantissa;
reg         round_bit;
reg         sticky_bit;
reg  [9:0]  exp_round;
reg         sign_round;
reg         zero_round;
reg         special_round;

wire        increment;
wire [8:0]  mantissa_rounded;
wire [9:0]  exp_final;

integer     bit_index;

// align
assign a_used = a_zero ? 23'd0 : a_mag;
assign b_used = b_zero ? 23'd0 : b_mag;
assign larger = swap ? b_used : a_used;
assign smaller = swap ? a_used : b_used;
assign smaller_shifted = {smaller, 41'd0} >> shift;

always @(posedge stage_clk[0]) begin
    larger_q <= larger;
    smaller_kept <= smaller_shifted[63:32];
    smaller_sticky <= |smaller_shifted[31:0];
    larger_neg <= swap ? b_neg : a_neg;
    subtract <= a_neg ^ b_neg;
    exp_align <= exp_max;
    zero_align <= a_zero & b_zero;
    special_align <= special;
end

// add or subtract magnitudes, both differences at once
assign larger_word = {larger_q, 10'd0};
assign smaller_word = {smaller_kept, smaller_sticky};
assign word_sum = {1'b0, larger_word} + {1'b0, smaller_word};
assign word_diff = {1'b0, larger_word} - {1'b0, smaller_word};
assign word_diff_swapped = {1'b0, smaller_word} - {1'b0, larger_word};

always @(posedge stage_clk[1]) begin
    if (~subtract) begin
        magnitude <= word_sum;
    end else if (word_diff[33]) begin
        magnitude <= word_diff_swapped;
    end else begin
        magnitude <= word_diff;
    end
    sign_add <= larger_neg ^ (subtract & word_diff[33]);
    exp_add <= exp_align;
    zero_add <= zero_align;
    special_add <= special_align;
end

// normalize
always @(*) begin
    lead_zeros = 6'd34;
    for (bit_index = 0; bit_index < 34; bit_index = bit_index + 1) begin
        if (magnitude[bit_index]) begin
            lead_zeros = 6'd33 - bit_index[5:0];
        end
    end
end

assign normalized = magnitude << lead_zeros;

// the leading bit at word bit j has the biased exponent j + exp - 32
assign exp_normal = {2'b00, exp_add} + 10'd1 - {4'd0, lead_zeros};

always @(posedge stage_clk[2]) begin
    mantissa <= normalized[33:26];
    round_bit <= normalized[25];
    sticky_bit <= |normalized[24:0];
    exp_round <= exp_normal;
    sign_round <= sign_add;
    zero_round <= zero_add | (magnitude == 34'd0);
    special_round <= special_add;
end

// round to nearest even, then range
assign increment = round_bit & (sticky_bit | mantissa[0]);
assign mantissa_rounded = {1'b0, mantissa} + {8'd0, increment};
assign exp_final = exp_round + {9'd0, mantissa_rounded[8]};

always @(*) begin
    if (special_round) begin
        result = 16'h7FC0;
    end else if (zero_round) begin
        result = 16'h0000;
    end else if (~exp_final[9] & (exp_final[8:0] >= 9'd255)) begin
        result = {sign_round, 15'h7F80};
    end else if (exp_final[9] | (exp_final == 10'd0)) begin
        result = {sign_round, 15'h0000};
    end else begin
        result = {sign_round, exp_final[7:0], mantissa_rounded[6:0]};
    end
end

endmodule
