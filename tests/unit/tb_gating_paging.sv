// Unit test of paging's clock gates: the in-flight slots, with descriptors checked
`timescale 1ns / 1ps

module tb_gating_paging;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        pg_req_valid = 1'b0;
    logic        pg_req_ready;
    logic [9:0]  pg_req_index = 10'd0;
    logic [5:0]  pg_req_tag = 6'd0;
    logic [3:0]  pg_req_first = 4'd0;
    logic [4:0]  pg_req_count = 5'd1;
    logic        pg_rsp_valid;
    logic [9:0]  pg_rsp_page;
    logic        pg_cpl_valid = 1'b0;
    logic        pg_cpl_ready;
    logic        pg_cpl_error = 1'b0;
    logic        desc_valid;
    logic        desc_ready = 1'b0;
    logic [63:0] desc_data;
    logic        init_done;
    logic [10:0] free_count;
    logic [15:0] release_count;
    logic        pg_busy;
    logic        tbl_ack;
    logic [31:0] tbl_rdata;
    logic        tbl_err;

    kvc_paging dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .pg_req_valid  (pg_req_valid),
        .pg_req_ready  (pg_req_ready),
        .pg_req_index  (pg_req_index),
        .pg_req_tag    (pg_req_tag),
        .pg_req_first  (pg_req_first),
        .pg_req_count  (pg_req_count),
        .pg_rsp_valid  (pg_rsp_valid),
        .pg_rsp_page   (pg_rsp_page),
        .pg_cpl_valid  (pg_cpl_valid),
        .pg_cpl_ready  (pg_cpl_ready),
        .pg_cpl_error  (pg_cpl_error),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_data     (desc_data),
        .init_done     (init_done),
        .free_count    (free_count),
        .release_count (release_count),
        .pg_busy       (pg_busy),
        .tbl_req       (1'b0),
        .tbl_write     (1'b0),
        .tbl_sel       (2'd0),
        .tbl_index     (10'd0),
        .tbl_wdata     (32'd0),
        .tbl_ack       (tbl_ack),
        .tbl_rdata     (tbl_rdata),
        .tbl_err       (tbl_err),
        .tbl_abort     (1'b0)
    );

    int errors = 0;
    int cycle = 0;

    function automatic void fail(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR at cycle %0d: %s", cycle, what);
    endfunction

    // gated clock edges
    int slot_edges [4] = '{0, 0, 0, 0};

    for (genvar s = 0; s < 4; s++) begin : g_count
        always @(posedge dut.flight_clk[s]) slot_edges[s]++;
    end

    // Gates as the ports tell them: a lookup is taken with pg_req_ready and fills the slot after the last
    // one filled, and a completion is taken with pg_cpl_ready.
    bit   checking = 1'b0;
    bit   slot_open [4];
    bit   queue_open;
    bit   valid_seen;
    bit   reset_seen;
    int   tail = 0;
    int   tail_seen;
    int   slot_loads [4] = '{0, 0, 0, 0};
    int   queue_shut = 0;
    int   reset_cycles = 0;
    int   scan_cycles = 0;

    // pages from lookup to descriptor
    typedef struct {
        int index;
        int tag;
        int first;
        int count;
        int page;
        bit error;
    } page_t;

    page_t sent;
    page_t waiting [$];
    page_t flying [$];
    page_t queued [$];

    int lookups = 0;
    int descriptors = 0;
    int most_queued = 0;

    always @(posedge clk) begin
        for (int s = 0; s < 4; s++)
            slot_open[s] = (pg_req_ready && tail == s) || !rst_n || scan_en;
        queue_open = desc_valid || pg_cpl_ready || !rst_n || scan_en;
        valid_seen = desc_valid;
        reset_seen = !rst_n;
        tail_seen = tail;
        if (checking) begin
            reset_cycles += int'(!rst_n);
            scan_cycles += int'(scan_en);
        end

        if (!rst_n) begin
            tail = 0;
        end else if (!scan_en) begin
            if (pg_req_ready) begin
                slot_loads[tail]++;
                tail = (tail + 1) % 4;
                waiting.push_back(sent);
                lookups++;
            end
            if (pg_rsp_valid) begin
                page_t p;
                if (waiting.size() == 0) begin
                    fail("frame without a lookup");
                end else begin
                    p = waiting.pop_front();
                    p.page = pg_rsp_page;
                    flying.push_back(p);
                end
            end
            if (pg_cpl_ready) begin
                page_t p;
                p = flying.pop_front();
                p.error = pg_cpl_error;
                queued.push_back(p);
            end
            if (desc_valid && desc_ready) begin
                page_t p;
                logic [36:0] expected;
                if (queued.size() == 0) begin
                    fail("descriptor without a completion");
                end else begin
                    p = queued.pop_front();
                    expected = {p.error, desc_data[35], 5'(p.count), 6'(p.tag), 6'(p.index), 4'(p.first),
                                3'(p.index >> 6), 1'(p.index >> 9), 10'(p.page)};
                    if (desc_data !== {27'd0, expected})
                        fail($sformatf("descriptor %0d is %h, expected %h", descriptors, desc_data, expected));
                end
                descriptors++;
            end
            if (queued.size() > most_queued)
                most_queued = queued.size();
        end
    end

    // Inputs change at the falling edge, so the gates seen here are those of the rising edge just past.
    task automatic check_cycle();
        if (checking) begin
            for (int s = 0; s < 4; s++)
                if (slot_edges[s] != int'(slot_open[s]))
                    fail($sformatf("slot %0d clock: %0d edges, expected %0d (tail %0d, rst_n %b, scan_en %b)",
                                   s, slot_edges[s], slot_open[s], tail_seen, !reset_seen, scan_en));
            if (!queue_open)
                queue_shut++;
        end
        for (int s = 0; s < 4; s++)
            slot_edges[s] = 0;
    endtask

    // egress: lookups of a few windows, completions in order, and a descriptor port that stalls in stretches.
    // A request is held until its answer has been seen at a rising edge.
    int indices [8] = '{3, 64, 300, 301, 512, 777, 1000, 1023};
    int ready_percent = 100;
    bit lookups_on = 1'b0;
    bit draining = 1'b0;
    bit lookup_taken = 1'b0;
    bit completion_taken = 1'b0;

    always @(posedge clk) begin
        if (pg_req_ready)
            lookup_taken = 1'b1;
        if (pg_cpl_ready)
            completion_taken = 1'b1;
    end

    always @(negedge clk) begin
        cycle++;
        check_cycle();
        if (cycle == 100000)
            $fatal(1, "FAIL tb_gating_paging: time-out with %0d errors", errors);

        if (!rst_n) begin
            pg_req_valid <= 1'b0;
            pg_cpl_valid <= 1'b0;
        end else begin
            if (!pg_req_valid || lookup_taken) begin
                if (lookups_on && $urandom_range(99, 0) < 40) begin
                    int first;
                    first = $urandom_range(15, 0);
                    sent.index = indices[$urandom_range(7, 0)];
                    sent.tag = $urandom_range(1, 0) * 21;
                    sent.first = first;
                    sent.count = $urandom_range(16 - first, 1);
                    pg_req_valid <= 1'b1;
                    pg_req_index <= 10'(sent.index);
                    pg_req_tag <= 6'(sent.tag);
                    pg_req_first <= 4'(sent.first);
                    pg_req_count <= 5'(sent.count);
                end else begin
                    pg_req_valid <= 1'b0;
                end
            end

            if (!pg_cpl_valid || completion_taken) begin
                if (flying.size() != 0 && $urandom_range(99, 0) < 30) begin
                    pg_cpl_valid <= 1'b1;
                    pg_cpl_error <= ($urandom_range(9, 0) == 0);
                end else begin
                    pg_cpl_valid <= 1'b0;
                end
            end
        end
        lookup_taken = 1'b0;
        completion_taken = 1'b0;

        if ($urandom_range(199, 0) == 0)
            ready_percent = $urandom_range(2, 0) * 50;
        desc_ready <= draining || ($urandom_range(99, 1) < ready_percent);
    end

    task automatic restart();
        lookups_on = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b0;
        waiting.delete();
        flying.delete();
        queued.delete();
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        wait (init_done === 1'b1);
        @(negedge clk);
        lookups_on = 1'b1;
    endtask

    task automatic drain();
        lookups_on = 1'b0;
        draining = 1'b1;
        while (waiting.size() + flying.size() + queued.size() != 0 || pg_req_valid || pg_cpl_valid || pg_busy || desc_valid)
            @(negedge clk);
        draining = 1'b0;
        repeat (4) @(negedge clk);
    endtask

    initial begin
        repeat (3) @(negedge clk);
        checking = 1'b1;
        repeat (2) @(negedge clk);
        restart();

        repeat (20000) @(negedge clk);

        // rst_n with pages in flight
        restart();
        repeat (10000) @(negedge clk);

        // shift with paging idle
        drain();
        scan_en = 1'b1;
        repeat (30) @(negedge clk);
        scan_en = 1'b0;
        @(negedge clk);
        lookups_on = 1'b1;
        repeat (5000) @(negedge clk);
        drain();

        for (int s = 0; s < 4; s++)
            if (slot_loads[s] < 100)
                fail($sformatf("slot %0d filled only %0d times", s, slot_loads[s]));
        if (descriptors < 400 || most_queued < 3 || queue_shut < 1000 || reset_cycles < 6 || scan_cycles != 30)
            fail($sformatf("%0d descriptors, at most %0d queued, %0d cycles with the queue stopped, %0d in reset, %0d of shift",
                           descriptors, most_queued, queue_shut, reset_cycles, scan_cycles));
        $display("%0d cycles, %0d lookups, %0d descriptors, at most %0d queued, slots filled %0d %0d %0d %0d",
                 cycle, lookups, descriptors, most_queued, slot_loads[0], slot_loads[1], slot_loads[2], slot_loads[3]);
        if (errors != 0)
            $fatal(1, "FAIL tb_gating_paging: %0d errors", errors);
        $display("PASS tb_gating_paging");
        $finish;
    end

endmodule
