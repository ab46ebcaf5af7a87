// Packer of residues and outlier entries into the filling page of each kind. Each kind keeps a ring of
// 32 tokens that every vector advances, and a page is a run of consecutive tokens of its ring. Sixteen
// beats of residues make one 256-bit row: token r's two rows are rows 2(r div 2) and 2(r div 2) + 1 of
// the kind's stage page r mod 2, written at beats 15 and 31, and its four outlier entries are entries
// 4r to 4r + 3 of the kind's outlier list. A page that closes is reported once to egress, key before
// value when both close in one cycle.
module kvc_packer (
    input clk,
    input rst_n,
    input scan_en,

    input in_valid,
    input [15:0] in_res,
    input [31:0] in_tag,
    input in_ol_valid,
    input [63:0] in_ol_entry,

    output reg row_wr_en,
    output reg [1:0] row_wr_page,
    output reg [5:0] row_wr_addr,
    output [255:0] row_wr_data,

    output reg [1:0] ol_wr_en,
    output reg [6:0] ol_wr_addr,
    output reg [63:0] ol_wr_data,

    output close_valid,
    output close_kind,
    output [4:0] close_ring,
    output [2:0] close_head,
    output [15:0] close_pos,
    output [4:0] close_count,

    output busy
);

    wire marker;
    wire kv;
    wire [2:0] head;
    wire [15:0] pos;
    wire [4:0] beat;
    wire open_new;
    wire close_after;
    wire [1:0] marker_mask;
    wire data;

    assign marker = in_tag[0];
    assign kv = in_tag[1];
    assign head = in_tag[4:2];
    assign pos = in_tag[20:5];
    assign beat = in_tag[25:21];
    assign open_new = in_tag[26];
    assign close_after = in_tag[27];
    assign marker_mask = in_tag[29:28];
    assign data = in_valid & ~marker;

    // row assembly, a clock gate per 16-bit slice, open in reset
    genvar slice;

    generate
        for (slice = 0; slice < 16; slice = slice + 1) begin : g_slice
            wire slice_clk;
            reg [15:0] slice_data;

            kvc_clock_gate u_gate (
                .clk(clk),
                .en((data & (beat[3:0] == slice)) | ~rst_n),
                .scan_en(scan_en),
                .gclk(slice_clk)
            );

            always @(posedge slice_clk) begin
                slice_data <= in_res;
            end

            assign row_wr_data[16 * slice +: 16] = slice_data;
        end
    endgenerate

    // page state per kind
    reg [1:0] fill_valid;
    reg [4:0] fill_ring [0:1];
    reg [4:0] ring_next [0:1];
    reg [2:0] fill_head [0:1];
    reg [15:0] fill_first [0:1];
    reg [4:0] fill_count [0:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            row_wr_en <= 1'b0;
            ol_wr_en <= 2'b00;
        end else begin
            row_wr_en <= data & (beat[3:0] == 4'd15);
            ol_wr_en[0] <= in_ol_valid & ~kv;
            ol_wr_en[1] <= in_ol_valid & kv;
        end
    end

    always @(posedge clk) begin
        row_wr_page <= {kv, ring_next[kv][0]};
        row_wr_addr <= {1'b0, ring_next[kv][4:1], beat[4]};
        ol_wr_addr <= {ring_next[kv], beat[4:3]};
        ol_wr_data <= in_ol_entry;
    end

    // close requests, held until reported
    reg [1:0] close_pending;
    reg [4:0] close_snap_ring [0:1];
    reg [2:0] close_snap_head [0:1];
    reg [15:0] close_snap_pos [0:1];
    reg [4:0] close_snap_count [0:1];
    wire close_pick;

    assign close_valid = close_pending != 2'b00;
    assign close_pick = ~close_pending[0];
    assign close_kind = close_pick;
    assign close_ring = close_snap_ring[close_pick];
    assign close_head = close_snap_head[close_pick];
    assign close_pos = close_snap_pos[close_pick];
    assign close_count = close_snap_count[close_pick];

    reg [1:0] open_now;
    reg [1:0] end_now;
    reg [1:0] close_now;
    integer k;

    always @(*) begin
        for (k = 0; k < 2; k = k + 1) begin
            open_now[k] = data & (kv == k[0]) & (beat == 5'd0) & open_new;
            end_now[k] = data & (kv == k[0]) & (beat == 5'd31);
            close_now[k] = fill_valid[k] & ((open_now[k]) | (end_now[k] & close_after) | (in_valid & marker & marker_mask[k]));
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            if (!rst_n) begin
                fill_valid[k] <= 1'b0;
            end else if (open_now[k]) begin
                fill_valid[k] <= 1'b1;
            end else if (close_now[k]) begin
                fill_valid[k] <= 1'b0;
            end

            // The ring moves on at every token's last beat, which also carries its last outlier entry.
            if (!rst_n)
                ring_next[k] <= 5'd0;
            else if (end_now[k])
                ring_next[k] <= ring_next[k] + 5'd1;

            if (open_now[k]) begin
                fill_head[k] <= head;
                fill_first[k] <= pos;
                fill_ring[k] <= ring_next[k];
                fill_count[k] <= 5'd0;
            end else if (end_now[k]) begin
                fill_count[k] <= fill_count[k] + 5'd1;
            end

            if (!rst_n)
                close_pending[k] <= 1'b0;
            else if (close_now[k])
                close_pending[k] <= 1'b1;
            else if (close_pick == k[0])
                close_pending[k] <= 1'b0;

            // The snapshot follows the page until a close is held, which keeps close_now off its
            // enables. A close at beat 31 counts the vector that ends now.
            if (~close_pending[k] | (close_pick == k[0])) begin
                close_snap_ring[k] <= fill_ring[k];
                close_snap_head[k] <= fill_head[k];
                close_snap_pos[k] <= fill_first[k];
                close_snap_count[k] <= fill_count[k] + {4'd0, end_now[k]};
            end
        end
    end

    assign busy = close_valid | row_wr_en | (ol_wr_en != 2'b00);

endmodule
