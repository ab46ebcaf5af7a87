// Clamps to 0 on every kv_core output, open while kv_iso_n or scan_en is high
module kvc_iso_clamp (
    input  wire         kv_iso_n,
    input  wire         scan_en,

    // from kv_core
    input  wire [31:0]  core_scan_out,
    input  wire         core_in_ready,
    input  wire         core_awvalid,
    input  wire [31:0]  core_awaddr,
    input  wire [7:0]   core_awlen,
    input  wire [2:0]   core_awsize,
    input  wire [1:0]   core_awburst,
    input  wire         core_wvalid,
    input  wire [255:0] core_wdata,
    input  wire [31:0]  core_wstrb,
    input  wire         core_wlast,
    input  wire         core_bready,
    input  wire         core_pg_req_valid,
    input  wire [9:0]   core_pg_req_index,
    input  wire [5:0]   core_pg_req_tag,
    input  wire [3:0]   core_pg_req_first,
    input  wire [4:0]   core_pg_req_count,
    input  wire         core_pg_cpl_valid,
    input  wire         core_pg_cpl_error,
    input  wire         core_kv_idle,
    input  wire         core_st_framing,
    input  wire         core_st_axi_error,

    // to the always-on logic and the ports
    output wire [31:0]  iso_scan_out,
    output wire         iso_in_ready,
    output wire         iso_awvalid,
    output wire [31:0]  iso_awaddr,
    output wire [7:0]   iso_awlen,
    output wire [2:0]   iso_awsize,
    output wire [1:0]   iso_awburst,
    output wire         iso_wvalid,
    output wire [255:0] iso_wdata,
    output wire [31:0]  iso_wstrb,
    output wire         iso_wlast,
    output wire         iso_bready,
    output wire         iso_pg_req_valid,
    output wire [9:0]   iso_pg_req_index,
    output wire [5:0]   iso_pg_req_tag,
    output wire [3:0]   iso_pg_req_first,
    output wire [4:0]   iso_pg_req_count,
    output wire         iso_pg_cpl_valid,
    output wire         iso_pg_cpl_error,
    output wire         iso_kv_idle,
    output wire         iso_st_framing,
    output wire         iso_st_axi_error
);

    wire pass = kv_iso_n | scan_en;

    // scan
    assign iso_scan_out = core_scan_out & {32{pass}};

    // ingress
    assign iso_in_ready = core_in_ready & pass;

    // AXI write master
    assign iso_awvalid = core_awvalid & pass;
    assign iso_awaddr = core_awaddr & {32{pass}};
    assign iso_awlen = core_awlen & {8{pass}};
    assign iso_awsize = core_awsize & {3{pass}};
    assign iso_awburst = core_awburst & {2{pass}};
    assign iso_wvalid = core_wvalid & pass;
    assign iso_wdata = core_wdata & {256{pass}};
    assign iso_wstrb = core_wstrb & {32{pass}};
    assign iso_wlast = core_wlast & pass;
    assign iso_bready = core_bready & pass;

    // paging
    assign iso_pg_req_valid = core_pg_req_valid & pass;
    assign iso_pg_req_index = core_pg_req_index & {10{pass}};
    assign iso_pg_req_tag = core_pg_req_tag & {6{pass}};
    assign iso_pg_req_first = core_pg_req_first & {4{pass}};
    assign iso_pg_req_count = core_pg_req_count & {5{pass}};
    assign iso_pg_cpl_valid = core_pg_cpl_valid & pass;
    assign iso_pg_cpl_error = core_pg_cpl_error & pass;

    // status
    assign iso_kv_idle = core_kv_idle & pass;
    assign iso_st_framing = core_st_framing & pass;
    assign iso_st_axi_error = core_st_axi_error & pass;

endmodule
