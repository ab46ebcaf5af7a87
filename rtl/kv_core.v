// Switched partition of Calypso-KVC. Vectors pass from ingress through rotation and compression to the
// packer, which writes each token of a kind into the next place of the kind's ring, in its two stage
// pages and its outlier list, while egress drains the pages closed before over AXI. The packer's row
// write wins a stage page's port and egress repeats its read, as the outlier lists do for their entries.
module kv_core (
    input clk,
    input rst_n,
    input scan_en,
    input [31:0] scan_in,
    output [31:0] scan_out,

    input in_valid,
    output in_ready,
    input [63:0] in_data,
    input [15:0] in_pos,
    input [2:0] in_head,
    input in_kv,
    input in_last,

    output m_axi_awvalid,
    input m_axi_awready,
    output [31:0] m_axi_awaddr,
    output [7:0] m_axi_awlen,
    output [2:0] m_axi_awsize,
    output [1:0] m_axi_awburst,
    output m_axi_wvalid,
    input m_axi_wready,
    output [255:0] m_axi_wdata,
    output [31:0] m_axi_wstrb,
    output m_axi_wlast,
    input m_axi_bvalid,
    output m_axi_bready,
    input [1:0] m_axi_bresp,

    output pg_req_valid,
    input pg_req_ready,
    output [9:0] pg_req_index,
    output [5:0] pg_req_tag,
    output [3:0] pg_req_first,
    output [4:0] pg_req_count,
    input pg_rsp_valid,
    input [9:0] pg_rsp_page,
    output pg_cpl_valid,
    input pg_cpl_ready,
    output pg_cpl_error,

    input seq_stop,
    output reg kv_idle,

    input cfg_flush,
    input [31:11] cfg_pool_base,
    input [4:0] cfg_key_bias,
    input [4:0] cfg_value_bias,
    input [15:0] cfg_idle_cycles,

    output st_framing,
    output st_axi_error
);

    // Elements per beat. The units are written for four lanes, one beat a cycle.
    localparam LANES = 4;

    // The flow stitches the scan chains, so the RTL only ties the outputs.
    assign scan_out = 32'd0;

    // ingress
    wire ingress_valid;
    wire [63:0] ingress_data;
    wire [31:0] ingress_tag;
    wire ingress_stopped;
    wire pages_empty;
    wire free_valid;
    wire token_free_valid;
    wire token_free_kind;

    kvc_ingress u_ingress (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .in_pos(in_pos),
        .in_head(in_head),
        .in_kv(in_kv),
        .in_last(in_last),
        .seq_stop(seq_stop),
        .cfg_flush(cfg_flush),
        .cfg_idle_cycles(cfg_idle_cycles),
        .free_valid(free_valid),
        .token_free_valid(token_free_valid),
        .token_free_kind(token_free_kind),
        .out_valid(ingress_valid),
        .out_data(ingress_data),
        .out_tag(ingress_tag),
        .st_framing(st_framing),
        .stopped(ingress_stopped),
        .pages_empty(pages_empty)
    );

    // rotation
    wire rotate_valid;
    wire [63:0] rotate_data;
    wire [31:0] rotate_tag;

    kvc_rotate u_rotate (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(ingress_valid),
        .in_data(ingress_data),
        .in_tag(ingress_tag),
        .out_valid(rotate_valid),
        .out_data(rotate_data),
        .out_tag(rotate_tag)
    );

    // Rotation has no busy output, so we count the slots inside it.
    reg [4:0] rotate_slots;

    always @(posedge clk) begin
        if (!rst_n)
            rotate_slots <= 5'd0;
        else if (ingress_valid & ~rotate_valid)
            rotate_slots <= rotate_slots + 5'd1;
        else if (~ingress_valid & rotate_valid)
            rotate_slots <= rotate_slots - 5'd1;
    end

    // compression
    wire compress_valid;
    wire [15:0] compress_res;
    wire [31:0] compress_tag;
    wire compress_ol_valid;
    wire [63:0] compress_ol_entry;
    wire compress_busy;

    kvc_compress u_compress (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cfg_key_bias(cfg_key_bias),
        .cfg_value_bias(cfg_value_bias),
        .in_valid(rotate_valid),
        .in_data(rotate_data),
        .in_tag(rotate_tag),
        .out_valid(compress_valid),
        .out_res(compress_res),
        .out_tag(compress_tag),
        .out_ol_valid(compress_ol_valid),
        .out_ol_entry(compress_ol_entry),
        .busy(compress_busy)
    );

    // packer
    wire row_wr_en;
    wire [1:0] row_wr_page;
    wire [5:0] row_wr_addr;
    wire [255:0] row_wr_data;
    wire [1:0] ol_wr_en;
    wire [6:0] ol_wr_addr;
    wire [63:0] ol_wr_data;
    wire close_valid;
    wire close_kind;
    wire [4:0] close_ring;
    wire [2:0] close_head;
    wire [15:0] close_pos;
    wire [4:0] close_count;
    wire packer_busy;

    kvc_packer u_packer (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(compress_valid),
        .in_res(compress_res),
        .in_tag(compress_tag),
        .in_ol_valid(compress_ol_valid),
        .in_ol_entry(compress_ol_entry),
        .row_wr_en(row_wr_en),
        .row_wr_page(row_wr_page),
        .row_wr_addr(row_wr_addr),
        .row_wr_data(row_wr_data),
        .ol_wr_en(ol_wr_en),
        .ol_wr_addr(ol_wr_addr),
        .ol_wr_data(ol_wr_data),
        .close_valid(close_valid),
        .close_kind(close_kind),
        .close_ring(close_ring),
        .close_head(close_head),
        .close_pos(close_pos),
        .close_count(close_count),
        .busy(packer_busy)
    );

    // stage pages K0, K1, V0, V1
    wire [3:0] sp_ce;
    wire [5:0] sp_addr;
    wire [255:0] sp_rdata [0:3];
    wire [3:0] page_write;
    wire [3:0] page_ce;
    wire [5:0] page_addr [0:3];

    genvar m;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_stage
            assign page_write[m] = row_wr_en & (row_wr_page == m);
            assign page_ce[m] = page_write[m] | sp_ce[m];
            assign page_addr[m] = page_write[m] ? row_wr_addr : sp_addr;

            kvc_sram_64x256 u_page (
                .clk(clk),
                .scan_en(scan_en),
                .ce_in(page_ce[m]),
                .we_in(page_write[m]),
                .addr_in(page_addr[m]),
                .wd_in(row_wr_data),
                .rd_out(sp_rdata[m])
            );
        end
    endgenerate

    // outlier lists, key then value
    wire [1:0] ol_rd_req;
    wire [6:0] ol_rd_addr [0:1];
    wire [1:0] ol_rd_ready;
    wire [1:0] ol_rd_valid;
    wire [63:0] ol_rd_data [0:1];

    genvar kind;

    generate
        for (kind = 0; kind < 2; kind = kind + 1) begin : g_outlier
            kvc_outlier_list u_list (
                .clk(clk),
                .scan_en(scan_en),
                .rst_n(rst_n),
                .wr_en(ol_wr_en[kind]),
                .wr_addr(ol_wr_addr),
                .wr_data(ol_wr_data),
                .rd_req(ol_rd_req[kind]),
                .rd_addr(ol_rd_addr[kind]),
                .rd_ready(ol_rd_ready[kind]),
                .rd_valid(ol_rd_valid[kind]),
                .rd_data(ol_rd_data[kind])
            );
        end
    endgenerate

    // egress
    wire egress_idle;

    kvc_egress u_egress (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cfg_pool_base(cfg_pool_base),
        .close_valid(close_valid),
        .close_kind(close_kind),
        .close_ring(close_ring),
        .close_head(close_head),
        .close_pos(close_pos),
        .close_count(close_count),
        .free_valid(free_valid),
        .token_free_valid(token_free_valid),
        .token_free_kind(token_free_kind),
        .sp_write(page_write),
        .sp_ce(sp_ce),
        .sp_addr(sp_addr),
        .sp_rdata0(sp_rdata[0]),
        .sp_rdata1(sp_rdata[1]),
        .sp_rdata2(sp_rdata[2]),
        .sp_rdata3(sp_rdata[3]),
        .ol_rd_req(ol_rd_req),
        .ol_rd_addr0(ol_rd_addr[0]),
        .ol_rd_addr1(ol_rd_addr[1]),
        .ol_rd_ready(ol_rd_ready),
        .ol_rd_valid(ol_rd_valid),
        .ol_rd_data0(ol_rd_data[0]),
        .ol_rd_data1(ol_rd_data[1]),
        .pg_req_valid(pg_req_valid),
        .pg_req_ready(pg_req_ready),
        .pg_req_index(pg_req_index),
        .pg_req_tag(pg_req_tag),
        .pg_req_first(pg_req_first),
        .pg_req_count(pg_req_count),
        .pg_rsp_valid(pg_rsp_valid),
        .pg_rsp_page(pg_rsp_page),
        .pg_cpl_valid(pg_cpl_valid),
        .pg_cpl_ready(pg_cpl_ready),
        .pg_cpl_error(pg_cpl_error),
        .m_axi_awvalid(m_axi_awvalid),
        .m_axi_awready(m_axi_awready),
        .m_axi_awaddr(m_axi_awaddr),
        .m_axi_awlen(m_axi_awlen),
        .m_axi_awsize(m_axi_awsize),
        .m_axi_awburst(m_axi_awburst),
        .m_axi_wvalid(m_axi_wvalid),
        .m_axi_wready(m_axi_wready),
        .m_axi_wdata(m_axi_wdata),
        .m_axi_wstrb(m_axi_wstrb),
        .m_axi_wlast(m_axi_wlast),
        .m_axi_bvalid(m_axi_bvalid),
        .m_axi_bready(m_axi_bready),
        .m_axi_bresp(m_axi_bresp),
        .idle(egress_idle),
        .st_axi_error(st_axi_error)
    );

    // stopped and empty
    always @(posedge clk) begin
        if (!rst_n)
            kv_idle <= 1'b0;
        else
            kv_idle <= ingress_stopped & pages_empty & (rotate_slots == 5'd0) & ~rotate_valid & ~compress_busy & ~packer_busy & egress_idle;
    end

endmodule
