// Stage page memory, 64 rows of 256 bits
module kvc_sram_64x256 (
    input clk,
    input ce_in,
    input we_in,
    input [5:0] addr_in,
    input [255:0] wd_in,
    output [255:0] rd_out
);

    fakeram7_64x256 u_ram (
        .rd_out(rd_out),
        .addr_in(addr_in),
        .we_in(we_in),
        .wd_in(wd_in),
        .clk(clk),
        .ce_in(ce_in)
    );

endmodule
