// Unit test of the memory wrappers: each memory's clock edges against ce_in and scan_en, and its data
`timescale 1ns / 1ps

module tb_gating_memory;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic         scan_en = 1'b0;
    logic [2:0]   ce = 3'b000;
    logic [2:0]   we = 3'b000;
    logic [5:0]   page_addr = 6'd0;
    logic [255:0] page_wdata = '0;
    logic [255:0] page_rdata;
    logic [6:0]   list_addr = 7'd0;
    logic [63:0]  list_wdata = '0;
    logic [63:0]  list_rdata;
    logic [7:0]   table_addr = 8'd0;
    logic [31:0]  table_wdata = '0;
    logic [31:0]  table_rdata;

    kvc_sram_64x256 u_page (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (ce[0]),
        .we_in   (we[0]),
        .addr_in (page_addr),
        .wd_in   (page_wdata),
        .rd_out  (page_rdata)
    );

    kvc_sram_128x64 u_list (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (ce[1]),
        .we_in   (we[1]),
        .addr_in (list_addr),
        .wd_in   (list_wdata),
        .rd_out  (list_rdata)
    );

    kvc_sram_256x32 u_table (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (ce[2]),
        .we_in   (we[2]),
        .addr_in (table_addr),
        .wd_in   (table_wdata),
        .rd_out  (table_rdata)
    );

    string names [3] = '{"stage page", "outlier list", "table"};

    int errors = 0;
    int cycle = 0;

    function automatic void fail(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR at cycle %0d: %s", cycle, what);
    endfunction

    // edges at the macros' own clock pins
    int edges [3] = '{0, 0, 0};

    always @(posedge u_page.u_ram.clk) edges[0]++;
    always @(posedge u_list.u_ram.clk) edges[1]++;
    always @(posedge u_table.u_ram.clk) edges[2]++;

    // written contents, and which words have been written
    logic [255:0] page_model [0:63];
    logic [63:0]  list_model [0:127];
    logic [31:0]  table_model [0:255];
    bit           page_known [0:63];
    bit           list_known [0:127];
    bit           table_known [0:255];

    int clocked [3] = '{0, 0, 0};
    int stopped [3] = '{0, 0, 0};
    int reads_checked = 0;
    int scan_cycles = 0;

    // Inputs change at the falling edge, so the values seen here are those of the rising edge just past.
    task automatic check_cycle();
        for (int m = 0; m < 3; m++) begin
            int expected;
            expected = (ce[m] | scan_en) ? 1 : 0;
            if (edges[m] != expected)
                fail($sformatf("%0s memory: %0d clock edges with ce_in %b, scan_en %b", names[m], edges[m], ce[m], scan_en));
            if (expected != 0)
                clocked[m]++;
            else
                stopped[m]++;
            edges[m] = 0;
        end
        if (scan_en)
            scan_cycles++;

        // read data is there right after the edge that took the read
        if (ce[0] && !we[0] && page_known[page_addr]) begin
            if (page_rdata !== page_model[page_addr])
                fail($sformatf("stage page read %h, expected %h", page_rdata, page_model[page_addr]));
            reads_checked++;
        end
        if (ce[1] && !we[1] && list_known[list_addr]) begin
            if (list_rdata !== list_model[list_addr])
                fail($sformatf("outlier list read %h, expected %h", list_rdata, list_model[list_addr]));
            reads_checked++;
        end
        if (ce[2] && !we[2] && table_known[table_addr]) begin
            if (table_rdata !== table_model[table_addr])
                fail($sformatf("table read %h, expected %h", table_rdata, table_model[table_addr]));
            reads_checked++;
        end

        if (ce[0] && we[0]) begin
            page_model[page_addr] = page_wdata;
            page_known[page_addr] = 1'b1;
        end
        if (ce[1] && we[1]) begin
            list_model[list_addr] = list_wdata;
            list_known[list_addr] = 1'b1;
        end
        if (ce[2] && we[2]) begin
            table_model[table_addr] = table_wdata;
            table_known[table_addr] = 1'b1;
        end
    endtask

    // Accesses come in bursts and gaps, over a few words, so that reads find what was written.
    task automatic drive(input int ce_percent);
        for (int m = 0; m < 3; m++) begin
            ce[m] = ($urandom_range(99, 0) < ce_percent);
            we[m] = ce[m] && ($urandom_range(1, 0) == 1);
        end
        page_addr = 6'($urandom_range(7, 0) * 5);
        list_addr = 7'($urandom_range(7, 0) * 9);
        table_addr = 8'($urandom_range(7, 0) * 31);
        for (int w = 0; w < 8; w++)
            page_wdata[32*w +: 32] = $urandom;
        list_wdata = {$urandom, $urandom};
        table_wdata = $urandom;
    endtask

    task automatic run(input int cycles, input int ce_percent);
        repeat (cycles) begin
            @(negedge clk);
            cycle++;
            check_cycle();
            drive(ce_percent);
        end
    endtask

    initial begin
        for (int i = 0; i < 64; i++) page_known[i] = 1'b0;
        for (int i = 0; i < 128; i++) list_known[i] = 1'b0;
        for (int i = 0; i < 256; i++) table_known[i] = 1'b0;

        // idle, then sparse and dense accesses, shift with the enables at random, and accesses again
        run(20, 0);
        run(2000, 10);
        run(2000, 60);
        scan_en = 1'b1;
        run(300, 30);
        scan_en = 1'b0;
        run(1000, 30);
        @(negedge clk);
        cycle++;
        check_cycle();

        for (int m = 0; m < 3; m++) begin
            if (clocked[m] < 500 || stopped[m] < 500)
                fail($sformatf("%0s memory: %0d cycles clocked and %0d stopped", names[m], clocked[m], stopped[m]));
        end
        if (reads_checked < 1000 || scan_cycles != 300)
            fail($sformatf("%0d reads checked, %0d cycles of shift", reads_checked, scan_cycles));
        $display("%0d cycles, %0d reads checked, %0d cycles of shift", cycle, reads_checked, scan_cycles);
        if (errors != 0)
            $fatal(1, "FAIL tb_gating_memory: %0d errors", errors);
        $display("PASS tb_gating_memory");
        $finish;
    end

endmodule
