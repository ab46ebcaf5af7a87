// Paging maps each closed page's window to a 2 KB frame, records filled tokens, and queues the
// descriptors. One operation runs at a time, picked in the order completion, table access from
// the registers, lookup. It picks, reads the valid bit and the memories, captures the read data,
// writes the entry or the free-list word back and answers, and settles for a cycle, so every
// operation sees the result of the one before. A page is in flight from its lookup to its completion, and no lookup
// or table access of its entry is picked meanwhile.
module kvc_paging (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // lookup and completion from egress
    input  wire        pg_req_valid,
    output wire        pg_req_ready,
    input  wire [9:0]  pg_req_index,
    input  wire [5:0]  pg_req_tag,
    input  wire [3:0]  pg_req_first,
    input  wire [4:0]  pg_req_count,
    output reg         pg_rsp_valid,
    output reg  [9:0]  pg_rsp_page,
    input  wire        pg_cpl_valid,
    output wire        pg_cpl_ready,
    input  wire        pg_cpl_error,

    // descriptors
    output wire        desc_valid,
    input  wire        desc_ready,
    output wire [63:0] desc_data,

    // status
    output wire        init_done,
    output wire [10:0] free_count,
    output wire [15:0] release_count,
    output wire        pg_busy,

    // table access from the registers
    input  wire        tbl_req,
    input  wire        tbl_write,
    input  wire [1:0]  tbl_sel,
    input  wire [9:0]  tbl_index,
    input  wire [31:0] tbl_wdata,
    output wire        tbl_ack,
    output wire [31:0] tbl_rdata,
    output wire        tbl_err,
    input  wire        tbl_abort
);

    localparam [2:0] S_INIT = 3'd0;
    localparam [2:0] S_PICK = 3'd1;
    localparam [2:0] S_READ = 3'd2;
    localparam [2:0] S_DATA = 3'd3;
    localparam [2:0] S_WRITE = 3'd4;
    localparam [2:0] S_SETTLE = 3'd5;

    localparam [1:0] SEL_PT_FILLED = 2'd1;

    reg [2:0] state;
    reg [7:0] init_addr;
    reg       init_done_q;

    // operation in progress
    reg        op_lookup;
    reg        op_completion;
    reg        op_table;
    reg [9:0]  index_q;
    reg [5:0]  tag_q;
    reg [3:0]  first_q;
    reg [4:0]  count_q;
    reg        error_q;
    reg        table_write_q;
    reg [1:0]  table_sel_q;
    reg        table_live;
    reg        write_valid_q;
    reg [5:0]  write_tag_q;
    reg [15:0] write_low_q;
    reg [15:0] token_mask;
    reg        starved;

    // pages from lookup to completion, in lookup order
    reg [3:0] flight_valid;
    reg [1:0] flight_head;
    reg [1:0] flight_tail;
    reg [9:0] flight_index [0:3];
    reg [5:0] flight_tag [0:3];
    reg [3:0] flight_first [0:3];
    reg [4:0] flight_count [0:3];
    reg [9:0] flight_page [0:3];
    reg       flight_evict [0:3];

    // pages from lookup to descriptor output, at most four
    reg [2:0] pages;

    // descriptor queue, head in entry 0
    reg [36:0] desc_entry [0:3];
    reg [2:0]  desc_count;
    reg        desc_valid_q;

    reg [15:0] release_count_q;

    // memories
    wire        entry_valid;
    wire [31:0] row;
    wire [9:0]  pop_frame;
    wire        list_empty;
    wire        list_full;

    wire [15:0] row_filled = row[31:16];
    wire [5:0]  row_tag = row[15:10];
    wire [9:0]  row_page = row[9:0];

    //------------------------------------------------------------------
    // pick
    //------------------------------------------------------------------

    reg     lookup_in_flight;
    reg     table_in_flight;
    integer slot;

    always @(*) begin
        lookup_in_flight = 1'b0;
        table_in_flight = 1'b0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (flight_valid[slot] && flight_index[slot] == pg_req_index) begin
                lookup_in_flight = 1'b1;
            end
            if (flight_valid[slot] && flight_index[slot] == tbl_index) begin
                table_in_flight = 1'b1;
            end
        end
    end

    // The in-flight compares are registered, so a request is picked only in its second cycle, and no pick
    // follows an update directly. Both requests hold their fields until answered.
    reg lookup_hit;
    reg table_hit;
    reg lookup_seen;
    reg table_seen;

    always @(posedge clk) begin
        lookup_hit <= lookup_in_flight;
        table_hit <= table_in_flight;
        if (!rst_n) begin
            lookup_seen <= 1'b0;
            table_seen <= 1'b0;
        end else begin
            lookup_seen <= pg_req_valid;
            table_seen <= tbl_req & ~tbl_abort;
        end
    end

    wire picking = (state == S_PICK);
    wire pick_completion = pg_cpl_valid & flight_valid[flight_head];
    wire pick_table = tbl_req & table_seen & ~tbl_abort & (tbl_sel[1] | ~table_hit);
    wire pick_lookup = pg_req_valid & lookup_seen & ~starved & ~lookup_hit & ~pages[2];
    wire take_completion = picking & pick_completion;
    wire take_table = picking & ~pick_completion & pick_table;
    wire take_lookup = picking & ~pick_completion & ~pick_table & pick_lookup;
    wire take_any = take_completion | take_table | take_lookup;

    always @(posedge clk) begin
        if (take_completion) begin
            index_q <= flight_index[flight_head];
            first_q <= flight_first[flight_head];
            count_q <= flight_count[flight_head];
            error_q <= pg_cpl_error;
        end
        if (take_table) begin
            index_q <= tbl_index;
            table_write_q <= tbl_write;
            table_sel_q <= tbl_sel;
            write_valid_q <= tbl_wdata[31];
            write_tag_q <= tbl_wdata[21:16];
            write_low_q <= tbl_wdata[15:0];
        end
        if (take_lookup) begin
            index_q <= pg_req_index;
            tag_q <= pg_req_tag;
            first_q <= pg_req_first;
            count_q <= pg_req_count;
        end
    end

    // tokens of the page, ready by the update
    wire [4:0]  token_end = {1'b0, first_q} + count_q;
    wire [15:0] from_first = 16'hFFFF << first_q;
    wire [31:0] below_end = ~(32'hFFFF_FFFF << token_end);

    always @(posedge clk) begin
        token_mask <= from_first & below_end[15:0];
    end

    //------------------------------------------------------------------
    // update
    //------------------------------------------------------------------

    wire writing = (state == S_WRITE);
    wire table_release = table_sel_q[1];
    wire table_filled = (table_sel_q == SEL_PT_FILLED);
    wire table_entry = ~table_release & ~table_filled;

    // Egress holds a lookup and a completion until they are answered, and the registers withdraw an access only
    // by an abort pulse, so the update needs none of these inputs again.

    // lookup
    wire        lookup_ok = entry_valid | ~list_empty;
    wire        lookup_accept = writing & op_lookup & lookup_ok;
    wire        lookup_starves = writing & op_lookup & ~lookup_ok;
    wire        evict = entry_valid & (row_tag != tag_q);
    wire [9:0]  lookup_page = entry_valid ? row_page : pop_frame;
    wire [15:0] lookup_filled = (entry_valid & ~evict) ? (row_filled & ~token_mask) : 16'd0;

    // completion
    wire        completion_take = writing & op_completion;
    wire [15:0] completion_filled = error_q ? row_filled : (row_filled | token_mask);

    // table access, dropped if the request was withdrawn before this cycle
    wire table_take = writing & op_table & table_live;
    wire entry_refused = table_entry & table_write_q & write_valid_q & entry_valid;
    wire release_refused = table_release & table_write_q & list_full;
    wire table_row_write = table_take & table_write_q & ~table_release & ~entry_refused;
    wire release_push = table_take & table_release & table_write_q & ~list_full;

    reg [31:0] new_row;

    always @(*) begin
        if (op_lookup) begin
            new_row = {lookup_filled, tag_q, lookup_page};
        end else if (op_completion) begin
            new_row = {completion_filled, row_tag, row_page};
        end else if (table_filled) begin
            new_row = {write_low_q, row_tag, row_page};
        end else begin
            new_row = {row_filled, write_tag_q, write_low_q[9:0]};
        end
    end

    wire row_write = lookup_accept | completion_take | table_row_write;
    wire valid_write = (lookup_accept & ~entry_valid) | (table_row_write & table_entry);
    wire valid_value = op_lookup | write_valid_q;

    //------------------------------------------------------------------
    // control
    //------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= S_INIT;
            init_addr <= 8'd0;
            init_done_q <= 1'b0;
            op_lookup <= 1'b0;
            op_completion <= 1'b0;
            op_table <= 1'b0;
            table_live <= 1'b0;
            starved <= 1'b0;
        end else begin
            case (state)
                S_INIT: begin
                    init_addr <= init_addr + 8'd1;
                    if (init_addr == 8'd255) begin
                        init_done_q <= 1'b1;
                        state <= S_PICK;
                    end
                end

                S_PICK: begin
                    op_lookup <= take_lookup;
                    op_completion <= take_completion;
                    op_table <= take_table;
                    if (take_any) begin
                        state <= S_READ;
                    end
                end

                S_READ: begin
                    state <= S_DATA;
                end

                S_DATA: begin
                    state <= S_WRITE;
                end

                S_WRITE: begin
                    op_lookup <= 1'b0;
                    op_completion <= 1'b0;
                    op_table <= 1'b0;
                    state <= S_SETTLE;
                end

                default: begin
                    state <= S_PICK;
                end
            endcase

            // a withdrawn access is never performed
            if (take_table) begin
                table_live <= 1'b1;
            end else if (tbl_abort | ~tbl_req) begin
                table_live <= 1'b0;
            end

            // A lookup of an invalid entry with an empty list waits until the registers change something.
            // A release or an entry write may let it through, so every table access retries it.
            if (lookup_starves) begin
                starved <= 1'b1;
            end else if (table_take | ~pg_req_valid) begin
                starved <= 1'b0;
            end
        end
    end

    //------------------------------------------------------------------
    // memories
    //------------------------------------------------------------------

    wire reading = (state == S_READ);
    wire init_write = (state == S_INIT);

    kvc_page_table u_table (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .init_write  (init_write),
        .init_addr   (init_addr),
        .index       (index_q),
        .read_en     (reading & ~(op_table & table_release)),
        .write_en    (row_write),
        .write_row   (new_row),
        .valid_write (valid_write),
        .valid_value (valid_value),
        .valid_out   (entry_valid),
        .row_out     (row)
    );

    kvc_free_list u_free (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .init_write (init_write),
        .init_addr  (init_addr),
        .read_en    (reading & (op_lookup | (op_table & table_release))),
        .read_tail  (op_table),
        .pop        (lookup_accept & ~entry_valid),
        .pop_frame  (pop_frame),
        .push       (release_push),
        .push_frame (index_q),
        .count      (free_count),
        .empty      (list_empty),
        .full       (list_full)
    );

    //------------------------------------------------------------------
    // pages in flight
    //------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            flight_valid <= 4'd0;
            flight_head <= 2'd0;
            flight_tail <= 2'd0;
        end else begin
            if (lookup_accept) begin
                flight_valid[flight_tail] <= 1'b1;
                flight_tail <= flight_tail + 2'd1;
            end
            if (completion_take) begin
                flight_valid[flight_head] <= 1'b0;
                flight_head <= flight_head + 2'd1;
            end
        end
    end

    // Each in-flight slot is clocked only when a lookup fills it.
    wire [3:0] flight_clk;

    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : g_flight
            kvc_clock_gate u_gate (
                .clk     (clk),
                .en      ((lookup_accept & (flight_tail == slot_index)) | ~rst_n),
                .scan_en (scan_en),
                .gclk    (flight_clk[slot_index])
            );

            always @(posedge flight_clk[slot_index]) begin
                if (lookup_accept) begin
                    flight_index[slot_index] <= index_q;
                    flight_tag[slot_index] <= tag_q;
                    flight_first[slot_index] <= first_q;
                    flight_count[slot_index] <= count_q;
                    flight_page[slot_index] <= lookup_page;
                    flight_evict[slot_index] <= evict;
                end
            end
        end
    endgenerate

    // frame back to egress
    always @(posedge clk) begin
        if (!rst_n) begin
            pg_rsp_valid <= 1'b0;
        end else begin
            pg_rsp_valid <= lookup_accept;
        end
        if (lookup_accept) begin
            pg_rsp_page <= lookup_page;
        end
    end

    //------------------------------------------------------------------
    // descriptors
    //------------------------------------------------------------------

    wire [9:0] done_index = flight_index[flight_head];

    wire [36:0] done_descriptor = {
        error_q,
        flight_evict[flight_head],
        flight_count[flight_head],
        flight_tag[flight_head],
        done_index[5:0],
        flight_first[flight_head],
        done_index[8:6],
        done_index[9],
        flight_page[flight_head]
    };

    // The queue shifts towards entry 0 so that the port is driven from flops. A completion needs a page in
    // flight, so it finds at most three descriptors queued. Both next values of an entry are formed without
    // desc_ready, which only picks one, because it arrives late from the port.
    wire       desc_pop = desc_valid_q & desc_ready;
    wire [2:0] desc_count_next = desc_count + {2'd0, completion_take} - {2'd0, desc_pop};

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : g_desc
            wire [36:0] above = (position < 3) ? desc_entry[(position + 1) % 4] : desc_entry[position];
            wire        push_here = completion_take & (desc_count == position);
            wire        push_below = completion_take & (desc_count == position + 1);
            wire [36:0] kept = push_here ? done_descriptor : desc_entry[position];
            wire [36:0] shifted = push_below ? done_descriptor : above;

            always @(posedge clk) begin
                desc_entry[position] <= desc_pop ? shifted : kept;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_count <= 3'd0;
            desc_valid_q <= 1'b0;
            pages <= 3'd0;
        end else begin
            desc_count <= desc_count_next;
            desc_valid_q <= (desc_count_next != 3'd0);
            pages <= pages + {2'd0, lookup_accept} - {2'd0, desc_pop};
        end
    end

    assign desc_valid = desc_valid_q;
    assign desc_data = {27'd0, desc_entry[0]};

    // releases accepted
    always @(posedge clk) begin
        if (!rst_n) begin
            release_count_q <= 16'd0;
        end else if (release_push) begin
            release_count_q <= release_count_q + 16'd1;
        end
    end

    //------------------------------------------------------------------
    // answers
    //------------------------------------------------------------------

    assign pg_req_ready = lookup_accept;
    assign pg_cpl_ready = completion_take;
    assign tbl_ack = table_take;
    assign tbl_err = table_take & (entry_refused | release_refused);
    assign tbl_rdata = table_filled ? {16'd0, row_filled} : {entry_valid, 9'd0, row_tag, 6'd0, row_page};
    assign init_done = init_done_q;
    assign release_count = release_count_q;
    assign pg_busy = op_lookup | op_completion | pg_rsp_valid;

endmodule
