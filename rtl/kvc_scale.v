// FP8 E4M3 group scale from the third-largest magnitude m and the kind's bias B.
// We round m x 2^B / 7 to nearest even in two stages. The first divides the
// significand by 7 through a constant table (exact quotient and a sticky bit) and
// finds the E4M3 exponent. The second shifts subnormals into place, rounds and
// saturates at 448, and the group buffer registers its result.
module kvc_scale (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        kind,
    input  wire [4:0]  key_bias,
    input  wire [4:0]  value_bias,
    input  wire [14:0] magnitude,
    output wire        code_valid,
    output wire [7:0]  code,
    output wire [4:0]  bias
);

    // The biases come from the register block across the partition, so we
    // sample them here. A new bias applies to groups that end a cycle later.
    reg [4:0] key_bias_sampled;
    reg [4:0] value_bias_sampled;

    always @(posedge clk) begin
        key_bias_sampled <= key_bias;
        value_bias_sampled <= value_bias;
    end

    wire [4:0] group_bias = kind ? value_bias_sampled : key_bias_sampled;
    wire [7:0] exponent = magnitude[14:7];
    wire [6:0] fraction = magnitude[6:0];

    // (128 + f) x 2^7 / 7, or x 2^6 from 224 up, has its leading one at bit 11
    wire [10:0] quotient_table [0:127];
    wire        remainder_table [0:127];

    genvar i;
    generate
        for (i = 0; i < 128; i = i + 1) begin : g_divide
            localparam [14:0] DIVIDEND = (i >= 96) ? ((128 + i) * 64) : ((128 + i) * 128);
            localparam [14:0] QUOTIENT = DIVIDEND / 15'd7;
            assign quotient_table[i] = QUOTIENT[10:0];
            assign remainder_table[i] = (DIVIDEND % 15'd7) != 15'd0;
        end
    endgenerate

    // E4M3 exponent field before rounding, e + B + (f >= 96) - 123, signed
    wire       wide_significand = fraction[6] & fraction[5];
    wire [9:0] scale_exponent = {2'b00, exponent} + {5'b00000, group_bias} + {9'd0, wide_significand} + 10'd901;
    wire [9:0] underflow_shift = 10'd1 - scale_exponent;
    wire       overflow = ~scale_exponent[9] & (scale_exponent[8:4] != 5'd0);
    wire       underflow = scale_exponent[9] | (scale_exponent == 10'd0);
    wire [2:0] shift = ~underflow ? 3'd0 : (underflow_shift[9:3] != 7'd0) ? 3'd7 : underflow_shift[2:0];

    // divide stage
    reg        divide_valid;
    reg [10:0] divide_quotient;
    reg        divide_sticky;
    reg [3:0]  divide_exponent;
    reg [2:0]  divide_shift;
    reg        divide_overflow;
    reg        divide_underflow;
    reg        divide_special;
    reg        divide_zero;
    reg [4:0]  divide_bias;

    always @(posedge clk) begin
        if (!rst_n) begin
            divide_valid <= 1'b0;
        end else begin
            divide_valid <= start;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            divide_quotient <= quotient_table[fraction];
            divide_sticky <= remainder_table[fraction];
            divide_exponent <= scale_exponent[3:0];
            divide_shift <= shift;
            divide_overflow <= overflow;
            divide_underflow <= underflow;
            divide_special <= exponent == 8'hff;
            divide_zero <= exponent == 8'h00;
            divide_bias <= group_bias;
        end
    end

    // align subnormals
    wire [11:0] significand = {1'b1, divide_quotient};
    wire [11:0] shifted = significand >> divide_shift;
    wire [11:0] lost_mask = ~(12'hfff << divide_shift);
    wire        lost = (significand & lost_mask) != 12'd0;

    // round to nearest even; a carry moves into the exponent field by itself
    wire [2:0] kept = shifted[10:8];
    wire       guard = shifted[7];
    wire       sticky = (shifted[6:0] != 7'd0) | lost | divide_sticky;
    wire       round_up = guard & (sticky | kept[0]);
    wire [6:0] unrounded = {divide_underflow ? 4'd0 : divide_exponent, kept};
    wire [7:0] rounded = {1'b0, unrounded} + {7'd0, round_up};

    // the group buffer registers the code
    assign code_valid = divide_valid;
    assign code = divide_special ? 8'h7f : divide_zero ? 8'h00 : (divide_overflow | (rounded >= 8'h7f)) ? 8'h7e : rounded;
    assign bias = divide_bias;

endmodule
