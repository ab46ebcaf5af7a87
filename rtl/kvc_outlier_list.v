// Outlier list of one kind: a fill write wins over a drain read, which the reader repeats in the next cycle
module kvc_outlier_list (
    input clk,
    input rst_n,
    input scan_en,
    input wr_en,
    input [6:0] wr_addr,
    input [63:0] wr_data,
    input rd_req,
    input [6:0] rd_addr,
    output rd_ready,
    output reg rd_valid,
    output [63:0] rd_data
);

    wire ram_ce;
    wire [6:0] ram_addr;

    assign rd_ready = ~wr_en;
    assign ram_ce = wr_en | rd_req;
    assign ram_addr = wr_en ? wr_addr : rd_addr;

    kvc_sram_128x64 u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .ce_in(ram_ce),
        .we_in(wr_en),
        .addr_in(ram_addr),
        .wd_in(wr_data),
        .rd_out(rd_data)
    );

    always @(posedge clk) begin
        if (!rst_n)
            rd_valid <= 1'b0;
        else
            rd_valid <= rd_req & ~wr_en;
    end

endmodule
