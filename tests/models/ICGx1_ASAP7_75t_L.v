// Simulation model of the ICGx1_ASAP7_75t_L clock gate
module ICGx1_ASAP7_75t_L (
    input CLK,
    input ENA,
    input SE,
    output GCLK
);

    reg iq;

    // Enable latch, transparent while the clock is low
    always @(*) begin
        if (!CLK)
            iq = ENA | SE;
    end

    assign GCLK = CLK & iq;

endmodule
