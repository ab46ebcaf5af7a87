// Rotation lanes of the key stream.  A key data beat holds the pairs 2b and
// 2b+1 of its vector.  We look up the sine and cosine of each pair from the
// position in the tag over four stages, then rotate both pairs in five more.
// Values and markers travel beside it unchanged, so every slot takes ROT_LAT
// cycles and the order never changes.
module kvc_rotate (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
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
wire [63:0] data_q [0:ROT_LAT-1];
wire [31:0] tag_q [0:ROT_LAT-1];

wire [14:0] cos_mag [0:1];
wire [14:0] sin_mag [0:1];
wire        cos_neg [0:1];
wire        sin_neg [0:1];
wire [63:0] rotated;
wire [15:0] key_pos;
wire [4:0]  key_pair;
wire [63:0] key_data;

wire [ROT_LAT-1:0] slot_load;
wire [ROT_LAT-1:0] slot_clk;
wire [7:0]  key_load;
wire [7:0]  key_clk;
wire [7:4]  pass_load;
wire [7:4]  pass_clk;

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

// Each slot bank is gated by its stage's valid, and the phase and product banks of
// both pairs by the stage's key flag. A key's data is not used after the products,
// so the data banks of the last four slots load on other beats only. The gates are
// open in reset, so no bank keeps an unknown afterwards.
assign slot_load = {valid_q, in_valid};
assign key_load = {key_q[7:1], in_key};
assign pass_load = valid_q[7:4] & ~key_q[7:4];

generate
    for (stage = 0; stage < ROT_LAT; stage = stage + 1) begin : g_slot_gate
        kvc_clock_gate u_gate (
            .clk     (clk),
            .en      (slot_load[stage] | ~rst_n),
            .scan_en (scan_en),
            .gclk    (slot_clk[stage])
        );
    end

    for (stage = 0; stage < 8; stage = stage + 1) begin : g_key_gate
        kvc_clock_gate u_gate (
            .clk     (clk),
            .en      (key_load[stage] | ~rst_n),
            .scan_en (scan_en),
            .gclk    (key_clk[stage])
        );
    end

    for (stage = 4; stage < 8; stage = stage + 1) begin : g_pass_gate
        kvc_clock_gate u_gate (
            .clk     (clk),
            .en      (pass_load[stage] | ~rst_n),
            .scan_en (scan_en),
            .gclk    (pass_clk[stage])
        );
    end
endgenerate

assign data_q[0] = in_data;
assign tag_q[0] = in_tag;

generate
    for (stage = 1; stage < ROT_LAT; stage = stage + 1) begin : g_stage
        reg [63:0] data;
        reg [31:0] tag;

        if (stage > 4) begin : g_pass
            always @(posedge pass_clk[stage-1]) begin
                data <= data_q[stage-1];
            end
        end else begin : g_key
            always @(posedge slot_clk[stage-1]) begin
                data <= data_q[stage-1];
            end
        end

        always @(posedge slot_clk[stage-1]) begin
            tag <= tag_q[stage-1];
        end

        assign data_q[stage] = data;
        assign tag_q[stage] = tag;
    end
endgenerate

// The phase lookup and the products see zero on value beats, so that they hold still while a value
// vector passes; their banks load on key beats alone.
assign key_pos = in_tag[20:5] & {16{in_key}};
assign key_pair = in_tag[25:21] & {5{in_key}};
assign key_data = data_q[4] & {64{key_q[4]}};

// two pairs a beat
generate
    for (pair = 0; pair < 2; pair = pair + 1) begin : g_pair
        kvc_rope_phase u_phase (
            .stage_clk (key_clk[3:0]),
            .pos       (key_pos),
            .pair      ({key_pair, pair[0]}),
            .cos_mag   (cos_mag[pair]),
            .sin_mag   (sin_mag[pair]),
            .cos_neg   (cos_neg[pair]),
            .sin_neg   (sin_neg[pair])
        );

        kvc_rope_pair u_pair (
            .stage_clk (key_clk[7:4]),
            .x         (key_data[32*pair+15:32*pair]),
            .y         (key_data[32*pair+31:32*pair+16]),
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
always @(posedge slot_clk[ROT_LAT-1]) begin
    out_data <= key_q[ROT_LAT-1] ? rotated : data_q[ROT_LAT-1];
    out_tag <= tag_q[ROT_LAT-1];
end

endmodule
