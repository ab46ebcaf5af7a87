// Outlier list memory, 128 entries of 64 bits
module kvc_sram_128x64 (
    input clk,
    input ce_in,
    input we_in,
    input [6:0] addr_in,
    input [63:0] wd_in,
    output [63:0] rd_out
);

    fakeram7_128x64 u_ram (
        .rd_out(rd_out),
        .addr_in(addr_in),
        .we_in(we_in),
        .wd_in(wd_in),
        .clk(clk),
        .ce_in(ce_in)
    );

endmodule
