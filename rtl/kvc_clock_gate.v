// Integrated clock gate
module kvc_clock_gate (
    input clk,
    input en,
    input scan_en,
    output gclk
);

    ICGx1_ASAP7_75t_L u_icg (
        .CLK(clk),
        .ENA(en),
        .SE(scan_en),
        .GCLK(gclk)
    );

endmodule
