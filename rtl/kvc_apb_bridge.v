// APB to clk-domain register bus, four-phase request and acknowledge.
// The pclk side holds the access in its own registers, raises req and waits for ack; the clk
// side runs the access on its register bus, holds the response and raises ack until req falls.
// A ready flag from the clk side (out of reset, initialized and req seen low) lets transfers
// through; while it is low, and for a transfer cut by either reset, the answer is apb_slverr.
module kvc_apb_bridge (
    // pclk side
    input  wire        pclk,
    input  wire        presetn,
    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    input  wire [11:0] apb_addr,
    input  wire [31:0] apb_wdata,
    output wire [31:0] apb_rdata,
    output wire        apb_ready,
    output wire        apb_slverr,

    // clk side
    input  wire        clk,
    input  wire        rst_n,
    input  wire        init_done,
    output wire        bus_req,
    output wire        bus_write,
    output wire [9:0]  bus_addr,
    output wire [31:0] bus_wdata,
    output wire        bus_abort,
    input  wire        bus_ack,
    input  wire [31:0] bus_rdata,
    input  wire        bus_err
);

    localparam [1:0] P_IDLE = 2'd0;
    localparam [1:0] P_REQ = 2'd1;
    localparam [1:0] P_DONE = 2'd2;

    localparam [1:0] C_IDLE = 2'd0;
    localparam [1:0] C_WAIT = 2'd1;
    localparam [1:0] C_ACK = 2'd2;

    // Crossing nets
    reg        req;
    reg        ack;
    reg        clk_ready;
    reg [31:0] rsp_rdata;
    reg        rsp_err;
    wire       ack_seen;
    wire       link_up;
    wire       req_seen;

    //------------------------------------------------------------------
    // pclk side
    //------------------------------------------------------------------

    kvc_sync2 u_ack_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (ack),
        .q     (ack_seen)
    );

    kvc_sync2 u_ready_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (clk_ready),
        .q     (link_up)
    );

    // The synchronizers read 0 for two cycles after presetn whatever the clk side says, so we
    // neither start nor refuse a transfer until they have filled with real samples.
    reg  [1:0] p_settle;
    wire       p_settled = p_settle[1];

    reg  [1:0] p_state;
    reg  [9:0] hold_addr;
    reg        hold_write;
    reg [31:0] hold_wdata;
    reg [31:0] rdata_q;
    reg        err_q;

    wire access = apb_sel & apb_enable;
    wire p_idle = (p_state == P_IDLE);
    wire refuse = access & (~presetn | (p_idle & p_settled & ~link_up));
    wire start = access & p_idle & presetn & p_settled & link_up & ~ack_seen;

    always @(posedge pclk) begin
        if (!presetn) begin
            p_settle <= 2'b00;
            p_state <= P_IDLE;
            req <= 1'b0;
            rdata_q <= 32'd0;
            err_q <= 1'b0;
        end else begin
            p_settle <= {p_settle[0], 1'b1};
            case (p_state)
                P_IDLE: begin
                    if (start) begin
                        req <= 1'b1;
                        p_state <= P_REQ;
                    end
                end

                P_REQ: begin
                    if (ack_seen) begin
                        req <= 1'b0;
                        rdata_q <= rsp_rdata;
                        err_q <= rsp_err;
                        p_state <= P_DONE;
                    end else if (!link_up) begin
                        req <= 1'b0;
                        rdata_q <= 32'd0;
                        err_q <= 1'b1;
                        p_state <= P_DONE;
                    end
                end

                default: begin
                    p_state <= P_IDLE;
                end
            endcase
        end
    end

    // access held for the clk side
    always @(posedge pclk) begin
        if (start) begin
            hold_addr <= apb_addr[11:2];
            hold_write <= apb_write;
            hold_wdata <= apb_wdata;
        end
    end

    assign apb_ready = refuse | (p_state == P_DONE);
    assign apb_slverr = refuse | ((p_state == P_DONE) & err_q);
    assign apb_rdata = rdata_q;

    //------------------------------------------------------------------
    // clk side
    //------------------------------------------------------------------

    kvc_sync2 u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_seen)
    );

    // A request still high from before rst_n must never run again, so the clk side arms only
    // once it has seen req low through a filled synchronizer.
    reg  [1:0] c_settle;
    wire       c_settled = c_settle[1];
    reg        armed;
    reg  [1:0] c_state;
    reg        abort;

    always @(posedge clk) begin
        if (!rst_n) begin
            c_settle <= 2'b00;
            armed <= 1'b0;
            clk_ready <= 1'b0;
            c_state <= C_IDLE;
            ack <= 1'b0;
            abort <= 1'b0;
        end else begin
            c_settle <= {c_settle[0], 1'b1};
            if (c_settled & ~req_seen) begin
                armed <= 1'b1;
            end
            clk_ready <= init_done & armed;
            abort <= 1'b0;
            case (c_state)
                C_IDLE: begin
                    if (clk_ready & req_seen & ~abort) begin
                        c_state <= C_WAIT;
                    end
                end

                // When req falls first, bus_req stays high for one more cycle with bus_abort, so that
                // an answer already on its way is taken. An access answered in that cycle or as req
                // falls has taken effect but is never acknowledged.
                C_WAIT: begin
                    if (bus_ack) begin
                        if (req_seen) begin
                            ack <= 1'b1;
                            c_state <= C_ACK;
                        end else begin
                            c_state <= C_IDLE;
                        end
                    end else if (!req_seen) begin
                        abort <= 1'b1;
                        c_state <= C_IDLE;
                    end
                end

                default: begin
                    if (!req_seen) begin
                        ack <= 1'b0;
                        c_state <= C_IDLE;
                    end
                end
            endcase
        end
    end

    // response held while ack is high
    always @(posedge clk) begin
        if ((c_state == C_WAIT) & bus_ack) begin
            rsp_rdata <= bus_rdata;
            rsp_err <= bus_err;
        end
    end

    // The held access is stable from before req rises until after ack falls.
    assign bus_req = (c_state == C_WAIT) | abort;
    assign bus_write = hold_write;
    assign bus_addr = hold_addr;
    assign bus_wdata = hold_wdata;
    assign bus_abort = abort;

endmodule
