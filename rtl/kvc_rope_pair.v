// Rotation of one BF16 pair (x, y) by a cosine and sine from the table.
// The four products are exact, and each output is the two-term sum of its
// products rounded once to BF16 in kvc_rope_sum.  Both sums of a pair share
// the exponent comparison, because x' and y' take their terms from x and y alike.
module kvc_rope_pair (
    input  wire [3:0]  stage_clk,
    input  wire [15:0] x,
    input  wire [15:0] y,
    input  wire [14:0] cos_mag,
    input  wire [14:0] sin_mag,
    input  wire        cos_neg,
    input  wire        sin_neg,
    output wire [15:0] x_rotated,
    output wire [15:0] y_rotated
);

wire [7:0]  x_exp;
wire [7:0]  y_exp;
wire        x_zero;
wire        y_zero;
wire [7:0]  x_exp_used;
wire [7:0]  y_exp_used;
wire [8:0]  exp_diff;
wire        exp_swap;
wire [8:0]  exp_distance;
wire [5:0]  shift_value;

reg  [22:0] xc_product;
reg  [22:0] xs_product;
reg  [22:0] yc_product;
reg  [22:0] ys_product;
reg         xc_neg;
reg         xs_neg;
reg         yc_neg;
reg         minus_ys_neg;
reg         x_zero_q;
reg         y_zero_q;
reg         special;
reg         swap;
reg  [5:0]  shift;
reg  [7:0]  exp_max;

// operand decode, exponent 0 counts as zero
assign x_exp = x[14:7];
assign y_exp = y[14:7];
assign x_zero = (x_exp == 8'd0);
assign y_zero = (y_exp == 8'd0);

// a zero term takes the other exponent, so it never sets the alignment
assign x_exp_used = x_zero ? y_exp : x_exp;
assign y_exp_used = y_zero ? x_exp : y_exp;
assign exp_diff = {1'b0, x_exp_used} - {1'b0, y_exp_used};
assign exp_swap = exp_diff[8];
assign exp_distance = exp_swap ? (9'd0 - exp_diff) : exp_diff;
assign shift_value = (exp_distance > 9'd32) ? 6'd32 : exp_distance[5:0];

// products and term signs
always @(posedge stage_clk[0]) begin
    xc_product <= {1'b1, x[6:0]} * cos_mag;
    xs_product <= {1'b1, x[6:0]} * sin_mag;
    yc_product <= {1'b1, y[6:0]} * cos_mag;
    ys_product <= {1'b1, y[6:0]} * sin_mag;
    xc_neg <= x[15] ^ cos_neg;
    xs_neg <= x[15] ^ sin_neg;
    yc_neg <= y[15] ^ cos_neg;
    minus_ys_neg <= ~(y[15] ^ sin_neg);
    x_zero_q <= x_zero;
    y_zero_q <= y_zero;
    special <= (x_exp == 8'hFF) | (y_exp == 8'hFF);
    swap <= exp_swap;
    shift <= shift_value;
    exp_max <= exp_swap ? y_exp_used : x_exp_used;
end

// x' = x c - y s
kvc_rope_sum u_x_sum (
    .stage_clk (stage_clk[3:1]),
    .a_mag     (xc_product),
    .a_neg     (xc_neg),
    .a_zero    (x_zero_q),
    .b_mag     (ys_product),
    .b_neg     (minus_ys_neg),
    .b_zero    (y_zero_q),
    .swap      (swap),
    .shift     (shift),
    .exp_max   (exp_max),
    .special   (special),
    .result    (x_rotated)
);

// y' = x s + y c
kvc_rope_sum u_y_sum (
    .stage_clk (stage_clk[3:1]),
    .a_mag     (xs_product),
    .a_neg     (xs_neg),
    .a_zero    (x_zero_q),
    .b_mag     (yc_product),
    .b_neg     (yc_neg),
    .b_zero    (y_zero_q),
    .swap      (swap),
    .shift     (shift),
    .exp_max   (exp_max),
    .special   (special),
    .result    (y_rotated)
);

endmodule
