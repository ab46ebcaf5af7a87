// Free frame list: a ring of 1,024 ten-bit frame numbers in two table memories, two slots a word.
// Slot s lies in memory s[9], word s[8:1], bits [15:0] for even s and [31:16] for odd s. A pop
// takes the slot at the head, and a release reads the tail word and writes it back with the new
// half, because the other half may still be listed. Paging runs one operation at a time, so the
// word a pop reads always holds the last release's write.
module kvc_free_list (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // reload after reset
    input  wire        init_write,
    input  wire [7:0]  init_addr,

    // read stage: the head word for a pop, the tail word for a release
    input  wire        read_en,
    input  wire        read_tail,

    // update stage, two cycles after read_en
    input  wire        pop,
    output wire [9:0]  pop_frame,
    input  wire        push,
    input  wire [9:0]  push_frame,

    output wire [10:0] count,
    output wire        empty,
    output wire        full
);

    reg [9:0]  head;
    reg [9:0]  tail;
    reg [10:0] count_q;

    // read data, captured in the cycle after the read
    reg        capture;
    reg        capture_bank;
    reg [31:0] word;

    wire [31:0] rd_out0;
    wire [31:0] rd_out1;

    wire [9:0] read_slot = read_tail ? tail : head;

    wire word_clk;

    kvc_clock_gate u_word_gate (
        .clk     (clk),
        .en      (capture),
        .scan_en (scan_en),
        .gclk    (word_clk)
    );

    always @(posedge clk) begin
        capture <= read_en;
        capture_bank <= read_slot[9];
    end

    always @(posedge word_clk) begin
        if (capture) begin
            word <= capture_bank ? rd_out1 : rd_out0;
        end
    end

    assign pop_frame = head[0] ? word[25:16] : word[9:0];

    // release merges into the tail word
    wire [31:0] push_word = tail[0] ? {6'd0, push_frame, word[15:0]} : {word[31:16], 6'd0, push_frame};

    // frames 0 to 1,023 in slot order
    wire [31:0] init_word0 = {6'd0, 1'b0, init_addr, 1'b1, 6'd0, 1'b0, init_addr, 1'b0};
    wire [31:0] init_word1 = {6'd0, 1'b1, init_addr, 1'b1, 6'd0, 1'b1, init_addr, 1'b0};

    // memory ports
    wire       write0 = push & ~tail[9];
    wire       write1 = push & tail[9];
    wire       ce0 = init_write | write0 | (read_en & ~read_slot[9]);
    wire       ce1 = init_write | write1 | (read_en & read_slot[9]);
    wire [7:0] addr = init_write ? init_addr : (push ? tail[8:1] : read_slot[8:1]);

    kvc_sram_256x32 u_ram0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (ce0),
        .we_in   (init_write | write0),
        .addr_in (addr),
        .wd_in   (init_write ? init_word0 : push_word),
        .rd_out  (rd_out0)
    );

    kvc_sram_256x32 u_ram1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (ce1),
        .we_in   (init_write | write1),
        .addr_in (addr),
        .wd_in   (init_write ? init_word1 : push_word),
        .rd_out  (rd_out1)
    );

    // ring pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 10'd0;
            tail <= 10'd0;
            count_q <= 11'd1024;
        end else begin
            if (pop) begin
                head <= head + 10'd1;
                count_q <= count_q - 11'd1;
            end
            if (push) begin
                tail <= tail + 10'd1;
                count_q <= count_q + 11'd1;
            end
        end
    end

    assign count = count_q;
    assign empty = (count_q == 11'd0);
    assign full = count_q[10];

endmodule
