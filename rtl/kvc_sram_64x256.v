// Stage page memory, 64 rows of 256 bits, clocked only in cycles that access it
module kvc_sram_64x256 (
    input clk,
    input scan_en,
    input ce_in,
    input we_in,
    input [5:0] addr_in,
    input [255:0] wd_in,
    output [255:0] rd_out
);

    wire ram_clk;

    // The memory ignores a cycle with ce_in low, so its clock is stopped there, and runs in scan shift.
    kvc_clock_gate u_gate (
        .clk(clk),
        .en(ce_in),
        .scan_en(scan_en),
        .gclk(ram_clk)
    );

    fakeram7_64x256 u_ram (
        .rd_out(rd_out),
        .addr_in(addr_in),
        .we_in(we_in),
        .wd_in(wd_in),
        .clk(ram_clk),
        .ce_in(ce_in)
    );

endmodule
