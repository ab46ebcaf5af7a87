// Power sequencer of the VDD_KV partition.
// We leave OFF when CTRL.KV_ON is set: the clock starts with the partition reset held for
// 16 cycles, then the reset is released, the clamps open, and ingress is let go a cycle later.
// When KV_ON is cleared we stop ingress, wait until the partition and paging are idle, then
// clamp, reset the partition with its clock still running, and stop the clock.
module kvc_sequencer (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       kv_on,
    input  wire       kv_idle,
    input  wire       pg_busy,
    output wire [1:0] power_state,
    output wire       kv_idle_status,
    output wire       kv_clock_enable,
    output wire       kv_rst_n,
    output wire       kv_iso_n,
    output wire       seq_stop
);

    localparam [1:0] OFF = 2'd0;
    localparam [1:0] UP = 2'd1;
    localparam [1:0] ON = 2'd2;
    localparam [1:0] DOWN = 2'd3;

    // UP steps: reset held for steps 0 to 15, released at 16, clamps open at 17, ON at 18
    localparam [4:0] UP_RELEASE = 5'd15;
    localparam [4:0] UP_OPEN = 5'd16;
    localparam [4:0] UP_DONE = 5'd17;

    // DOWN steps: 0 waits for idle, 1 clamps, 2 resets, clock stops after four cycles in reset
    localparam [4:0] DOWN_WAIT = 5'd0;
    localparam [4:0] DOWN_CLAMP = 5'd1;
    localparam [4:0] DOWN_STOP = 5'd5;

    reg [1:0] state;
    reg [4:0] step;
    reg       clock_on;
    reg       reset_n;
    reg       clamp_open;
    reg       stop;

    wire drained = kv_idle & ~pg_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= OFF;
            step <= 5'd0;
            clock_on <= 1'b0;
            reset_n <= 1'b0;
            clamp_open <= 1'b0;
            stop <= 1'b1;
        end else begin
            case (state)
                OFF: begin
                    if (kv_on) begin
                        state <= UP;
                        step <= 5'd0;
                        clock_on <= 1'b1;
                    end
                end

                UP: begin
                    step <= step + 5'd1;
                    if (step == UP_RELEASE) begin
                        reset_n <= 1'b1;
                    end
                    if (step == UP_OPEN) begin
                        clamp_open <= 1'b1;
                    end
                    if (step == UP_DONE) begin
                        stop <= 1'b0;
                        state <= ON;
                    end
                end

                ON: begin
                    if (!kv_on) begin
                        stop <= 1'b1;
                        step <= DOWN_WAIT;
                        state <= DOWN;
                    end
                end

                default: begin
                    if (step == DOWN_WAIT) begin
                        if (drained) begin
                            clamp_open <= 1'b0;
                            step <= DOWN_CLAMP;
                        end
                    end else begin
                        step <= step + 5'd1;
                    end
                    if (step == DOWN_CLAMP) begin
                        reset_n <= 1'b0;
                    end
                    if (step == DOWN_STOP) begin
                        clock_on <= 1'b0;
                        state <= OFF;
                    end
                end
            endcase
        end
    end

    assign power_state = state;
    assign kv_idle_status = (state == OFF) | drained;
    assign kv_clock_enable = clock_on;
    assign kv_rst_n = reset_n;
    assign kv_iso_n = clamp_open;
    assign seq_stop = stop;

endmodule
