// Table memory, 256 words of 32 bits
module kvc_sram_256x32 (
    input clk,
    input ce_in,
    input we_in,
    input [7:0] addr_in,
    input [31:0] wd_in,
    output [31:0] rd_out
);

    fakeram7_256x32 u_ram (
        .rd_out(rd_out),
        .addr_in(addr_in),
        .we_in(we_in),
        .wd_in(wd_in),
        .clk(clk),
        .ce_in(ce_in)
    );

endmodule
