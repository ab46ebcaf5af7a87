// Page table: 1,024 entries of {filled[15:0], tag[5:0], page[9:0]} in four table memories, entry i
// in memory i[9:8] word i[7:0], and the entries' valid bits in flops, which rst_n clears at once.
// The valid bit of the held index is read in two registered steps of 32 ways each, and it arrives
// with the row, registered two cycles after read_en.
module kvc_page_table (
    input  wire        clk,
    input  wire        rst_n,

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

    always @(posedge clk) begin
        capture <= read_en;
        capture_bank <= bank;
        if (capture) begin
            row_out <= rd_out[capture_bank];
        end
    end

    // valid bits, read by index[4:0] within each group of 32, then by index[9:5]
    reg [1023:0] valid_bits;
    reg [31:0]   valid_group;
    integer      group;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_bits <= {1024{1'b0}};
            valid_group <= 32'd0;
            valid_out <= 1'b0;
        end else begin
            if (valid_write) begin
                valid_bits[index] <= valid_value;
            end
            for (group = 0; group < 32; group = group + 1) begin
                valid_group[group] <= valid_bits[group * 32 + index[4:0]];
            end
            valid_out <= valid_group[index[9:5]];
        end
    end

endmodule
