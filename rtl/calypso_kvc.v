// Calypso-KVC top level: always-on control around the VDD_KV partition (kv_core)
module calypso_kvc (
    // clocks, resets and test
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         scan_en,
    input  wire [38:0]  scan_in,
    output wire [38:0]  scan_out,

    // ingress
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [63:0]  in_data,
    input  wire [15:0]  in_pos,
    input  wire [2:0]   in_head,
    input  wire         in_kv,
    input  wire         in_last,

    // pass-through
    input  wire [511:0] act_in,
    output wire [511:0] act_out,

    // AXI4 write master
    output wire         m_axi_awvalid,
    input  wire         m_axi_awready,
    output wire [31:0]  m_axi_awaddr,
    output wire [7:0]   m_axi_awlen,
    output wire [2:0]   m_axi_awsize,
    output wire [1:0]   m_axi_awburst,
    output wire         m_axi_wvalid,
    input  wire         m_axi_wready,
    output wire [255:0] m_axi_wdata,
    output wire [31:0]  m_axi_wstrb,
    output wire         m_axi_wlast,
    input  wire         m_axi_bvalid,
    output wire         m_axi_bready,
    input  wire [1:0]   m_axi_bresp,

    // descriptor
    output wire         desc_valid,
    input  wire         desc_ready,
    output wire [63:0]  desc_data,

    // APB
    input  wire         apb_sel,
    input  wire         apb_enable,
    input  wire         apb_write,
    input  wire [11:0]  apb_addr,
    input  wire [31:0]  apb_wdata,
    output wire [31:0]  apb_rdata,
    output wire         apb_ready,
    output wire         apb_slverr
);

    // Resets registered once at entry
    reg rst_n_q;
    reg presetn_q;

    always @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    always @(posedge pclk) begin
        presetn_q <= presetn;
    end

    // Sequencer and partition clock
    wire       kv_on;
    wire [1:0] power_state;
    wire       kv_idle_status;
    wire       kv_clock_enable;
    wire       kv_rst_n;
    wire       kv_iso_n;
    wire       seq_stop;
    wire       kv_clk;
    wire       core_rst_n = rst_n_q & kv_rst_n;
    wire       iso_kv_idle;
    wire       pg_busy;

    kvc_sequencer u_seq (
        .clk             (clk),
        .rst_n           (rst_n_q),
        .kv_on           (kv_on),
        .kv_idle         (iso_kv_idle),
        .pg_busy         (pg_busy),
        .power_state     (power_state),
        .kv_idle_status  (kv_idle_status),
        .kv_clock_enable (kv_clock_enable),
        .kv_rst_n        (kv_rst_n),
        .kv_iso_n        (kv_iso_n),
        .seq_stop        (seq_stop)
    );

    // The gate is held open during rst_n so that the partition sees a clean reset.
    kvc_clock_gate u_kv_cg (
        .clk     (clk),
        .en      (kv_clock_enable | ~rst_n_q),
        .scan_en (scan_en),
        .gclk    (kv_clk)
    );

    // Configuration
    wire         cfg_flush;
    wire [31:11] cfg_pool_base;
    wire [4:0]   cfg_key_bias;
    wire [4:0]   cfg_value_bias;
    wire [15:0]  cfg_idle_cycles;

    // Paging handshakes
    wire       pg_req_ready;
    wire       pg_rsp_valid;
    wire [9:0] pg_rsp_page;
    wire       pg_cpl_ready;

    // kv_core outputs before the clamps
    wire [31:0]  core_scan_out;
    wire         core_in_ready;
    wire         core_awvalid;
    wire [31:0]  core_awaddr;
    wire [7:0]   core_awlen;
    wire [2:0]   core_awsize;
    wire [1:0]   core_awburst;
    wire         core_wvalid;
    wire [255:0] core_wdata;
    wire [31:0]  core_wstrb;
    wire         core_wlast;
    wire         core_bready;
    wire         core_pg_req_valid;
    wire [9:0]   core_pg_req_index;
    wire [5:0]   core_pg_req_tag;
    wire [3:0]   core_pg_req_first;
    wire [4:0]   core_pg_req_count;
    wire         core_pg_cpl_valid;
    wire         core_pg_cpl_error;
    wire         core_kv_idle;
    wire         core_st_framing;
    wire         core_st_axi_error;

    // kv_core outputs after the clamps
    wire         iso_pg_req_valid;
    wire [9:0]   iso_pg_req_index;
    wire [5:0]   iso_pg_req_tag;
    wire [3:0]   iso_pg_req_first;
    wire [4:0]   iso_pg_req_count;
    wire         iso_pg_cpl_valid;
    wire         iso_pg_cpl_error;
    wire         iso_st_framing;
    wire         iso_st_axi_error;

    // VDD_KV partition
    kv_core u_core (
        .clk             (kv_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[31:0]),
        .scan_out        (core_scan_out),
        .in_valid        (in_valid),
        .in_ready        (core_in_ready),
        .in_data         (in_data),
        .in_pos          (in_pos),
        .in_head         (in_head),
        .in_kv           (in_kv),
        .in_last         (in_last),
        .m_axi_awvalid   (core_awvalid),
        .m_axi_awready   (m_axi_awready),
        .m_axi_awaddr    (core_awaddr),
        .m_axi_awlen     (core_awlen),
        .m_axi_awsize    (core_awsize),
        .m_axi_awburst   (core_awburst),
        .m_axi_wvalid    (core_wvalid),
        .m_axi_wready    (m_axi_wready),
        .m_axi_wdata     (core_wdata),
        .m_axi_wstrb     (core_wstrb),
        .m_axi_wlast     (core_wlast),
        .m_axi_bvalid    (m_axi_bvalid),
        .m_axi_bready    (core_bready),
        .m_axi_bresp     (m_axi_bresp),
        .pg_req_valid    (core_pg_req_valid),
        .pg_req_ready    (pg_req_ready),
        .pg_req_index    (core_pg_req_index),
        .pg_req_tag      (core_pg_req_tag),
        .pg_req_first    (core_pg_req_first),
        .pg_req_count    (core_pg_req_count),
        .pg_rsp_valid    (pg_rsp_valid),
        .pg_rsp_page     (pg_rsp_page),
        .pg_cpl_valid    (core_pg_cpl_valid),
        .pg_cpl_ready    (pg_cpl_ready),
        .pg_cpl_error    (core_pg_cpl_error),
        .seq_stop        (seq_stop),
        .kv_idle         (core_kv_idle),
        .cfg_flush       (cfg_flush),
        .cfg_pool_base   (cfg_pool_base),
        .cfg_key_bias    (cfg_key_bias),
        .cfg_value_bias  (cfg_value_bias),
        .cfg_idle_cycles (cfg_idle_cycles),
        .st_framing      (core_st_framing),
        .st_axi_error    (core_st_axi_error)
    );

    // Isolation
    kvc_iso_clamp u_iso (
        .kv_iso_n          (kv_iso_n),
        .scan_en           (scan_en),
        .core_scan_out     (core_scan_out),
        .core_in_ready     (core_in_ready),
        .core_awvalid      (core_awvalid),
        .core_awaddr       (core_awaddr),
        .core_awlen        (core_awlen),
        .core_awsize       (core_awsize),
        .core_awburst      (core_awburst),
        .core_wvalid       (core_wvalid),
        .core_wdata        (core_wdata),
        .core_wstrb        (core_wstrb),
        .core_wlast        (core_wlast),
        .core_bready       (core_bready),
        .core_pg_req_valid (core_pg_req_valid),
        .core_pg_req_index (core_pg_req_index),
        .core_pg_req_tag   (core_pg_req_tag),
        .core_pg_req_first (core_pg_req_first),
        .core_pg_req_count (core_pg_req_count),
        .core_pg_cpl_valid (core_pg_cpl_valid),
        .core_pg_cpl_error (core_pg_cpl_error),
        .core_kv_idle      (core_kv_idle),
        .core_st_framing   (core_st_framing),
        .core_st_axi_error (core_st_axi_error),
        .iso_scan_out      (scan_out[31:0]),
        .iso_in_ready      (in_ready),
        .iso_awvalid       (m_axi_awvalid),
        .iso_awaddr        (m_axi_awaddr),
        .iso_awlen         (m_axi_awlen),
        .iso_awsize        (m_axi_awsize),
        .iso_awburst       (m_axi_awburst),
        .iso_wvalid        (m_axi_wvalid),
        .iso_wdata         (m_axi_wdata),
        .iso_wstrb         (m_axi_wstrb),
        .iso_wlast         (m_axi_wlast),
        .iso_bready        (m_axi_bready),
        .iso_pg_req_valid  (iso_pg_req_valid),
        .iso_pg_req_index  (iso_pg_req_index),
        .iso_pg_req_tag    (iso_pg_req_tag),
        .iso_pg_req_first  (iso_pg_req_first),
        .iso_pg_req_count  (iso_pg_req_count),
        .iso_pg_cpl_valid  (iso_pg_cpl_valid),
        .iso_pg_cpl_error  (iso_pg_cpl_error),
        .iso_kv_idle       (iso_kv_idle),
        .iso_st_framing    (iso_st_framing),
        .iso_st_axi_error  (iso_st_axi_error)
    );

    // The flow stitches the top's chains, 32 to 37 on clk and 38 on pclk.
    assign scan_out[38:32] = 7'd0;

    // Pass-through
    kvc_passthrough u_pass (
        .clk     (clk),
        .act_in  (act_in),
        .act_out (act_out)
    );

    // Register bus
    wire        bus_req;
    wire        bus_write;
    wire [9:0]  bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_abort;
    wire        bus_ack;
    wire [31:0] bus_rdata;
    wire        bus_err;

    // Table port
    wire        tbl_req;
    wire        tbl_write;
    wire [1:0]  tbl_sel;
    wire [9:0]  tbl_index;
    wire [31:0] tbl_wdata;
    wire        tbl_abort;
    wire        tbl_ack;
    wire [31:0] tbl_rdata;
    wire        tbl_err;

    wire        init_done;
    wire [10:0] free_count;
    wire [15:0] release_count;

    // Paging and its memories
    kvc_paging u_paging (
        .clk          (clk),
        .rst_n        (rst_n_q),
        .scan_en      (scan_en),
        .pg_req_valid (iso_pg_req_valid),
        .pg_req_ready (pg_req_ready),
        .pg_req_index (iso_pg_req_index),
        .pg_req_tag   (iso_pg_req_tag),
        .pg_req_first (iso_pg_req_first),
        .pg_req_count (iso_pg_req_count),
        .pg_rsp_valid (pg_rsp_valid),
        .pg_rsp_page  (pg_rsp_page),
        .pg_cpl_valid (iso_pg_cpl_valid),
        .pg_cpl_ready (pg_cpl_ready),
        .pg_cpl_error (iso_pg_cpl_error),
        .desc_valid   (desc_valid),
        .desc_ready   (desc_ready),
        .desc_data    (desc_data),
        .init_done    (init_done),
        .free_count   (free_count),
        .release_count (release_count),
        .tbl_req      (tbl_req),
        .tbl_write    (tbl_write),
        .tbl_sel      (tbl_sel),
        .tbl_index    (tbl_index),
        .tbl_wdata    (tbl_wdata),
        .tbl_ack      (tbl_ack),
        .tbl_rdata    (tbl_rdata),
        .tbl_err      (tbl_err),
        .tbl_abort    (tbl_abort),
        .pg_busy      (pg_busy)
    );

    // APB crossing
    kvc_apb_bridge u_apb (
        .pclk       (pclk),
        .presetn    (presetn_q),
        .apb_sel    (apb_sel),
        .apb_enable (apb_enable),
        .apb_write  (apb_write),
        .apb_addr   (apb_addr),
        .apb_wdata  (apb_wdata),
        .apb_rdata  (apb_rdata),
        .apb_ready  (apb_ready),
        .apb_slverr (apb_slverr),
        .clk        (clk),
        .rst_n      (rst_n_q),
        .init_done  (init_done),
        .bus_req    (bus_req),
        .bus_write  (bus_write),
        .bus_addr   (bus_addr),
        .bus_wdata  (bus_wdata),
        .bus_abort  (bus_abort),
        .bus_ack    (bus_ack),
        .bus_rdata  (bus_rdata),
        .bus_err    (bus_err)
    );

    // Registers
    kvc_regs u_regs (
        .clk             (clk),
        .rst_n           (rst_n_q),
        .bus_req         (bus_req),
        .bus_write       (bus_write),
        .bus_addr        (bus_addr),
        .bus_wdata       (bus_wdata),
        .bus_abort       (bus_abort),
        .bus_ack         (bus_ack),
        .bus_rdata       (bus_rdata),
        .bus_err         (bus_err),
        .power_state     (power_state),
        .kv_idle_status  (kv_idle_status),
        .init_done       (init_done),
        .free_count      (free_count),
        .release_count   (release_count),
        .st_framing      (iso_st_framing),
        .st_axi_error    (iso_st_axi_error),
        .kv_on           (kv_on),
        .cfg_flush       (cfg_flush),
        .cfg_pool_base   (cfg_pool_base),
        .cfg_key_bias    (cfg_key_bias),
        .cfg_value_bias  (cfg_value_bias),
        .cfg_idle_cycles (cfg_idle_cycles),
        .tbl_req         (tbl_req),
        .tbl_write       (tbl_write),
        .tbl_sel         (tbl_sel),
        .tbl_index       (tbl_index),
        .tbl_wdata       (tbl_wdata),
        .tbl_abort       (tbl_abort),
        .tbl_ack         (tbl_ack),
        .tbl_rdata       (tbl_rdata),
        .tbl_err         (tbl_err)
    );

endmodule
