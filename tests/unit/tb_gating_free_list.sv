// Unit test of the free list's word register gate, with pops and releases against a model ring
`timescale 1ns / 1ps

module tb_gating_free_list;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        init_write = 1'b0;
    logic [7:0]  init_addr = 8'd0;
    logic        read_en = 1'b0;
    logic        read_tail = 1'b0;
    logic        pop = 1'b0;
    logic [9:0]  pop_frame;
    logic        push = 1'b0;
    logic [9:0]  push_frame = 10'd0;
    logic [10:0] count;
    logic        empty;
    logic        full;

    kvc_free_list dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .init_write (init_write),
        .init_addr  (init_addr),
        .read_en    (read_en),
        .read_tail  (read_tail),
        .pop        (pop),
        .pop_frame  (pop_frame),
        .push       (push),
        .push_frame (push_frame),
        .count      (count),
        .empty      (empty),
        .full       (full)
    );

    int errors = 0;
    int cycle = 0;

    function automatic void fail(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR at cycle %0d: %s", cycle, what);
    endfunction

    int word_edges = 0;

    always @(posedge dut.word_clk) word_edges++;

    // The word register loads in the cycle after read_en, so its gate follows read_en a cycle late.
    bit checking = 1'b0;
    bit read_before = 1'b0;
    int word_loads = 0;
    int scan_cycles = 0;

    // Inputs change at the falling edge, so the values seen here are those of the rising edge just past.
    task automatic step();
        @(negedge clk);
        cycle++;
        if (checking) begin
            if (word_edges != int'(read_before || scan_en))
                fail($sformatf("word clock: %0d edges with read_en %b a cycle before, scan_en %b", word_edges, read_before, scan_en));
            if (read_before && !scan_en)
                word_loads++;
            if (scan_en)
                scan_cycles++;
        end
        word_edges = 0;
        read_before = read_en;
        init_write = 1'b0;
        read_en = 1'b0;
        pop = 1'b0;
        push = 1'b0;
    endtask

    int ring [$];
    int pops = 0;
    int releases = 0;

    // an operation as paging runs it: read the word, capture it, update, settle
    task automatic take_frame();
        read_en = 1'b1;
        read_tail = 1'b0;
        step();
        step();
        if (pop_frame !== 10'(ring[0]))
            fail($sformatf("pop %0d gave frame %0d, expected %0d", pops, pop_frame, ring[0]));
        void'(ring.pop_front());
        pop = 1'b1;
        step();
        step();
        pops++;
    endtask

    task automatic release_frame(input int frame);
        read_en = 1'b1;
        read_tail = 1'b1;
        step();
        step();
        push = 1'b1;
        push_frame = 10'(frame);
        ring.push_back(frame);
        step();
        step();
        releases++;
    endtask

    task automatic check_count();
        if (count !== 11'(ring.size()) || empty !== (ring.size() == 0) || full !== (ring.size() == 1024))
            fail($sformatf("count %0d, empty %b, full %b with %0d frames listed", count, empty, full, ring.size()));
    endtask

    initial begin
        repeat (3) step();
        checking = 1'b1;
        repeat (4) step();
        rst_n = 1'b1;
        for (int a = 0; a < 256; a++) begin
            init_write = 1'b1;
            init_addr = 8'(a);
            step();
        end
        for (int f = 0; f < 1024; f++)
            ring.push_back(f);
        check_count();

        // pops across both memories and the wrap, with releases of random frames between them
        for (int n = 0; n < 3000; n++) begin
            if (ring.size() > 0 && (ring.size() == 1024 || $urandom_range(99, 0) < 55))
                take_frame();
            else
                release_frame($urandom_range(1023, 0));
            repeat ($urandom_range(3, 0)) step();
            check_count();
        end

        // shift with the list idle leaves the word alone
        scan_en = 1'b1;
        repeat (50) step();
        scan_en = 1'b0;
        repeat (200) begin
            if (ring.size() > 0)
                take_frame();
            check_count();
        end
        step();

        if (word_loads != pops + releases || pops < 1200 || releases < 1000 || scan_cycles != 50)
            fail($sformatf("%0d word loads for %0d pops and %0d releases, %0d cycles of shift", word_loads, pops, releases, scan_cycles));
        $display("%0d cycles, %0d pops, %0d releases, %0d cycles of shift", cycle, pops, releases, scan_cycles);
        if (errors != 0)
            $fatal(1, "FAIL tb_gating_free_list: %0d errors", errors);
        $display("PASS tb_gating_free_list");
        $finish;
    end

endmodule
