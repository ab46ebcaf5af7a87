// Activation bus, two register stages
module kvc_passthrough (
    input  wire         clk,
    input  wire [511:0] act_in,
    output wire [511:0] act_out
);

    // Stage 1 is placed at the west edge beside act_in, stage 2 at the east edge beside act_out.
    reg [511:0] stage1;
    reg [511:0] stage2;

    always @(posedge clk) begin
        stage1 <= act_in;
    end

    always @(posedge clk) begin
        stage2 <= stage1;
    end

    assign act_out = stage2;

endmodule
