// Page table: 1,024 entries of {filled[15:0], tag[5:0], page[9:0]} in four table memories, entry i
// in memory i[9:8] word i[7:0], and the entries' valid bits in flops, which rst_n clears at once.
// Each group of 32 valid bits has its own clock gate, because a page writes one bit in thousands of cycles.
// The valid bit of the held index is read in two registered steps of 32 ways each, and it arrives
// with the row, registered two cycles after read_en.
module kvc_page_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // clear after reset
    input  wire        init_write,
    input  wire [7:0]  init_addr,

    // access, index held from read to write
    input  wire [9:0]  index,
    input  wire        read_en,
    input  wire        write_en,
    input  wire [31:0] write_row,
    input  wire        valid_write,
    input  wire        valid_value,

    output reg         valid_out,
    output reg  [31:0] row_out
);

    wire [1:0] bank = index[9:8];
    wire [7:0] addr = init_write ? init_addr : index[7:0];
    wire [31:0] wd = init_write ? 32'd0 : write_row;
    wire [31:0] rd_out [0:3];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_bank
            kvc_sram_256x32 u_ram (
                .clk     (clk),
                .scan_en (scan_en),
                .ce_in   (init_write | ((read_en | write_en) & (bank == g))),
                .we_in   (init_write | write_en),
                .addr_in (addr),
                .wd_in   (wd),
                .rd_out  (rd_out[g])
            );
        end
    endgenerate

    // row capture
    reg       capture;
    reg [1:0] capture_bank;

    wire       row_clk;

    kvc_clock_gate u_row_gate (
        .clk     (clk),
        .en      (capture),
        .scan_en (scan_en),
        .gclk    (row_clk)
    );

    always @(posedge clk) begin
        capture <= read_en;
        capture_bank <= bank;
    end

    always @(posedge row_clk) begin
        if (capture) begin
            row_out <= rd_out[capture_bank];
        end
    end

    // valid bits in 32 groups of 32, each group clocked only for a write into it and in reset
    wire [31:0] group_clk;
    wire [31:0] group_bits [0:31];

    genvar v;
    generate
        for (v = 0; v < 32; v = v + 1) begin : g_valid
            reg [31:0] bits;

            kvc_clock_gate u_gate (
                .clk     (clk),
                .en      ((valid_write & (index[9:5] == v)) | ~rst_n),
                .scan_en (scan_en),
                .gclk    (group_clk[v])
            );

            always @(posedge group_clk[v]) begin
                if (!rst_n) begin
                    bits <= 32'd0;
                end else if (valid_write) begin
                    bits[index[4:0]] <= valid_value;
                end
            end

            assign group_bits[v] = bits;
        end
    endgenerate

    // The valid bit of the held index is read by index[4:0] within each group, then by index[9:5].
    reg [31:0] valid_group;
    integer    group;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_group <= 32'd0;
            valid_out <= 1'b0;
        end else begin
            for (group = 0; group < 32; group = group + 1) begin
                valid_group[group] <= group_bits[group][index[4:0]];
            end
            valid_out <= valid_group[index[9:5]];
        end
    end

endmodule
