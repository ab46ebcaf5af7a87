// Egress writes every closed page to its frame as two AXI bursts and then reports the page to paging.
// Closed pages wait in an eight-entry queue in close order, and three pointers walk it: one asks paging
// for the frame, one issues the residue and outlier addresses, and one reads the page's tokens from the
// kind's ring, residues from the stage pages and then outlier entries from the outlier list. A queue
// entry is given back to ingress when its outlier burst starts. Read data is registered beside its
// kind's column and reaches the bus through a W register with a skid register. Write responses are
// counted two a page, and completions leave in order.
module kvc_egress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [31:11] cfg_pool_base,

    input  wire         close_valid,
    input  wire         close_kind,
    input  wire [4:0]   close_ring,
    input  wire [2:0]   close_head,
    input  wire [15:0]  close_pos,
    input  wire [4:0]   close_count,

    output reg          free_valid,
    output reg          token_free_valid,
    output reg          token_free_kind,

    input  wire [3:0]   sp_write,
    output wire [3:0]   sp_ce,
    output wire [5:0]   sp_addr,
    input  wire [255:0] sp_rdata0,
    input  wire [255:0] sp_rdata1,
    input  wire [255:0] sp_rdata2,
    input  wire [255:0] sp_rdata3,

    output wire [1:0]   ol_rd_req,
    output wire [6:0]   ol_rd_addr0,
    output wire [6:0]   ol_rd_addr1,
    input  wire [1:0]   ol_rd_ready,
    input  wire [1:0]   ol_rd_valid,
    input  wire [63:0]  ol_rd_data0,
    input  wire [63:0]  ol_rd_data1,

    output reg          pg_req_valid,
    input  wire         pg_req_ready,
    output reg  [9:0]   pg_req_index,
    output reg  [5:0]   pg_req_tag,
    output reg  [3:0]   pg_req_first,
    output reg  [4:0]   pg_req_count,
    input  wire         pg_rsp_valid,
    input  wire [9:0]   pg_rsp_page,
    output reg          pg_cpl_valid,
    input  wire         pg_cpl_ready,
    output reg          pg_cpl_error,

    output reg          m_axi_awvalid,
    input  wire         m_axi_awready,
    output reg  [31:0]  m_axi_awaddr,
    output reg  [7:0]   m_axi_awlen,
    output wire [2:0]   m_axi_awsize,
    output wire [1:0]   m_axi_awburst,
    output reg          m_axi_wvalid,
    input  wire         m_axi_wready,
    output reg  [255:0] m_axi_wdata,
    output wire [31:0]  m_axi_wstrb,
    output wire         m_axi_wlast,
    input  wire         m_axi_bvalid,
    output reg          m_axi_bready,
    input  wire [1:0]   m_axi_bresp,

    output reg          idle,
    output reg          st_axi_error
);

    assign m_axi_awsize = 3'd5;
    assign m_axi_awburst = 2'd1;
    assign m_axi_wstrb = {32{1'b1}};

    // page queue
    wire        queue_kind [0:7];
    wire [4:0]  queue_ring [0:7];
    wire [2:0]  queue_head [0:7];
    wire [15:0] queue_pos [0:7];
    wire [4:0]  queue_count [0:7];
    wire [31:11] queue_base [0:7];

    reg [3:0] close_ptr;
    reg [3:0] lookup_ptr;
    reg [3:0] frame_ptr;
    reg [3:0] address_ptr;
    reg [3:0] data_ptr;

    wire queue_empty = close_ptr == data_ptr;

    // Each queue entry is clocked only when a page closes into it or its frame arrives. The entries are
    // registers of their own, since one array written on eight gated clocks would be read as a memory.
    wire [7:0] close_clk;
    wire [7:0] frame_clk;

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_queue
            kvc_clock_gate u_close_gate (
                .clk     (clk),
                .en      ((close_valid & (close_ptr[2:0] == entry)) | ~rst_n),
                .scan_en (scan_en),
                .gclk    (close_clk[entry])
            );

            kvc_clock_gate u_frame_gate (
                .clk     (clk),
                .en      ((pg_rsp_valid & (frame_ptr[2:0] == entry)) | ~rst_n),
                .scan_en (scan_en),
                .gclk    (frame_clk[entry])
            );

            reg        kind;
            reg [4:0]  ring;
            reg [2:0]  head;
            reg [15:0] pos;
            reg [4:0]  count;
            reg [31:11] base;

            always @(posedge close_clk[entry]) begin
                if (close_valid) begin
                    kind <= close_kind;
                    ring <= close_ring;
                    head <= close_head;
                    pos <= close_pos;
                    count <= close_count;
                end
            end

            always @(posedge frame_clk[entry]) begin
                if (pg_rsp_valid)
                    base <= cfg_pool_base + {11'd0, pg_rsp_page};
            end

            assign queue_kind[entry] = kind;
            assign queue_ring[entry] = ring;
            assign queue_head[entry] = head;
            assign queue_pos[entry] = pos;
            assign queue_count[entry] = count;
            assign queue_base[entry] = base;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            close_ptr <= 4'd0;
        else if (close_valid)
            close_ptr <= close_ptr + 4'd1;
    end


    // frame lookup
    wire lookup_free = !pg_req_valid || pg_req_ready;
    wire lookup_load = lookup_free && lookup_ptr != close_ptr;
    wire lookup_sent = pg_req_valid && pg_req_ready;
    reg [3:0] lookups_out;

    always @(posedge clk) begin
        if (!rst_n) begin
            pg_req_valid <= 1'b0;
            lookup_ptr <= 4'd0;
        end else if (lookup_free) begin
            pg_req_valid <= lookup_load;
            if (lookup_load)
                lookup_ptr <= lookup_ptr + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (lookup_load) begin
            pg_req_index <= {queue_kind[lookup_ptr[2:0]], queue_head[lookup_ptr[2:0]], queue_pos[lookup_ptr[2:0]][9:4]};
            pg_req_tag <= queue_pos[lookup_ptr[2:0]][15:10];
            pg_req_first <= queue_pos[lookup_ptr[2:0]][3:0];
            pg_req_count <= queue_count[lookup_ptr[2:0]];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lookups_out <= 4'd0;
            frame_ptr <= 4'd0;
        end else begin
            lookups_out <= lookups_out + {3'd0, lookup_sent} - {3'd0, pg_rsp_valid};
            if (pg_rsp_valid)
                frame_ptr <= frame_ptr + 4'd1;
        end
    end


    // write addresses, residues then outliers of each page
    reg       address_outlier;
    reg [2:0] pages_out;
    reg [3:0] bursts_addressed;
    wire      page_done;

    wire address_free = !m_axi_awvalid || m_axi_awready;
    wire residue_address_ok = !address_outlier && address_ptr != frame_ptr && pages_out != 3'd4;
    wire address_load = address_free && (address_outlier || residue_address_ok);
    wire address_sent = m_axi_awvalid && m_axi_awready;

    wire [31:11] address_base = queue_base[address_ptr[2:0]];
    wire [3:0]  address_first = queue_pos[address_ptr[2:0]][3:0];
    wire [3:0]  address_last = queue_count[address_ptr[2:0]][3:0] - 4'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axi_awvalid <= 1'b0;
            address_outlier <= 1'b0;
            address_ptr <= 4'd0;
        end else if (address_free) begin
            m_axi_awvalid <= address_load;
            if (address_load) begin
                address_outlier <= !address_outlier;
                if (address_outlier)
                    address_ptr <= address_ptr + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (address_load) begin
            m_axi_awaddr[31:11] <= address_base;
            if (address_outlier) begin
                m_axi_awaddr[10:0] <= {2'b10, address_first, 5'd0};
                m_axi_awlen <= {4'd0, address_last};
            end else begin
                m_axi_awaddr[10:0] <= {1'b0, address_first, 6'd0};
                m_axi_awlen <= {3'd0, address_last, 1'b1};
            end
        end
    end

    // Pages count from their residue address to their completion, which bounds the
    // completion queue below to four entries.
    wire residue_address_load = address_load && !address_outlier;

    always @(posedge clk) begin
        if (!rst_n)
            pages_out <= 3'd0;
        else
            pages_out <= pages_out + {2'd0, residue_address_load} - {2'd0, page_done};
    end

    // data sequencer
    reg       data_active;
    reg       data_outlier;
    reg       outlier_next;
    reg       data_kind;
    reg [5:0] data_row;
    reg [6:0] data_entry;
    reg [6:0] data_left;
    reg [1:0] beats_held;
    reg [1:0] beats_staged;
    reg       entry_req;
    reg [6:0] entry_addr;
    wire      beat_sent;

    wire burst_start_ok = !data_active && bursts_addressed != 4'd0;
    wire residue_start = burst_start_ok && !outlier_next && beats_staged == 2'd0;
    wire outlier_start = burst_start_ok && outlier_next;

    wire [2:0] data_index = data_ptr[2:0];
    wire [4:0] data_count = queue_count[data_index];

    // data_row counts the page's residue rows through the ring: token r's rows are {r, 0} and {r, 1},
    // in stage page r mod 2. A row write of the packer wins the stage page's port, so a residue read
    // waits while its page is being written.
    wire row_free = !sp_write[{data_kind, data_row[1]}];

    // Three beats fit in the kind's read register, the W register and the skid register.
    // A beat is held from its first read until it leaves on W.
    wire beat_room = beats_held != 2'd3 || beat_sent;

    wire residue_read = data_active && !data_outlier && row_free && beat_room;

    wire entry_free = !entry_req || ol_rd_ready[data_kind];
    wire entry_first = data_entry[1:0] == 2'd0;
    wire entry_load = data_active && data_outlier && data_left != 7'd0 && entry_free && (!entry_first || beat_room);
    wire outlier_end = data_active && data_outlier && data_left == 7'd0 && entry_free;

    // m_axi_wready arrives late from the port, so the staged-beat count is formed for a beat sent and for none,
    // and beat_sent picks between them last.
    wire room_held = beats_held != 2'd3;
    wire start_if_sent = (data_active && !data_outlier && row_free) ||
        (data_active && data_outlier && data_left != 7'd0 && entry_free && entry_first);
    wire start_if_held = (data_active && !data_outlier && row_free && room_held) ||
        (data_active && data_outlier && data_left != 7'd0 && entry_free && entry_first && room_held);
    wire beat_last = data_outlier ? data_left == 7'd4 : data_left == 7'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            data_active <= 1'b0;
            data_outlier <= 1'b0;
            outlier_next <= 1'b0;
            entry_req <= 1'b0;
            data_ptr <= 4'd0;
        end else begin
            if (residue_start) begin
                data_active <= 1'b1;
                data_outlier <= 1'b0;
            end else if (outlier_start) begin
                data_active <= 1'b1;
                data_outlier <= 1'b1;
                outlier_next <= 1'b0;
                data_ptr <= data_ptr + 4'd1;
            end else if (residue_read && data_left == 7'd1) begin
                data_active <= 1'b0;
                outlier_next <= 1'b1;
            end else if (outlier_end) begin
                data_active <= 1'b0;
            end
            if (entry_free)
                entry_req <= entry_load;
        end
    end

    always @(posedge clk) begin
        if (residue_start) begin
            data_kind <= queue_kind[data_index];
            data_row <= {queue_ring[data_index], 1'b0};
            data_left <= {1'b0, data_count, 1'b0};
        end else if (outlier_start) begin
            data_entry <= {queue_ring[data_index], 2'd0};
            data_left <= {data_count, 2'd0};
        end else if (residue_read) begin
            data_row <= data_row + 6'd1;
            data_left <= data_left - 7'd1;
        end else if (entry_load) begin
            data_entry <= data_entry + 7'd1;
            data_left <= data_left - 7'd1;
        end
        if (entry_load)
            entry_addr <= data_entry;
    end

    always @(posedge clk) begin
        if (!rst_n)
            bursts_addressed <= 4'd0;
        else
            bursts_addressed <= bursts_addressed + {3'd0, address_sent} - {3'd0, residue_start || outlier_start};
    end

    // A token's place in the outlier ring is free once its last entry has been read.
    always @(posedge clk) begin
        if (!rst_n) begin
            token_free_valid <= 1'b0;
            token_free_kind <= 1'b0;
        end else begin
            token_free_valid <= entry_req && ol_rd_ready[data_kind] && entry_addr[1:0] == 2'd3;
            token_free_kind <= data_kind;
        end
    end

    // The read enables reach the stage pages' clock gates, so they too are formed for a beat sent and
    // for none, with beat_sent last.
    wire [3:0] ce_if_sent = {4{data_active && !data_outlier && row_free}} & (4'd1 << {data_kind, data_row[1]});
    wire [3:0] ce_if_held = ce_if_sent & {4{room_held}};

    assign sp_ce = beat_sent ? ce_if_sent : ce_if_held;
    assign sp_addr = {1'b0, data_row[5:2], data_row[0]};
    assign ol_rd_req = {entry_req && data_kind, entry_req && !data_kind};
    assign ol_rd_addr0 = entry_addr;
    assign ol_rd_addr1 = entry_addr;

    // read registers beside the columns
    reg [1:0] row_arrive;
    reg       row_sel;
    reg [1:0] beat_full;
    reg [1:0] entry_lane0;
    reg [1:0] entry_lane1;
    reg       skid_valid;
    wire [255:0] column_beat0;
    wire [255:0] column_beat1;

    always @(posedge clk) begin
        if (!rst_n)
            row_arrive <= 2'd0;
        else
            row_arrive <= {residue_read && data_kind, residue_read && !data_kind};
    end

    always @(posedge clk) begin
        row_sel <= data_row[1];
    end

    kvc_egress_column u_column0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .row_load   (row_arrive[0]),
        .row_sel    (row_sel),
        .row_data0  (sp_rdata0),
        .row_data1  (sp_rdata1),
        .entry_load (ol_rd_valid[0]),
        .entry_lane (entry_lane0),
        .entry_data (ol_rd_data0),
        .beat       (column_beat0)
    );

    kvc_egress_column u_column1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .row_load   (row_arrive[1]),
        .row_sel    (row_sel),
        .row_data0  (sp_rdata2),
        .row_data1  (sp_rdata3),
        .entry_load (ol_rd_valid[1]),
        .entry_lane (entry_lane1),
        .entry_data (ol_rd_data1),
        .beat       (column_beat1)
    );

    // Only one read register holds beats at a time, because a residue burst starts only
    // once every earlier beat has left its read register.
    wire beat_move = (beat_full[0] || beat_full[1]) && !skid_valid;
    wire [1:0] beat_complete = row_arrive | (ol_rd_valid & {entry_lane1 == 2'd3, entry_lane0 == 2'd3});

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_full <= 2'd0;
            entry_lane0 <= 2'd0;
            entry_lane1 <= 2'd0;
            beats_staged <= 2'd0;
        end else begin
            beat_full <= beat_complete | (beat_full & ~{2{beat_move}});
            entry_lane0 <= entry_lane0 + {1'b0, ol_rd_valid[0]};
            entry_lane1 <= entry_lane1 + {1'b0, ol_rd_valid[1]};
            beats_staged <= beat_sent ? beats_staged + {1'b0, start_if_sent} - {1'b0, beat_move}
                                      : beats_staged + {1'b0, start_if_held} - {1'b0, beat_move};
        end
    end


    // W register and skid register
    reg [255:0] skid_data;
    wire [255:0] column_beat = beat_full[1] ? column_beat1 : column_beat0;
    wire w_free = !m_axi_wvalid || m_axi_wready;
    assign beat_sent = m_axi_wvalid && m_axi_wready;

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axi_wvalid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (w_free) begin
            m_axi_wvalid <= skid_valid || beat_move;
            skid_valid <= 1'b0;
        end else if (beat_move) begin
            skid_valid <= 1'b1;
        end
    end

    // Both registers have clock gates, open in reset. Their enables take m_axi_wready, which
    // arrives late, but only through a gate or two, and the data mux no longer needs it.
    wire w_load = w_free && (skid_valid || beat_move);
    wire skid_load = !w_free && beat_move;
    wire w_clk;
    wire skid_clk;

    kvc_clock_gate u_w_gate (
        .clk     (clk),
        .en      (w_load || !rst_n),
        .scan_en (scan_en),
        .gclk    (w_clk)
    );

    kvc_clock_gate u_skid_gate (
        .clk     (clk),
        .en      (skid_load || !rst_n),
        .scan_en (scan_en),
        .gclk    (skid_clk)
    );

    always @(posedge w_clk) begin
        m_axi_wdata <= skid_valid ? skid_data : column_beat;
    end

    always @(posedge skid_clk) begin
        skid_data <= column_beat;
    end

    // The last-beat flag waits in a three-entry shift queue from the first read to the W handshake,
    // so its head always belongs to the beat in the W register. Queue and count are formed for a beat
    // sent and for none, like the staged count.
    reg [2:0] flag_last;
    wire [2:0] write_if_sent = {3{start_if_sent}} & (3'd1 << (beats_held - 2'd1));
    wire [2:0] write_if_held = {3{start_if_held}} & (3'd1 << beats_held);
    wire [2:0] flag_if_sent = ({1'b0, flag_last[2:1]} & ~write_if_sent) | ({3{beat_last}} & write_if_sent);
    wire [2:0] flag_if_held = (flag_last & ~write_if_held) | ({3{beat_last}} & write_if_held);
    wire [1:0] held_if_sent = beats_held - 2'd1 + {1'b0, start_if_sent};
    wire [1:0] held_if_held = beats_held + {1'b0, start_if_held};

    always @(posedge clk) begin
        if (!rst_n) begin
            beats_held <= 2'd0;
            flag_last <= 3'd0;
        end else begin
            beats_held <= beat_sent ? held_if_sent : held_if_held;
            flag_last <= beat_sent ? flag_if_sent : flag_if_held;
        end
    end

    assign m_axi_wlast = flag_last[0];

    // A page leaves the queue when its outlier burst starts: every later use of it reads registers.
    always @(posedge clk) begin
        if (!rst_n)
            free_valid <= 1'b0;
        else
            free_valid <= outlier_start;
    end

    // write responses, two a page, and completions in page order
    reg       response_second;
    reg       response_error;
    reg [2:0] completions;
    reg [3:0] completion_error;

    wire response_taken = m_axi_bvalid && m_axi_bready;
    wire response_bad = m_axi_bresp[1];
    wire completion_push = response_taken && response_second;
    wire completion_pop = pg_cpl_valid && pg_cpl_ready;
    wire [2:0] completion_count = completions - {2'd0, completion_pop};
    wire [3:0] completion_shift = completion_pop ? {1'b0, completion_error[3:1]} : completion_error;
    wire [3:0] completion_write = {4{completion_push}} & (4'd1 << completion_count[1:0]);
    wire [3:0] completion_next = (completion_shift & ~completion_write) | ({4{response_error || response_bad}} & completion_write);

    assign page_done = completion_pop;

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axi_bready <= 1'b0;
            response_second <= 1'b0;
            response_error <= 1'b0;
            completions <= 3'd0;
            completion_error <= 4'd0;
            pg_cpl_valid <= 1'b0;
            pg_cpl_error <= 1'b0;
            st_axi_error <= 1'b0;
        end else begin
            m_axi_bready <= 1'b1;
            if (response_taken) begin
                response_second <= !response_second;
                response_error <= !response_second && response_bad;
            end
            completions <= completion_count + {2'd0, completion_push};
            completion_error <= completion_next;
            pg_cpl_valid <= completion_count != 3'd0 || completion_push;
            pg_cpl_error <= completion_next[0];
            st_axi_error <= response_taken && response_bad;
        end
    end


    // idle once nothing is queued, looked up, written or waiting for completion
    always @(posedge clk) begin
        if (!rst_n)
            idle <= 1'b1;
        else
            idle <= !close_valid && queue_empty && !pg_req_valid && lookups_out == 3'd0 && pages_out == 3'd0;
    end

endmodule
