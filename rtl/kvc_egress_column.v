// Read register of one kind, placed beside the kind's two stage pages and outlier list
module kvc_egress_column (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         row_load,
    input  wire         row_sel,
    input  wire [255:0] row_data0,
    input  wire [255:0] row_data1,
    input  wire         entry_load,
    input  wire [1:0]   entry_lane,
    input  wire [63:0]  entry_data,
    output wire [255:0] beat
);

    // whole row from a stage page, or one outlier entry into its lane, a clock gate per lane
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire       lane_clk;
            reg [63:0] lane_data;

            kvc_clock_gate u_gate (
                .clk     (clk),
                .en      (row_load | (entry_load & (entry_lane == lane)) | ~rst_n),
                .scan_en (scan_en),
                .gclk    (lane_clk)
            );

            always @(posedge lane_clk) begin
                if (row_load)
                    lane_data <= row_sel ? row_data1[64*lane +: 64] : row_data0[64*lane +: 64];
                else
                    lane_data <= entry_data;
            end

            assign beat[64*lane +: 64] = lane_data;
        end
    endgenerate

endmodule
