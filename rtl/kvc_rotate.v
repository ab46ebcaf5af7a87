// Rotation lanes of the key stream.  A key data beat holds the pairs 2b and
// 2b+1 of its vector.  We look up the sine and cosine of each pair from the
// position in the tag over four stages, then rotate both pairs in five more.
// Values and markers travel beside it unchanged, so every slot takes ROT_LAT
// cycles and the order never changes.
module kvc_rotate (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire [31:0] in_tag,
    output reg         out_valid,
    output reg  [63:0] out_data,
    output reg  [31:0] out_tag
);

localparam ROT_LAT = 9;

wire        in_key;
reg  [ROT_LAT-1:1] valid_q;
reg  [ROT_LAT-1:1] key_q;
reg  [63:0] data_q [1:ROT_LAT-1];
reg  [31:0] tag_q [1:ROT_LAT-1];

wire [14:0] cos_mag [0:1];
wire [14:0] sin_mag [0:1];
wire        cos_neg [0:1];
wire        sin_neg [0:1];
wire [63:0] rotated;

genvar      stage;
genvar      pair;

// slot pipeline
assign in_key = in_valid & ~in_tag[0] & ~in_tag[1];

always @(posedge clk) begin
    if (~rst_n) begin
        valid_q <= {(ROT_LAT-1){1'b0}};
        key_q <= {(ROT_LAT-1){1'b0}};
        out_valid <= 1'b0;
    end else begin
        valid_q <= {valid_q[ROT_LAT-2:1], in_valid};
        key_q <= {key_q[ROT_LAT-2:1], in_key};
        out_valid <= valid_q[ROT_LAT-1];
    end
end

always @(posedge clk) begin
    if (in_valid) begin
        data_q[1] <= in_data;
        tag_q[1] <= in_tag;
    end
end

generate
    for (stage = 2; stage < ROT_LAT; stage = stage + 1) begin : g_stage
        always @(posedge clk) begin
            if (valid_q[stage-1]) begin
                data_q[stage] <= data_q[stage-1];
                tag_q[stage] <= tag_q[stage-1];
            end
        end
    end
endgenerate

// two pairs a beat
generate
    for (pair = 0; pair < 2; pair = pair + 1) begin : g_pair
        kvc_rope_phase u_phase (
            .clk      (clk),
            .stage_en ({key_q[3:1], in_key}),
            .pos      (in_tag[20:5]),
            .pair     ({in_tag[25:21], pair[0]}),
            .cos_mag  (cos_mag[pair]),
            .sin_mag  (sin_mag[pair]),
            .cos_neg  (cos_neg[pair]),
            .sin_neg  (sin_neg[pair])
        );

        kvc_rope_pair u_pair (
            .clk       (clk),
            .stage_en  (key_q[7:4]),
            .x         (data_q[4][32*pair+15:32*pair]),
            .y         (data_q[4][32*pair+31:32*pair+16]),
            .cos_mag   (cos_mag[pair]),
            .sin_mag   (sin_mag[pair]),
            .cos_neg   (cos_neg[pair]),
            .sin_neg   (sin_neg[pair]),
            .x_rotated (rotated[32*pair+15:32*pair]),
            .y_rotated (rotated[32*pair+31:32*pair+16])
        );
    end
endgenerate

// output bank
always @(posedge clk) begin
    if (valid_q[ROT_LAT-1]) begin
        out_data <= key_q[ROT_LAT-1] ? rotated : data_q[ROT_LAT-1];
        out_tag <= tag_q[ROT_LAT-1];
    end
end

endmodule
