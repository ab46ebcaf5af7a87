// Compression of rotated beats: group statistics, group buffer, scale and residues.
// Slots leave in arrival order, one a cycle at most, and a data beat leaves once
// its group's scale is known, so the latency varies with gaps inside the groups.
module kvc_compress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [4:0]  cfg_key_bias,
    input  wire [4:0]  cfg_value_bias,
    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire [31:0] in_tag,
    output wire        out_valid,
    output wire [15:0] out_res,
    output wire [31:0] out_tag,
    output wire        out_ol_valid,
    output wire [63:0] out_ol_entry,
    output wire        busy
);

    wire        slot_valid;
    wire [63:0] slot_data;
    wire [31:0] slot_tag;
    wire        done_valid;
    wire        done_kind;
    wire [15:0] top1_value;
    wire [4:0]  top1_index;
    wire [15:0] top2_value;
    wire [4:0]  top2_index;
    wire [15:0] top3_value;

    kvc_group_stats u_stats (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (in_valid),
        .in_data    (in_data),
        .in_tag     (in_tag),
        .slot_valid (slot_valid),
        .slot_data  (slot_data),
        .slot_tag   (slot_tag),
        .done_valid (done_valid),
        .done_kind  (done_kind),
        .top1_value (top1_value),
        .top1_index (top1_index),
        .top2_value (top2_value),
        .top2_index (top2_index),
        .top3_value (top3_value)
    );

    wire       code_valid;
    wire [7:0] code;
    wire [4:0] bias;

    kvc_scale u_scale (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (done_valid),
        .kind       (done_kind),
        .key_bias   (cfg_key_bias),
        .value_bias (cfg_value_bias),
        .magnitude  (top3_value[14:0]),
        .code_valid (code_valid),
        .code       (code),
        .bias       (bias)
    );

    wire        release_valid;
    wire [63:0] release_data;
    wire [31:0] release_tag;
    wire [15:0] release_value1;
    wire [4:0]  release_index1;
    wire [15:0] release_value2;
    wire [4:0]  release_index2;
    wire [7:0]  release_code;
    wire [4:0]  release_bias;
    wire        buffer_busy;

    kvc_group_buffer u_buffer (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .in_valid       (slot_valid),
        .in_data        (slot_data),
        .in_tag         (slot_tag),
        .stats_valid    (done_valid),
        .top1_value     (top1_value),
        .top1_index     (top1_index),
        .top2_value     (top2_value),
        .top2_index     (top2_index),
        .scale_valid    (code_valid),
        .scale_code     (code),
        .scale_bias     (bias),
        .release_valid  (release_valid),
        .release_data   (release_data),
        .release_tag    (release_tag),
        .release_value1 (release_value1),
        .release_index1 (release_index1),
        .release_value2 (release_value2),
        .release_index2 (release_index2),
        .release_code   (release_code),
        .release_bias   (release_bias),
        .busy           (buffer_busy)
    );

    wire quantizer_busy;

    kvc_quantizer u_quantizer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (release_valid),
        .in_data      (release_data),
        .in_tag       (release_tag),
        .in_value1    (release_value1),
        .in_index1    (release_index1),
        .in_value2    (release_value2),
        .in_index2    (release_index2),
        .in_code      (release_code),
        .in_bias      (release_bias),
        .out_valid    (out_valid),
        .out_res      (out_res),
        .out_tag      (out_tag),
        .out_ol_valid (out_ol_valid),
        .out_ol_entry (out_ol_entry),
        .busy         (quantizer_busy)
    );

    assign busy = slot_valid | buffer_busy | quantizer_busy;

endmodule
