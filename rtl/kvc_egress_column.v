// Read register of one kind, placed beside the kind's two stage pages and outlier list
module kvc_egress_column (
    input  wire         clk,
    input  wire         row_load,
    input  wire         row_sel,
    input  wire [255:0] row_data0,
    input  wire [255:0] row_data1,
    input  wire         entry_load,
    input  wire [1:0]   entry_lane,
    input  wire [63:0]  entry_data,
    output reg  [255:0] beat
);

    // whole row from a stage page, or one outlier entry into its lane
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            always @(posedge clk) begin
                if (row_load)
                    beat[64*lane +: 64] <= row_sel ? row_data1[64*lane +: 64] : row_data0[64*lane +: 64];
                else if (entry_load && entry_lane == lane)
                    beat[64*lane +: 64] <= entry_data;
            end
        end
    endgenerate

endmodule
