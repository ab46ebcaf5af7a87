// Control and status registers on the clk-domain register bus.
// Plain registers answer in the cycle of the request. Table accesses and RELEASE go to paging
// and wait for its acknowledge. A withdrawn request is passed on as tbl_abort, in a last cycle
// of tbl_req in which an acknowledge still counts.
module kvc_regs (
    input  wire        clk,
    input  wire        rst_n,

    // register bus from the bridge
    input  wire        bus_req,
    input  wire        bus_write,
    input  wire [9:0]  bus_addr,
    input  wire [31:0] bus_wdata,
    input  wire        bus_abort,
    output wire        bus_ack,
    output wire [31:0] bus_rdata,
    output wire        bus_err,

    // status
    input  wire [1:0]  power_state,
    input  wire        kv_idle_status,
    input  wire        init_done,
    input  wire [10:0] free_count,
    input  wire [15:0] release_count,
    input  wire        st_framing,
    input  wire        st_axi_error,

    // control
    output wire        kv_on,
    output wire        cfg_flush,
    output wire [31:11] cfg_pool_base,
    output wire [4:0]  cfg_key_bias,
    output wire [4:0]  cfg_value_bias,
    output wire [15:0] cfg_idle_cycles,

    // page table and free list in paging
    output wire        tbl_req,
    output wire        tbl_write,
    output wire [1:0]  tbl_sel,
    output wire [9:0]  tbl_index,
    output wire [31:0] tbl_wdata,
    output wire        tbl_abort,
    input  wire        tbl_ack,
    input  wire [31:0] tbl_rdata,
    input  wire        tbl_err
);

    // word offsets
    localparam [9:0] A_ID = 10'd0;
    localparam [9:0] A_CTRL = 10'd1;
    localparam [9:0] A_STATUS = 10'd2;
    localparam [9:0] A_POOL_BASE = 10'd3;
    localparam [9:0] A_BIAS = 10'd4;
    localparam [9:0] A_IDLE = 10'd5;
    localparam [9:0] A_FREE_COUNT = 10'd6;
    localparam [9:0] A_RELEASE = 10'd7;
    localparam [9:0] A_PT_INDEX = 10'd8;
    localparam [9:0] A_PT_ENTRY = 10'd9;
    localparam [9:0] A_PT_FILLED = 10'd10;
    localparam [9:0] A_RELEASE_COUNT = 10'd11;
    localparam [9:0] A_LOW_MARK = 10'd12;

    localparam [31:0] BLOCK_ID = 32'h4B564301;
    localparam [1:0] POWER_ON = 2'd2;

    localparam [1:0] SEL_PT_ENTRY = 2'd0;
    localparam [1:0] SEL_PT_FILLED = 2'd1;
    localparam [1:0] SEL_RELEASE = 2'd2;

    // decode
    wire hit_id = (bus_addr == A_ID);
    wire hit_ctrl = (bus_addr == A_CTRL);
    wire hit_status = (bus_addr == A_STATUS);
    wire hit_pool_base = (bus_addr == A_POOL_BASE);
    wire hit_bias = (bus_addr == A_BIAS);
    wire hit_idle = (bus_addr == A_IDLE);
    wire hit_free_count = (bus_addr == A_FREE_COUNT);
    wire hit_release = (bus_addr == A_RELEASE);
    wire hit_pt_index = (bus_addr == A_PT_INDEX);
    wire hit_pt_entry = (bus_addr == A_PT_ENTRY);
    wire hit_pt_filled = (bus_addr == A_PT_FILLED);
    wire hit_release_count = (bus_addr == A_RELEASE_COUNT);
    wire hit_low_mark = (bus_addr == A_LOW_MARK);

    wire mapped = (bus_addr <= A_LOW_MARK);
    wire table_access = hit_pt_entry | hit_pt_filled | (hit_release & bus_write);
    wire plain_write = bus_req & ~bus_abort & bus_write & mapped & ~table_access;

    // registers
    reg         kv_on_q;
    reg         flush_q;
    reg [31:11] pool_base_q;
    reg [4:0]   key_bias_q;
    reg [4:0]   value_bias_q;
    reg [15:0]  idle_cycles_q;
    reg [9:0]   pt_index_q;
    reg         framing_q;
    reg         axi_error_q;
    reg [10:0]  low_mark_q;
    reg         free_low_q;
    reg         refused_q;

    // A refusal is an answer with an error, also one that the bridge no longer takes: paging may answer an
    // access that the bridge withdraws as its request falls or in the cycle after, with bus_abort.
    wire refusal = bus_ack & bus_err;

    always @(posedge clk) begin
        if (!rst_n) begin
            kv_on_q <= 1'b0;
            flush_q <= 1'b0;
            pool_base_q <= 21'd0;
            key_bias_q <= 5'd0;
            value_bias_q <= 5'd0;
            idle_cycles_q <= 16'd256;
            pt_index_q <= 10'd0;
            framing_q <= 1'b0;
            axi_error_q <= 1'b0;
            low_mark_q <= 11'd0;
            free_low_q <= 1'b0;
            refused_q <= 1'b0;
        end else begin
            flush_q <= plain_write & hit_ctrl & bus_wdata[8] & (power_state == POWER_ON);
            if (plain_write & hit_ctrl) begin
                kv_on_q <= bus_wdata[0];
            end
            if (plain_write & hit_pool_base) begin
                pool_base_q <= bus_wdata[31:11];
            end
            if (plain_write & hit_bias) begin
                key_bias_q <= bus_wdata[4:0];
                value_bias_q <= bus_wdata[12:8];
            end
            if (plain_write & hit_idle) begin
                idle_cycles_q <= bus_wdata[15:0];
            end
            if (plain_write & hit_pt_index) begin
                pt_index_q <= bus_wdata[9:0];
            end
            if (plain_write & hit_low_mark) begin
                low_mark_q <= bus_wdata[10:0];
            end

            // sticky flags, a new event wins over a clear in the same cycle
            if (st_framing) begin
                framing_q <= 1'b1;
            end else if (plain_write & hit_status & bus_wdata[8]) begin
                framing_q <= 1'b0;
            end
            if (st_axi_error) begin
                axi_error_q <= 1'b1;
            end else if (plain_write & hit_status & bus_wdata[9]) begin
                axi_error_q <= 1'b0;
            end
            if (free_count < low_mark_q) begin
                free_low_q <= 1'b1;
            end else if (plain_write & hit_status & bus_wdata[10]) begin
                free_low_q <= 1'b0;
            end
            if (refusal) begin
                refused_q <= 1'b1;
            end else if (plain_write & hit_status & bus_wdata[11]) begin
                refused_q <= 1'b0;
            end
        end
    end

    // read data
    wire [31:0] status_word = {20'd0, refused_q, free_low_q, axi_error_q, framing_q, 2'd0, kv_idle_status, init_done, 2'd0, power_state};

    reg [31:0] read_word;

    always @(*) begin
        read_word = 32'd0;
        if (hit_id) begin
            read_word = BLOCK_ID;
        end
        if (hit_ctrl) begin
            read_word = {31'd0, kv_on_q};
        end
        if (hit_status) begin
            read_word = status_word;
        end
        if (hit_pool_base) begin
            read_word = {pool_base_q, 11'd0};
        end
        if (hit_bias) begin
            read_word = {19'd0, value_bias_q, 3'd0, key_bias_q};
        end
        if (hit_idle) begin
            read_word = {16'd0, idle_cycles_q};
        end
        if (hit_free_count) begin
            read_word = {21'd0, free_count};
        end
        if (hit_pt_index) begin
            read_word = {22'd0, pt_index_q};
        end
        if (hit_release_count) begin
            read_word = {16'd0, release_count};
        end
        if (hit_low_mark) begin
            read_word = {21'd0, low_mark_q};
        end
    end

    // answer
    assign bus_ack = bus_req & (~table_access | tbl_ack);
    assign bus_err = ~mapped | (table_access & tbl_err);
    assign bus_rdata = bus_write ? 32'd0 : (table_access ? tbl_rdata : read_word);

    // table port
    assign tbl_req = bus_req & table_access;
    assign tbl_abort = bus_abort & table_access;
    assign tbl_write = bus_write;
    assign tbl_sel = hit_release ? SEL_RELEASE : (hit_pt_filled ? SEL_PT_FILLED : SEL_PT_ENTRY);
    assign tbl_index = hit_release ? bus_wdata[9:0] : pt_index_q;
    assign tbl_wdata = bus_wdata;

    // control
    assign kv_on = kv_on_q;
    assign cfg_flush = flush_q;
    assign cfg_pool_base = pool_base_q;
    assign cfg_key_bias = key_bias_q;
    assign cfg_value_bias = value_bias_q;
    assign cfg_idle_cycles = idle_cycles_q;

endmodule
