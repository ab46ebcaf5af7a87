// Unit test of the page table's clock gates: the valid groups and the row register, and the clear by rst_n
`timescale 1ns / 1ps

module tb_gating_page_table;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        init_write = 1'b0;
    logic [7:0]  init_addr = 8'd0;
    logic [9:0]  index = 10'd0;
    logic        read_en = 1'b0;
    logic        write_en = 1'b0;
    logic [31:0] write_row = 32'd0;
    logic        valid_write = 1'b0;
    logic        valid_value = 1'b0;
    logic        valid_out;
    logic [31:0] row_out;

    kvc_page_table dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .init_write  (init_write),
        .init_addr   (init_addr),
        .index       (index),
        .read_en     (read_en),
        .write_en    (write_en),
        .write_row   (write_row),
        .valid_write (valid_write),
        .valid_value (valid_value),
        .valid_out   (valid_out),
        .row_out     (row_out)
    );

    int errors = 0;
    int cycle = 0;

    function automatic void fail(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR at cycle %0d: %s", cycle, what);
    endfunction

    // gated clock edges
    int group_edges [32];
    int row_edges = 0;

    for (genvar g = 0; g < 32; g++) begin : g_count
        always @(posedge dut.group_clk[g]) group_edges[g]++;
    end

    always @(posedge dut.row_clk) row_edges++;

    bit valid_model [0:1023];
    logic [31:0] row_model [0:1023];

    // The row register loads in the cycle after read_en, so its gate follows read_en a cycle late.
    bit checking = 1'b0;
    bit read_before = 1'b0;
    int group_opened [32];
    int row_opened = 0;
    int reset_cycles = 0;
    int scan_cycles = 0;

    // Inputs change at the falling edge, so the values seen here are those of the rising edge just past.
    task automatic check_cycle();
        if (checking) begin
            for (int g = 0; g < 32; g++) begin
                bit open;
                open = (valid_write && index[9:5] == g) || !rst_n || scan_en;
                if (group_edges[g] != int'(open))
                    fail($sformatf("group %0d clock: %0d edges with valid_write %b at index %0d, rst_n %b, scan_en %b",
                                   g, group_edges[g], valid_write, index, rst_n, scan_en));
                if (open && rst_n && !scan_en)
                    group_opened[g]++;
            end
            if (row_edges != int'(read_before || scan_en))
                fail($sformatf("row clock: %0d edges with read_en %b a cycle before, scan_en %b", row_edges, read_before, scan_en));
            if (read_before && !scan_en)
                row_opened++;
            if (!rst_n)
                reset_cycles++;
            if (scan_en)
                scan_cycles++;
        end
        for (int g = 0; g < 32; g++)
            group_edges[g] = 0;
        row_edges = 0;
        read_before = read_en;
    endtask

    task automatic step();
        @(negedge clk);
        cycle++;
        check_cycle();
        if (valid_write && rst_n)
            valid_model[index] = valid_value;
        if (write_en)
            row_model[index] = write_row;
        if (!rst_n)
            for (int i = 0; i < 1024; i++)
                valid_model[i] = 1'b0;
        init_write = 1'b0;
        read_en = 1'b0;
        write_en = 1'b0;
        valid_write = 1'b0;
    endtask

    // an access as paging makes it: read, capture, then check and write back
    task automatic access(input int at, input bit write_row_too, input bit write_valid, input bit value);
        index = 10'(at);
        read_en = 1'b1;
        step();
        step();
        if (valid_out !== valid_model[at])
            fail($sformatf("valid bit %0d read %b, expected %b", at, valid_out, valid_model[at]));
        if (row_out !== row_model[at])
            fail($sformatf("row %0d read %h, expected %h", at, row_out, row_model[at]));
        write_en = write_row_too;
        write_row = $urandom;
        valid_write = write_valid;
        valid_value = value;
        step();
        repeat ($urandom_range(2, 0)) step();
    endtask

    // a valid bit written alone, in a cycle of its own
    task automatic poke(input int at, input bit value);
        index = 10'(at);
        valid_write = 1'b1;
        valid_value = value;
        step();
    endtask

    initial begin
        // The memories and the capture flop start unknown, so checks begin after the first edges.
        repeat (3) step();
        checking = 1'b1;
        repeat (4) step();
        rst_n = 1'b1;
        for (int a = 0; a < 256; a++) begin
            init_write = 1'b1;
            init_addr = 8'(a);
            step();
        end
        for (int i = 0; i < 1024; i++)
            row_model[i] = 32'd0;

        // random accesses, bits set and cleared, every group written
        for (int n = 0; n < 1500; n++) begin
            int at;
            at = (n < 64) ? (n * 16 + 5) : $urandom_range(1023, 0);
            if ($urandom_range(3, 0) == 0)
                poke(at, $urandom_range(1, 0));
            else
                access(at, $urandom_range(1, 0), $urandom_range(2, 0) != 0, $urandom_range(3, 0) != 0);
        end

        // every bit of every group set, then a single cycle of rst_n clears them all
        for (int i = 0; i < 1024; i++)
            poke(i, 1'b1);
        for (int i = 0; i < 1024; i += 37)
            access(i, 1'b0, 1'b0, 1'b0);
        rst_n = 1'b0;
        step();
        rst_n = 1'b1;
        for (int i = 0; i < 1024; i++)
            access(i, 1'b0, 1'b0, 1'b0);

        // shift with everything idle leaves the bits alone
        for (int i = 0; i < 1024; i += 3)
            poke(i, 1'b1);
        scan_en = 1'b1;
        repeat (50) step();
        scan_en = 1'b0;
        for (int i = 0; i < 1024; i++)
            access(i, 1'b0, 1'b0, 1'b0);
        step();

        for (int g = 0; g < 32; g++)
            if (group_opened[g] < 20)
                fail($sformatf("group %0d written only %0d times", g, group_opened[g]));
        if (row_opened < 2500 || reset_cycles != 5 || scan_cycles != 50)
            fail($sformatf("%0d row loads, %0d cycles in reset, %0d of shift", row_opened, reset_cycles, scan_cycles));
        $display("%0d cycles, %0d row loads, %0d cycles in reset, %0d of shift", cycle, row_opened, reset_cycles, scan_cycles);
        if (errors != 0)
            $fatal(1, "FAIL tb_gating_page_table: %0d errors", errors);
        $display("PASS tb_gating_page_table");
        $finish;
    end

endmodule
