// Signed 4-bit residues of a released beat against its group's scale.
// We never divide by the scale S. Every element's magnitude is compared with the
// eight thresholds (k + 1/2) S, which are exact small products, and the passed
// thresholds count to the rounded magnitude; a tie passes only at an odd k, so it
// rounds to even. The outlier entry of a group leaves with the group's beat 7.
module kvc_quantizer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire [31:0] in_tag,
    input  wire [15:0] in_value1,
    input  wire [4:0]  in_index1,
    input  wire [15:0] in_value2,
    input  wire [4:0]  in_index2,
    input  wire [7:0]  in_code,
    input  wire [4:0]  in_bias,
    output reg         out_valid,
    output reg  [15:0] out_res,
    output reg  [31:0] out_tag,
    output reg         out_ol_valid,
    output wire [63:0] out_ol_entry,
    output wire        busy
);

    // capture stage
    reg        capture_valid;
    reg [63:0] capture_data;
    reg [31:0] capture_tag;
    reg [4:0]  capture_index1;
    reg [4:0]  capture_index2;
    reg [7:0]  capture_code;
    reg [4:0]  capture_bias;

    // outlier entry, held from beat 7's capture until it leaves
    reg [15:0] entry_value1;
    reg [4:0]  entry_index1;
    reg [15:0] entry_value2;
    reg [4:0]  entry_index2;
    reg [6:0]  entry_code;

    wire in_last = in_valid & ~in_tag[0] & (in_tag[23:21] == 3'd7);

    // Banks are gated by their stage's valid, the outlier entry by beat 7, and the
    // gates are open in reset.
    wire capture_clk;
    wire entry_clk;
    wire align_clk;
    wire compare_clk;
    wire out_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= in_valid;
        end
    end

    always @(posedge capture_clk) begin
        capture_data <= in_data;
        capture_tag <= in_tag;
        capture_index1 <= in_index1;
        capture_index2 <= in_index2;
        capture_code <= in_code;
        capture_bias <= in_bias;
    end

    always @(posedge entry_clk) begin
        entry_value1 <= in_value1;
        entry_index1 <= in_index1;
        entry_value2 <= in_value2;
        entry_index2 <= in_index2;
        entry_code <= in_code[6:0];
    end

    assign out_ol_entry = {9'd0, entry_code, 3'd0, entry_index2, entry_value2, 3'd0, entry_index1, entry_value1};

    // scale as significand x 2^(effective exponent - 10 - B)
    wire [3:0] code_exponent = capture_code[6:3];
    wire       code_subnormal = code_exponent == 4'd0;
    wire [3:0] code_effective = code_subnormal ? 4'd1 : code_exponent;
    wire [3:0] scale_significand = {~code_subnormal, capture_code[2:0]};
    wire       code_empty = (capture_code[6:0] == 7'h00) | (capture_code[6:0] == 7'h7f);
    wire       capture_marker = capture_tag[0];
    wire [2:0] capture_beat = capture_tag[23:21];

    // align stage
    reg        align_valid;
    reg [31:0] align_tag;
    reg [3:0]  align_significand;
    reg [3:0]  align_sign;
    reg [27:0] align_fraction;
    reg [11:0] align_shift;
    reg [3:0]  align_all;
    reg [3:0]  align_none;

    // compare stage
    reg        compare_valid;
    reg [31:0] compare_tag;
    reg [3:0]  compare_sign;
    reg [31:0] compare_passed;

    // clock gates
    kvc_clock_gate u_capture_gate (
        .clk     (clk),
        .en      (in_valid | ~rst_n),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    kvc_clock_gate u_entry_gate (
        .clk     (clk),
        .en      (in_last | ~rst_n),
        .scan_en (scan_en),
        .gclk    (entry_clk)
    );

    kvc_clock_gate u_align_gate (
        .clk     (clk),
        .en      (capture_valid | ~rst_n),
        .scan_en (scan_en),
        .gclk    (align_clk)
    );

    kvc_clock_gate u_compare_gate (
        .clk     (clk),
        .en      (align_valid | ~rst_n),
        .scan_en (scan_en),
        .gclk    (compare_clk)
    );

    kvc_clock_gate u_out_gate (
        .clk     (clk),
        .en      (compare_valid | ~rst_n),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    // thresholds (2k + 1) x significand of the scale
    wire [7:0] threshold0 = {4'd0, align_significand};
    wire [7:0] threshold1 = {4'd0, align_significand} * 8'd3;
    wire [7:0] threshold2 = {4'd0, align_significand} * 8'd5;
    wire [7:0] threshold3 = {4'd0, align_significand} * 8'd7;
    wire [7:0] threshold4 = {4'd0, align_significand} * 8'd9;
    wire [7:0] threshold5 = {4'd0, align_significand} * 8'd11;
    wire [7:0] threshold6 = {4'd0, align_significand} * 8'd13;
    wire [7:0] threshold7 = {4'd0, align_significand} * 8'd15;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [15:0] word = capture_data[16 * lane + 15:16 * lane];
            wire [7:0]  exponent = word[14:7];
            wire [1:0]  position = lane;
            wire [4:0]  index = {capture_beat, position};
            wire        outlier = (index == capture_index1) | (index == capture_index2);
            wire        zero = capture_marker | code_empty | outlier | (exponent == 8'd0);

            // |x| / S = (1.f / 1.s) x 2^(e + B - Eeff - 123 - 7 + 7); the value shifted
            // by 7 more is the distance of the element's exponent into the thresholds
            wire [9:0] distance = {2'b00, exponent} + {5'd0, capture_bias} - {6'd0, code_effective} + 10'd908;
            wire       above = ~distance[9] & (distance[8:3] != 6'd0);
            wire       below = distance[9];

            always @(posedge align_clk) begin
                align_sign[lane] <= word[15] & ~zero;
                align_fraction[7 * lane + 6:7 * lane] <= word[6:0];
                align_shift[3 * lane + 2:3 * lane] <= distance[2:0];
                align_all[lane] <= above & ~zero;
                align_none[lane] <= below | zero;
            end

            // element x 2^7 against each threshold x 2^7
            wire [14:0] aligned = {7'd0, 1'b1, align_fraction[7 * lane + 6:7 * lane]} << align_shift[3 * lane + 2:3 * lane];
            wire [7:0]  high = aligned[14:7];
            wire        rest = aligned[6:0] != 7'd0;
            wire [7:0]  passed;

            assign passed[0] = (high > threshold0) | ((high == threshold0) & rest);
            assign passed[1] = (high > threshold1) | (high == threshold1);
            assign passed[2] = (high > threshold2) | ((high == threshold2) & rest);
            assign passed[3] = (high > threshold3) | (high == threshold3);
            assign passed[4] = (high > threshold4) | ((high == threshold4) & rest);
            assign passed[5] = (high > threshold5) | (high == threshold5);
            assign passed[6] = (high > threshold6) | ((high == threshold6) & rest);
            assign passed[7] = (high > threshold7) | (high == threshold7);

            always @(posedge compare_clk) begin
                compare_sign[lane] <= align_sign[lane];
                compare_passed[8 * lane + 7:8 * lane] <= align_none[lane] ? 8'd0 : align_all[lane] ? 8'hff : passed;
            end

            // thermometer to magnitude, clamped to 7 up and -8 down
            wire [7:0] thermometer = compare_passed[8 * lane + 7:8 * lane];
            wire [2:0] count;
            assign count[2] = thermometer[3];
            assign count[1] = (thermometer[1] & ~thermometer[3]) | thermometer[5];
            assign count[0] = (thermometer[0] & ~thermometer[1]) | (thermometer[2] & ~thermometer[3]) | (thermometer[4] & ~thermometer[5]) | thermometer[6];
            wire [3:0] positive = thermometer[7] ? 4'd7 : {1'b0, count};
            wire [3:0] negative = thermometer[7] ? 4'b1000 : 4'd0 - {1'b0, count};

            always @(posedge out_clk) begin
                out_res[4 * lane + 3:4 * lane] <= compare_sign[lane] ? negative : positive;
            end
        end
    endgenerate

    always @(posedge align_clk) begin
        align_tag <= capture_tag;
        align_significand <= scale_significand;
    end

    always @(posedge compare_clk) begin
        compare_tag <= align_tag;
    end

    always @(posedge out_clk) begin
        out_tag <= compare_tag;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            align_valid <= 1'b0;
            compare_valid <= 1'b0;
            out_valid <= 1'b0;
            out_ol_valid <= 1'b0;
        end else begin
            align_valid <= capture_valid;
            compare_valid <= align_valid;
            out_valid <= compare_valid;
            out_ol_valid <= compare_valid & ~compare_tag[0] & (compare_tag[23:21] == 3'd7);
        end
    end

    assign busy = capture_valid | align_valid | compare_valid | out_valid;

endmodule
