// Slot FIFO that holds a group's beats until the group's scale is known.
// A marker at the head leaves at once, and a data beat leaves once its group is
// ready, one slot a cycle and in arrival order. The group's outliers and scale
// are kept in a two-entry store beside the FIFO and go out with its beats.
module kvc_group_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire [31:0] in_tag,
    input  wire        stats_valid,
    input  wire [15:0] top1_value,
    input  wire [4:0]  top1_index,
    input  wire [15:0] top2_value,
    input  wire [4:0]  top2_index,
    input  wire        scale_valid,
    input  wire [7:0]  scale_code,
    input  wire [4:0]  scale_bias,
    output wire        release_valid,
    output wire [63:0] release_data,
    output wire [31:0] release_tag,
    output wire [15:0] release_value1,
    output wire [4:0]  release_index1,
    output wire [15:0] release_value2,
    output wire [4:0]  release_index2,
    output wire [7:0]  release_code,
    output wire [4:0]  release_bias,
    output wire        busy
);

    // A group's beat 7 is written here at the edge that loads the sort stage,
    // and the merge, the divide stage and the rounding (registered in the group
    // store) take three more edges, so its beat 0 can leave 4 cycles later. The head
    // only ever waits on beat 0 of a group whose scale is not known, and at the start
    // of such a cycle the FIFO holds at most that group's 8 beats and the 2 slots
    // written after its beat 7. One more can arrive in that cycle, so a full FIFO of
    // 11 always releases and never overflows with one slot a cycle. This needs
    // markers to arrive only between groups, which ingress guarantees by sending
    // them at vector boundaries.
    localparam DEPTH = 11;

    wire [63:0] slot_data [0:15];
    wire [31:0] slot_tag [0:15];
    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;
    reg [3:0]  count;

    // release decision
    reg  [1:0] ready_groups;
    wire [31:0] head_tag = slot_tag[read_pointer];
    wire       head_marker = head_tag[0];
    wire       head_last = head_tag[23:21] == 3'd7;
    wire       not_empty = count != 4'd0;
    assign release_valid = not_empty & (head_marker | (ready_groups != 2'd0));
    wire       group_done = release_valid & ~head_marker & head_last;

    assign release_tag = head_tag;
    assign release_data = slot_data[read_pointer];
    assign busy = not_empty;

    // slot storage, a clock gate per entry, open in reset
    genvar entry;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_slot
            wire       slot_clk;
            reg [63:0] data;
            reg [31:0] tag;

            kvc_clock_gate u_gate (
                .clk     (clk),
                .en      ((in_valid & (write_pointer == entry)) | ~rst_n),
                .scan_en (scan_en),
                .gclk    (slot_clk)
            );

            always @(posedge slot_clk) begin
                data <= in_data;
                tag <= in_tag;
            end

            assign slot_data[entry] = data;
            assign slot_tag[entry] = tag;
        end

        // The pointers never pass DEPTH-1. The spare entries read as zero, so that the
        // read mux is fully defined.
        for (entry = DEPTH; entry < 16; entry = entry + 1) begin : g_spare
            assign slot_data[entry] = 64'd0;
            assign slot_tag[entry] = 32'd0;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 4'd0;
        end else begin
            if (in_valid) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
            end
            if (release_valid) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
            end
            count <= count + {3'd0, in_valid} - {3'd0, release_valid};
        end
    end

    // Group store. Two entries suffice, because a group's beat 7 leaves within
    // 11 cycles of its scale, and the next but one group writes its outliers at
    // least 14 cycles later.
    wire [15:0] store_value1 [0:1];
    wire [4:0]  store_index1 [0:1];
    wire [15:0] store_value2 [0:1];
    wire [4:0]  store_index2 [0:1];
    reg [7:0]  store_code [0:1];
    reg [4:0]  store_bias [0:1];
    reg        store_write;
    reg        store_read;

    generate
        for (entry = 0; entry < 2; entry = entry + 1) begin : g_store
            wire       store_clk;
            reg [15:0] value1;
            reg [4:0]  index1;
            reg [15:0] value2;
            reg [4:0]  index2;

            kvc_clock_gate u_gate (
                .clk     (clk),
                .en      ((stats_valid & (store_write == entry)) | ~rst_n),
                .scan_en (scan_en),
                .gclk    (store_clk)
            );

            always @(posedge store_clk) begin
                value1 <= top1_value;
                index1 <= top1_index;
                value2 <= top2_value;
                index2 <= top2_index;
            end

            assign store_value1[entry] = value1;
            assign store_index1[entry] = index1;
            assign store_value2[entry] = value2;
            assign store_index2[entry] = index2;
        end
    endgenerate

    always @(posedge clk) begin
        if (scale_valid) begin
            store_code[store_write] <= scale_code;
            store_bias[store_write] <= scale_bias;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            store_write <= 1'b0;
            store_read <= 1'b0;
            ready_groups <= 2'd0;
        end else begin
            if (scale_valid) begin
                store_write <= ~store_write;
            end
            if (group_done) begin
                store_read <= ~store_read;
            end
            ready_groups <= ready_groups + {1'b0, scale_valid} - {1'b0, group_done};
        end
    end

    assign release_value1 = store_value1[store_read];
    assign release_index1 = store_index1[store_read];
    assign release_value2 = store_value2[store_read];
    assign release_index2 = store_index2[store_read];
    assign release_code = store_code[store_read];
    assign release_bias = store_bias[store_read];

endmodule
