// Ingress of the vector stream. A two-entry skid buffer sits behind a registered in_ready, and one
// stage after it counts beats, takes the tags from beat 0 and decides whether a vector extends the open
// page of its kind. A vector waits at its first beat while its kind's ring of 32 tokens is full, and one
// that opens a page also while eight pages, of both kinds, are open or in egress's queue. Close markers
// for the idle timer, a flush and a stop are put out between vectors only.
module kvc_ingress (
    input clk,
    input rst_n,

    input in_valid,
    output reg in_ready,
    input [63:0] in_data,
    input [15:0] in_pos,
    input [2:0] in_head,
    input in_kv,
    input in_last,

    input seq_stop,
    input cfg_flush,
    input [15:0] cfg_idle_cycles,
    input free_valid,
    input token_free_valid,
    input token_free_kind,

    output reg out_valid,
    output reg [63:0] out_data,
    output reg [31:0] out_tag,

    output reg st_framing,
    output stopped,
    output pages_empty
);

    // control inputs, registered at entry
    reg stop_request;
    reg flush_request;

    always @(posedge clk) begin
        if (!rst_n) begin
            stop_request <= 1'b1;
            flush_request <= 1'b0;
        end else begin
            stop_request <= seq_stop;
            flush_request <= cfg_flush;
        end
    end

    // skid buffer
    wire push;
    wire pop;
    wire [84:0] in_beat;
    reg main_valid;
    reg skid_valid;
    reg [84:0] main_beat;
    reg [84:0] skid_beat;
    wire main_valid_next;
    wire skid_valid_next;

    assign push = in_valid & in_ready;
    assign in_beat = {in_last, in_kv, in_head, in_pos, in_data};
    assign main_valid_next = pop ? (skid_valid | push) : (main_valid | push);
    assign skid_valid_next = pop ? (skid_valid & push) : (skid_valid | (main_valid & push));

    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            main_valid <= main_valid_next;
            skid_valid <= skid_valid_next;
        end
    end

    // The skid register loads whenever it is empty, which keeps in_valid and the in_ready port flop
    // off its enables. A beat that it loads without a push is never marked valid.
    wire [84:0] load_beat;
    wire load_match;
    reg main_match;

    assign load_beat = skid_valid ? skid_beat : in_beat;

    always @(posedge clk) begin
        if (pop | ~main_valid) begin
            main_beat <= load_beat;
            main_match <= load_match;
        end
        if (~skid_valid)
            skid_beat <= in_beat;
    end

    wire [63:0] main_data;
    wire [15:0] main_pos;
    wire [2:0] main_head;
    wire main_kv;
    wire main_last;

    assign main_data = main_beat[63:0];
    assign main_pos = main_beat[79:64];
    assign main_head = main_beat[82:80];
    assign main_kv = main_beat[83];
    assign main_last = main_beat[84];

    // port side beat count and stop
    reg [4:0] port_beat;
    wire port_boundary_next;
    wire port_stop_next;

    assign port_boundary_next = push ? (port_beat == 5'd31) : (port_beat == 5'd0);
    assign port_stop_next = stop_request & port_boundary_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_beat <= 5'd0;
            in_ready <= 1'b0;
        end else begin
            if (push)
                port_beat <= port_beat + 5'd1;
            in_ready <= ~skid_valid_next & ~port_stop_next;
        end
    end

    // open page, next position and ring tokens in use, per kind, and pages of both kinds counted from
    // their first vector until egress takes them out of its queue
    reg [1:0] open_valid;
    reg [2:0] open_head [0:1];
    reg [15:0] open_next [0:1];
    reg [3:0] pages;
    reg [5:0] tokens [0:1];

    reg [4:0] proc_beat;
    reg [15:0] cur_pos;
    reg [2:0] cur_head;
    reg cur_kv;

    wire at_boundary;
    wire extend;
    wire open_new;
    wire page_full;
    wire ring_full;

    assign at_boundary = proc_beat == 5'd0;

    // A beat is compared with the open page of its kind as it enters the main register. Only a beat
    // 0 uses the result, and while one waits there its kind's head and next position stay as they
    // are, since they change only when a vector starts. A marker can still close the page, so the
    // page's valid bit is applied here. The window check is implied, because an open page's next
    // position never leaves its window.
    wire [1:0] load_same;

    assign load_same[0] = (open_head[0] == load_beat[82:80]) & (open_next[0] == load_beat[79:64]);
    assign load_same[1] = (open_head[1] == load_beat[82:80]) & (open_next[1] == load_beat[79:64]);
    assign load_match = load_same[load_beat[83]];
    assign extend = open_valid[main_kv] & main_match;
    assign open_new = ~extend;
    assign page_full = pages[3];
    assign ring_full = tokens[main_kv][5];

    // close requests
    reg flush_pending;
    reg [1:0] idle_hit;
    wire [1:0] close_mask;
    wire send_marker;

    // Once the port has stopped at a boundary and the buffer is empty, nothing enters until seq_stop
    // falls, so the condition is taken a cycle late to keep it off the marker decision.
    reg stop_close;

    always @(posedge clk) begin
        if (!rst_n)
            stop_close <= 1'b0;
        else
            stop_close <= stop_request & ~in_ready & (port_beat == 5'd0) & ~main_valid & ~skid_valid;
    end

    assign close_mask = open_valid & (idle_hit | {2{flush_pending}} | {2{stop_close}});
    assign send_marker = at_boundary & (close_mask != 2'b00);
    assign pop = main_valid & ~send_marker & ~(at_boundary & ((open_new & page_full) | ring_full));

    wire beat_kv;
    wire [15:0] beat_pos;
    wire [2:0] beat_head;

    assign beat_kv = at_boundary ? main_kv : cur_kv;
    assign beat_pos = at_boundary ? main_pos : cur_pos;
    assign beat_head = at_boundary ? main_head : cur_head;

    // beat counter and tags of the vector
    always @(posedge clk) begin
        if (!rst_n) begin
            proc_beat <= 5'd0;
            st_framing <= 1'b0;
        end else begin
            if (pop)
                proc_beat <= proc_beat + 5'd1;
            st_framing <= pop & (main_last != (proc_beat == 5'd31));
        end
    end

    // Tags and the open page's head and next position load at every boundary cycle, which keeps the
    // wide enables off pop. A beat 0 that waits for a ring token or a page reloads the same values,
    // and nothing compares against them until it has gone.
    always @(posedge clk) begin
        if (at_boundary) begin
            cur_pos <= main_pos;
            cur_head <= main_head;
            cur_kv <= main_kv;
        end
    end

    // page state
    integer k;

    always @(posedge clk) begin
        if (!rst_n) begin
            open_valid <= 2'b00;
        end else if (send_marker) begin
            open_valid <= open_valid & ~close_mask;
        end else if (pop & at_boundary) begin
            open_valid[main_kv] <= main_pos[3:0] != 4'd15;
        end
    end

    always @(posedge clk) begin
        if (at_boundary & main_valid) begin
            open_head[main_kv] <= main_head;
            open_next[main_kv] <= {main_pos[15:4], main_pos[3:0] + 4'd1};
        end
    end

    // pages and ring tokens in use
    wire page_take;
    wire [1:0] token_take;
    wire [1:0] token_give;

    assign page_take = pop & at_boundary & open_new;
    assign token_take[0] = pop & at_boundary & ~main_kv;
    assign token_take[1] = pop & at_boundary & main_kv;
    assign token_give[0] = token_free_valid & ~token_free_kind;
    assign token_give[1] = token_free_valid & token_free_kind;

    always @(posedge clk) begin
        if (!rst_n)
            pages <= 4'd0;
        else if (page_take & ~free_valid)
            pages <= pages + 4'd1;
        else if (~page_take & free_valid)
            pages <= pages - 4'd1;
    end

    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            if (!rst_n)
                tokens[k] <= 6'd0;
            else if (token_take[k] & ~token_give[k])
                tokens[k] <= tokens[k] + 6'd1;
            else if (~token_take[k] & token_give[k])
                tokens[k] <= tokens[k] - 6'd1;
        end
    end

    assign pages_empty = (pages == 4'd0) & (tokens[0] == 6'd0) & (tokens[1] == 6'd0);

    // idle timers and flush
    reg [15:0] idle_count [0:1];
    reg [1:0] kind_seen;
    wire [1:0] beat_seen;

    // A vector that waits at its first beat, for a ring token or a page, has already been taken at the
    // port, so it holds its kind's timer as its beats do.
    assign beat_seen[0] = (pop | (main_valid & at_boundary)) & ~beat_kv;
    assign beat_seen[1] = (pop | (main_valid & at_boundary)) & beat_kv;

    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            if (!rst_n)
                kind_seen[k] <= 1'b0;
            else
                kind_seen[k] <= pop & (beat_kv == k[0]);

            // The timer and its hit restart in the cycle a beat of the kind leaves the skid buffer, so a
            // hit from a pause inside a vector is gone by the boundary after its last beat. The
            // registered copy holds the count at zero one cycle more, as the close timing assumes.
            if (!rst_n | ~open_valid[k] | beat_seen[k] | kind_seen[k])
                idle_count[k] <= 16'd0;
            else if (~idle_hit[k])
                idle_count[k] <= idle_count[k] + 16'd1;

            // The hit holds until the kind sends a beat, so it waits for the next vector boundary.
            if (!rst_n | ~open_valid[k] | beat_seen[k] | kind_seen[k])
                idle_hit[k] <= 1'b0;
            else
                idle_hit[k] <= (cfg_idle_cycles != 16'd0) & (idle_hit[k] | (idle_count[k] >= cfg_idle_cycles));
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            flush_pending <= 1'b0;
        else
            flush_pending <= flush_request | (flush_pending & ~at_boundary);
    end

    // output slot
    always @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= pop | send_marker;
    end

    always @(posedge clk) begin
        out_data <= main_data;
        if (send_marker) begin
            out_tag <= {2'b00, close_mask, 27'd0, 1'b1};
        end else begin
            out_tag[0] <= 1'b0;
            out_tag[1] <= beat_kv;
            out_tag[4:2] <= beat_head;
            out_tag[20:5] <= beat_pos;
            out_tag[25:21] <= proc_beat;
            out_tag[26] <= at_boundary & open_new;
            out_tag[27] <= (proc_beat == 5'd31) & (cur_pos[3:0] == 4'd15);
            out_tag[31:28] <= 4'd0;
        end
    end

    assign stopped = stop_close & (open_valid == 2'b00) & at_boundary & ~out_valid;

endmodule
