// Running top three of a 32-element group by magnitude.
// The first stage registers the slot with six pairwise compares of its four
// elements, and the second picks the largest three in order. The third merges
// them into the group's running top three in one cycle, since its result feeds
// the next beat's compares. Equal magnitudes rank by element index, lower first,
// so the running list wins every tie against a later beat.
module kvc_group_stats (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire [31:0] in_tag,
    output reg         slot_valid,
    output reg  [63:0] slot_data,
    output reg  [31:0] slot_tag,
    output reg         done_valid,
    output reg         done_kind,
    output reg  [15:0] top1_value,
    output reg  [4:0]  top1_index,
    output reg  [15:0] top2_value,
    output reg  [4:0]  top2_index,
    output reg  [15:0] top3_value
);

    // pairwise compares, the lower lane wins a tie
    wire [14:0] in_magnitude0 = in_data[14:0];
    wire [14:0] in_magnitude1 = in_data[30:16];
    wire [14:0] in_magnitude2 = in_data[46:32];
    wire [14:0] in_magnitude3 = in_data[62:48];

    reg above01;
    reg above02;
    reg above03;
    reg above12;
    reg above13;
    reg above23;

    // Banks are gated by their stage's valid, and the gates are open in reset.
    wire slot_clk;
    wire sort_clk;
    wire top_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= in_valid;
        end
    end

    kvc_clock_gate u_slot_gate (
        .clk     (clk),
        .en      (in_valid | ~rst_n),
        .scan_en (scan_en),
        .gclk    (slot_clk)
    );

    always @(posedge slot_clk) begin
        slot_data <= in_data;
        slot_tag <= in_tag;
        above01 <= in_magnitude0 >= in_magnitude1;
        above02 <= in_magnitude0 >= in_magnitude2;
        above03 <= in_magnitude0 >= in_magnitude3;
        above12 <= in_magnitude1 >= in_magnitude2;
        above13 <= in_magnitude1 >= in_magnitude3;
        above23 <= in_magnitude2 >= in_magnitude3;
    end

    wire data_beat = slot_valid & ~slot_tag[0];

    // lanes that outrank each lane
    wire [2:0] losses0 = {~above01, ~above02, ~above03};
    wire [2:0] losses1 = {above01, ~above12, ~above13};
    wire [2:0] losses2 = {above02, above12, ~above23};
    wire [2:0] losses3 = {above03, above13, above23};

    // rank 0 is the largest
    wire first0 = losses0 == 3'b000;
    wire first1 = losses1 == 3'b000;
    wire first2 = losses2 == 3'b000;
    wire first3 = losses3 == 3'b000;
    wire second0 = (losses0 == 3'b001) | (losses0 == 3'b010) | (losses0 == 3'b100);
    wire second1 = (losses1 == 3'b001) | (losses1 == 3'b010) | (losses1 == 3'b100);
    wire second2 = (losses2 == 3'b001) | (losses2 == 3'b010) | (losses2 == 3'b100);
    wire second3 = (losses3 == 3'b001) | (losses3 == 3'b010) | (losses3 == 3'b100);
    wire third0 = (losses0 == 3'b011) | (losses0 == 3'b101) | (losses0 == 3'b110);
    wire third1 = (losses1 == 3'b011) | (losses1 == 3'b101) | (losses1 == 3'b110);
    wire third2 = (losses2 == 3'b011) | (losses2 == 3'b101) | (losses2 == 3'b110);
    wire third3 = (losses3 == 3'b011) | (losses3 == 3'b101) | (losses3 == 3'b110);

    wire [17:0] entry0 = {slot_data[15:0], 2'd0};
    wire [17:0] entry1 = {slot_data[31:16], 2'd1};
    wire [17:0] entry2 = {slot_data[47:32], 2'd2};
    wire [17:0] entry3 = {slot_data[63:48], 2'd3};

    wire [17:0] sorted0 = ({18{first0}} & entry0) | ({18{first1}} & entry1) | ({18{first2}} & entry2) | ({18{first3}} & entry3);
    wire [17:0] sorted1 = ({18{second0}} & entry0) | ({18{second1}} & entry1) | ({18{second2}} & entry2) | ({18{second3}} & entry3);
    wire [17:0] sorted2 = ({18{third0}} & entry0) | ({18{third1}} & entry1) | ({18{third2}} & entry2) | ({18{third3}} & entry3);

    // sort stage
    reg        sort_valid;
    reg        sort_first;
    reg        sort_last;
    reg        sort_kind;
    reg [2:0]  sort_beat;
    reg [17:0] new1;
    reg [17:0] new2;
    reg [17:0] new3;

    always @(posedge clk) begin
        if (!rst_n) begin
            sort_valid <= 1'b0;
        end else begin
            sort_valid <= data_beat;
        end
    end

    kvc_clock_gate u_sort_gate (
        .clk     (clk),
        .en      (data_beat | ~rst_n),
        .scan_en (scan_en),
        .gclk    (sort_clk)
    );

    always @(posedge sort_clk) begin
        sort_first <= slot_tag[23:21] == 3'd0;
        sort_last <= slot_tag[23:21] == 3'd7;
        sort_kind <= slot_tag[1];
        sort_beat <= slot_tag[23:21];
        new1 <= sorted0;
        new2 <= sorted1;
        new3 <= sorted2;
    end

    // merge of two sorted lists of three; a new group starts from the new list
    wire [14:0] new1_magnitude = new1[16:2];
    wire [14:0] new2_magnitude = new2[16:2];
    wire [14:0] new3_magnitude = new3[16:2];

    wire keep11 = ~sort_first & (top1_value[14:0] >= new1_magnitude);
    wire keep12 = ~sort_first & (top1_value[14:0] >= new2_magnitude);
    wire keep13 = ~sort_first & (top1_value[14:0] >= new3_magnitude);
    wire keep21 = ~sort_first & (top2_value[14:0] >= new1_magnitude);
    wire keep22 = ~sort_first & (top2_value[14:0] >= new2_magnitude);
    wire keep31 = ~sort_first & (top3_value[14:0] >= new1_magnitude);

    wire [20:0] running1 = {top1_value, top1_index};
    wire [20:0] running2 = {top2_value, top2_index};
    wire [20:0] incoming1 = {new1[17:2], sort_beat, new1[1:0]};
    wire [20:0] incoming2 = {new2[17:2], sort_beat, new2[1:0]};

    wire [20:0] merged1 = keep11 ? running1 : incoming1;

    wire pick2_running1 = ~keep11 & keep12;
    wire pick2_running2 = keep21;
    wire pick2_incoming1 = keep11 & ~keep21;
    wire pick2_incoming2 = ~keep12;
    wire [20:0] merged2 = ({21{pick2_running1}} & running1) | ({21{pick2_running2}} & running2) | ({21{pick2_incoming1}} & incoming1) | ({21{pick2_incoming2}} & incoming2);

    wire pick3_running1 = ~keep12 & keep13;
    wire pick3_running2 = ~keep21 & keep22;
    wire pick3_running3 = keep31;
    wire pick3_incoming1 = keep21 & ~keep31;
    wire pick3_incoming2 = keep12 & ~keep22;
    wire pick3_incoming3 = ~keep13;
    wire [15:0] merged3 = ({16{pick3_running1}} & top1_value) | ({16{pick3_running2}} & top2_value) | ({16{pick3_running3}} & top3_value) | ({16{pick3_incoming1}} & new1[17:2]) | ({16{pick3_incoming2}} & new2[17:2]) | ({16{pick3_incoming3}} & new3[17:2]);

    // running top three; the third needs no index
    kvc_clock_gate u_top_gate (
        .clk     (clk),
        .en      (sort_valid | ~rst_n),
        .scan_en (scan_en),
        .gclk    (top_clk)
    );

    always @(posedge top_clk) begin
        top1_value <= merged1[20:5];
        top1_index <= merged1[4:0];
        top2_value <= merged2[20:5];
        top2_index <= merged2[4:0];
        top3_value <= merged3;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= sort_valid & sort_last;
        end
    end

    always @(posedge top_clk) begin
        done_kind <= sort_kind;
    end

endmodule
