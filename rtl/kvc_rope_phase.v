// Sine and cosine of one rotation pair at a position, four register stages.
// Each stage runs on its own gated clock from the rotation lanes.
module kvc_rope_phase (
    input  wire [3:0]  stage_clk,
    input  wire [15:0] pos,
    input  wire [5:0]  pair,
    output reg  [14:0] cos_mag,
    output reg  [14:0] sin_mag,
    output reg         cos_neg,
    output reg         sin_neg
);

wire [21:0] freq;
reg  [21:0] freq_q;
reg  [15:0] pos_q;
wire [23:0] low_product;
wire [15:0] high_product;

reg  [23:0] low_part;
reg  [15:0] high_part;
wire [23:0] phase;

reg  [1:0]  quadrant;
reg  [6:0]  index;
wire [14:0] cos_value;
wire [14:0] sin_value;

// pos x FREQ mod 2^24, split by position byte
kvc_rope_freq u_freq (
    .pair (pair),
    .freq (freq)
);

always @(posedge stage_clk[0]) begin
    freq_q <= freq;
    pos_q <= pos;
end

assign low_product = pos_q[7:0] * freq_q;
assign high_product = pos_q[15:8] * freq_q[15:0];

always @(posedge stage_clk[1]) begin
    low_part <= low_product;
    high_part <= high_product;
end

assign phase = low_part + {high_part, 8'd0};

always @(posedge stage_clk[2]) begin
    quadrant <= phase[23:22];
    index <= phase[21:15];
end

// quarter-wave lookup, mirrored index in odd quadrants
kvc_rope_table u_cos_table (
    .index (index ^ {7{~quadrant[0]}}),
    .value (cos_value)
);

kvc_rope_table u_sin_table (
    .index (index ^ {7{quadrant[0]}}),
    .value (sin_value)
);

always @(posedge stage_clk[3]) begin
    cos_mag <= cos_value;
    sin_mag <= sin_value;
    cos_neg <= quadrant[1] ^ quadrant[0];
    sin_neg <= quadrant[1];
end

endmodule
