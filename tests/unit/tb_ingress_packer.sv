// Unit test of ingress and packer with a fixed-delay compression model and a model of egress
`timescale 1ns / 1ps

module tb_ingress_packer;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.5 clk = ~clk;

    // ingress ports
    reg in_valid = 1'b0;
    wire in_ready;
    reg [63:0] in_data = 64'd0;
    reg [15:0] in_pos = 16'd0;
    reg [2:0] in_head = 3'd0;
    reg in_kv = 1'b0;
    reg in_last = 1'b0;
    reg seq_stop = 1'b0;
    reg cfg_flush = 1'b0;
    reg [15:0] cfg_idle_cycles = 16'd0;
    reg free_valid = 1'b0;
    reg token_free_valid = 1'b0;
    reg token_free_kind = 1'b0;

    wire ingress_valid;
    wire [63:0] ingress_data;
    wire [31:0] ingress_tag;
    wire st_framing;
    wire stopped;
    wire pages_empty;

    kvc_ingress u_ingress (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .in_pos(in_pos),
        .in_head(in_head),
        .in_kv(in_kv),
        .in_last(in_last),
        .seq_stop(seq_stop),
        .cfg_flush(cfg_flush),
        .cfg_idle_cycles(cfg_idle_cycles),
        .free_valid(free_valid),
        .token_free_valid(token_free_valid),
        .token_free_kind(token_free_kind),
        .out_valid(ingress_valid),
        .out_data(ingress_data),
        .out_tag(ingress_tag),
        .st_framing(st_framing),
        .stopped(stopped),
        .pages_empty(pages_empty)
    );

    // compression model: residue j is the low nibble of element j, outliers follow from the tag
    localparam DELAY = 5;

    function [15:0] residue_of(input [63:0] beat_data);
        residue_of = {beat_data[51:48], beat_data[35:32], beat_data[19:16], beat_data[3:0]};
    endfunction

    function [63:0] entry_of(input kind, input [2:0] head, input [15:0] pos, input [1:0] group);
        entry_of = {kind, head, pos, group, 42'h2a5_5a5a_5a5a};
    endfunction

    reg delay_valid [0:DELAY-1];
    reg [15:0] delay_res [0:DELAY-1];
    reg [31:0] delay_tag [0:DELAY-1];
    reg delay_ol [0:DELAY-1];
    reg [63:0] delay_entry [0:DELAY-1];
    integer d;

    always @(posedge clk) begin
        delay_valid[0] <= rst_n & ingress_valid;
        delay_res[0] <= residue_of(ingress_data);
        delay_tag[0] <= ingress_tag;
        delay_ol[0] <= rst_n & ingress_valid & ~ingress_tag[0] & (ingress_tag[23:21] == 3'd7);
        delay_entry[0] <= entry_of(ingress_tag[1], ingress_tag[4:2], ingress_tag[20:5], ingress_tag[25:24]);
        for (d = 1; d < DELAY; d = d + 1) begin
            delay_valid[d] <= delay_valid[d - 1];
            delay_res[d] <= delay_res[d - 1];
            delay_tag[d] <= delay_tag[d - 1];
            delay_ol[d] <= delay_ol[d - 1];
            delay_entry[d] <= delay_entry[d - 1];
        end
    end

    // packer and memories
    wire row_wr_en;
    wire [1:0] row_wr_page;
    wire [5:0] row_wr_addr;
    wire [255:0] row_wr_data;
    wire [1:0] ol_wr_en;
    wire [6:0] ol_wr_addr;
    wire [63:0] ol_wr_data;
    wire close_valid;
    wire close_kind;
    wire [4:0] close_ring;
    wire [2:0] close_head;
    wire [15:0] close_pos;
    wire [4:0] close_count;
    wire packer_busy;

    kvc_packer u_packer (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .in_valid(delay_valid[DELAY-1]),
        .in_res(delay_res[DELAY-1]),
        .in_tag(delay_tag[DELAY-1]),
        .in_ol_valid(delay_ol[DELAY-1]),
        .in_ol_entry(delay_entry[DELAY-1]),
        .row_wr_en(row_wr_en),
        .row_wr_page(row_wr_page),
        .row_wr_addr(row_wr_addr),
        .row_wr_data(row_wr_data),
        .ol_wr_en(ol_wr_en),
        .ol_wr_addr(ol_wr_addr),
        .ol_wr_data(ol_wr_data),
        .close_valid(close_valid),
        .close_kind(close_kind),
        .close_ring(close_ring),
        .close_head(close_head),
        .close_pos(close_pos),
        .close_count(close_count),
        .busy(packer_busy)
    );

    reg [3:0] sp_ce = 4'd0;
    reg [5:0] sp_addr = 6'd0;
    wire [255:0] sp_rdata [0:3];
    reg [1:0] ol_rd_req = 2'd0;
    reg [6:0] ol_rd_addr = 7'd0;
    wire [1:0] ol_rd_ready;
    wire [1:0] ol_rd_valid;
    wire [63:0] ol_rd_data [0:1];

    genvar m;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_page
            wire write = row_wr_en & (row_wr_page == m);

            kvc_sram_64x256 u_page (
                .clk(clk),
                .scan_en(1'b0),
                .ce_in(write | sp_ce[m]),
                .we_in(write),
                .addr_in(write ? row_wr_addr : sp_addr),
                .wd_in(row_wr_data),
                .rd_out(sp_rdata[m])
            );

            always @(posedge clk) begin
                if (write && sp_ce[m])
                    $error("stage page %0d written while it drains", m);
            end
        end

        for (m = 0; m < 2; m = m + 1) begin : g_list
            kvc_outlier_list u_list (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(1'b0),
                .wr_en(ol_wr_en[m]),
                .wr_addr(ol_wr_addr),
                .wr_data(ol_wr_data),
                .rd_req(ol_rd_req[m]),
                .rd_addr(ol_rd_addr),
                .rd_ready(ol_rd_ready[m]),
                .rd_valid(ol_rd_valid[m]),
                .rd_data(ol_rd_data[m])
            );
        end
    endgenerate

    // expected data and pages
    bit [511:0] sent [int];
    int covered [int];
    int errors = 0;
    int framing_pulses = 0;
    int collisions = 0;
    int stalls = 0;
    bit [29:0] expected_closes [$];
    bit [29:0] seen_closes [$];
    bit model_open [0:1];
    bit [2:0] model_head [0:1];
    bit [15:0] model_first [0:1];
    bit [15:0] model_next [0:1];
    int model_count [0:1];
    bit [4:0] model_ring [0:1];
    bit [4:0] next_ring [0:1];
    bit [4:0] drain_ring [0:1];
    int wrapped_pages = 0;

    function int key_of(input bit kind, input bit [2:0] head, input bit [15:0] pos);
        key_of = {kind, head, pos};
    endfunction

    function void model_emit(input bit kind);
        expected_closes.push_back({kind, model_head[kind], model_first[kind], model_count[kind][4:0], model_ring[kind]});
        if (int'(model_ring[kind]) + model_count[kind] > 32)
            wrapped_pages++;
        model_open[kind] = 1'b0;
    endfunction

    function void model_vector(input bit kind, input bit [2:0] head, input bit [15:0] pos);
        if (model_open[kind] && model_head[kind] == head && model_next[kind] == pos) begin
            model_count[kind] = model_count[kind] + 1;
        end else begin
            if (model_open[kind])
                model_emit(kind);
            model_open[kind] = 1'b1;
            model_head[kind] = head;
            model_first[kind] = pos;
            model_count[kind] = 1;
            model_ring[kind] = next_ring[kind];
        end
        next_ring[kind] = next_ring[kind] + 5'd1;
        model_next[kind] = pos + 16'd1;
        if (pos[3:0] == 4'd15)
            model_emit(kind);
    endfunction

    function void model_close(input bit [1:0] mask);
        if (mask[0] && model_open[0])
            model_emit(1'b0);
        if (mask[1] && model_open[1])
            model_emit(1'b1);
    endfunction

    // vector source
    task automatic send_vector(input bit kind, input bit [2:0] head, input bit [15:0] pos, input int bad_last, input int gaps);
        bit [511:0] residues;
        bit [63:0] beat_data;
        for (int b = 0; b < 32; b++) begin
            while (gaps > 0 && $urandom_range(0, 99) < gaps) begin
                in_valid = 1'b0;
                @(negedge clk);
            end
            beat_data = {$urandom, $urandom};
            residues[16 * b +: 16] = residue_of(beat_data);
            in_valid = 1'b1;
            in_data = beat_data;
            in_kv = (b == 0) ? kind : $urandom_range(0, 1);
            in_head = (b == 0) ? head : 3'($urandom);
            in_pos = (b == 0) ? pos : 16'($urandom);
            in_last = (bad_last >= 0) ? (b == bad_last) : (b == 31);
            while (!in_ready)
                @(negedge clk);
            @(negedge clk);
        end
        in_valid = 1'b0;
        sent[key_of(kind, head, pos)] = residues;
        model_vector(kind, head, pos);
    endtask

    // Row and outlier writes, expected from the packer's input: each vector takes its kind's next ring token
    // r, whose rows go to stage page {kind, r[0]} at rows {0, r[4:1], half}.
    bit [4:0] write_token [0:1] = '{5'd31, 5'd31};
    bit [7:0] row_writes [0:1][$];
    bit [6:0] entry_writes [0:1][$];
    int rows_written = 0;
    int entries_written = 0;

    always @(posedge clk) begin
        if (rst_n && delay_valid[DELAY-1] && !delay_tag[DELAY-1][0]) begin
            bit kind;
            bit [4:0] beat;
            kind = delay_tag[DELAY-1][1];
            beat = delay_tag[DELAY-1][25:21];
            if (beat == 5'd0)
                write_token[kind] = write_token[kind] + 5'd1;
            if (beat[3:0] == 4'd15)
                row_writes[kind].push_back({kind, write_token[kind][0], 1'b0, write_token[kind][4:1], beat[4]});
            if (delay_ol[DELAY-1])
                entry_writes[kind].push_back({write_token[kind], beat[4:3]});
        end
        if (rst_n && row_wr_en) begin
            bit kind;
            kind = row_wr_page[1];
            if (row_writes[kind].size() == 0) begin
                $error("row write to stage page %0d row %0d without a row of its kind", row_wr_page, row_wr_addr);
                errors++;
            end else if ({row_wr_page, row_wr_addr} !== row_writes[kind][0]) begin
                $error("row write to stage page %0d row %0d, expected page %0d row %0d", row_wr_page, row_wr_addr,
                       row_writes[kind][0][7:6], row_writes[kind][0][5:0]);
                errors++;
            end
            if (row_writes[kind].size() != 0)
                void'(row_writes[kind].pop_front());
            rows_written++;
        end
        for (int m = 0; m < 2; m++) begin
            if (rst_n && ol_wr_en[m]) begin
                if (entry_writes[m].size() == 0) begin
                    $error("outlier write to list %0d entry %0d without an entry of its kind", m, ol_wr_addr);
                    errors++;
                end else if (ol_wr_addr !== entry_writes[m][0]) begin
                    $error("outlier write to list %0d entry %0d, expected entry %0d", m, ol_wr_addr, entry_writes[m][0]);
                    errors++;
                end
                if (entry_writes[m].size() != 0)
                    void'(entry_writes[m].pop_front());
                entries_written++;
            end
        end
    end

    // egress model: drains pages in close order after a random delay, then frees them
    always @(posedge clk) begin
        if (close_valid)
            seen_closes.push_back({close_kind, close_head, close_pos, close_count, close_ring});
        if (st_framing)
            framing_pulses = framing_pulses + 1;
        if ((ol_wr_en & ol_rd_req) != 2'd0)
            collisions = collisions + 1;
        if (u_ingress.main_valid && !u_ingress.pop && !u_ingress.send_marker)
            stalls = stalls + 1;
    end

    bit [29:0] drain_queue [$];

    always @(posedge clk) begin
        if (close_valid)
            drain_queue.push_back({close_ring, close_kind, close_head, close_pos, close_count});
    end

    // Residues are read first, through the kind's ring from the page's first token, then the page is freed
    // as its outlier burst would start, and each token is freed after its fourth outlier entry.
    task automatic drain_page(input bit [29:0] page);
        bit [4:0] ring;
        bit [4:0] token;
        bit [1:0] macro;
        bit kind;
        bit [2:0] head;
        bit [15:0] first;
        int count;
        bit [15:0] pos;
        int key;
        bit [63:0] entry;
        {ring, kind, head, first} = page[29:5];
        count = page[4:0];
        if (ring != drain_ring[kind]) begin
            $error("kind %0d page at ring place %0d, expected %0d", kind, ring, drain_ring[kind]);
            errors++;
        end
        drain_ring[kind] = ring + 5'(count);

        // residues
        for (int t = 0; t < count; t++) begin
            pos = first + 16'(t);
            token = ring + 5'(t);
            macro = {kind, token[0]};
            key = key_of(kind, head, pos);
            if (!sent.exists(key)) begin
                $error("page holds kind %0d head %0d pos %0d, which was never sent", kind, head, pos);
                errors++;
                continue;
            end
            covered[key] = covered.exists(key) ? covered[key] + 1 : 1;
            for (int half = 0; half < 2; half++) begin
                // a row write of the packer takes the macro's port first
                while (row_wr_en && row_wr_page == macro)
                    @(negedge clk);
                sp_ce[macro] = 1'b1;
                sp_addr = {1'b0, token[4:1], half[0]};
                @(negedge clk);
                sp_ce = 4'd0;
                if (sp_rdata[macro] !== sent[key][256 * half +: 256]) begin
                    $error("stage page %0d row %0d of kind %0d head %0d pos %0d differs", macro, sp_addr, kind, head,
                           pos);
                    errors++;
                end
            end
        end

        free_valid = 1'b1;
        @(negedge clk);
        free_valid = 1'b0;

        // outlier entries
        for (int t = 0; t < count; t++) begin
            pos = first + 16'(t);
            for (int g = 0; g < 4; g++) begin
                ol_rd_req[kind] = 1'b1;
                ol_rd_addr = {5'(ring + 5'(t)), 2'(g)};
                while (!ol_rd_ready[kind])
                    @(negedge clk);
                @(negedge clk);
                ol_rd_req = 2'd0;
                entry = entry_of(kind, head, pos, 2'(g));
                if (!ol_rd_valid[kind] || ol_rd_data[kind] !== entry) begin
                    $error("outlier entry %0d of kind %0d head %0d pos %0d differs", g, kind, head, pos);
                    errors++;
                end
            end
            token_free_valid = 1'b1;
            token_free_kind = kind;
            @(negedge clk);
            token_free_valid = 1'b0;
        end
    endtask

    initial begin
        bit [29:0] page;
        @(posedge rst_n);
        forever begin
            @(negedge clk);
            if (drain_queue.size() > 0) begin
                page = drain_queue.pop_front();
                repeat ($urandom_range(2, 90))
                    @(negedge clk);
                drain_page(page);
            end
        end
    end

    task automatic wait_quiet(input int cycles);
        repeat (cycles)
            @(negedge clk);
    endtask

    // scenarios
    initial begin
        int stop_ok;
        int ready_after_stop;

        seq_stop = 1'b1;
        repeat (6) begin
            @(negedge clk);
            if (in_ready !== 1'b0) begin
                $error("in_ready high in reset");
                errors++;
            end
        end
        rst_n = 1'b1;
        repeat (4) begin
            @(negedge clk);
            if (in_ready !== 1'b0) begin
                $error("in_ready high while seq_stop is high after reset");
                errors++;
            end
        end
        seq_stop = 1'b0;
        @(negedge clk);

        // prefill of one head, keys then values
        for (int p = 0; p < 32; p++)
            send_vector(1'b0, 3'd0, 16'(p), -1, 20);
        for (int p = 0; p < 16; p++)
            send_vector(1'b1, 3'd0, 16'(p), -1, 0);

        // short runs, a jump in position, then a flush
        for (int p = 32; p < 41; p++)
            send_vector(1'b0, 3'd1, 16'(p), -1, 10);
        send_vector(1'b0, 3'd1, 16'd50, -1, 0);
        send_vector(1'b1, 3'd1, 16'd50, -1, 0);
        wait_quiet(20);
        cfg_flush = 1'b1;
        @(negedge clk);
        cfg_flush = 1'b0;
        model_close(2'b11);
        wait_quiet(20);
        cfg_flush = 1'b1;
        @(negedge clk);
        cfg_flush = 1'b0;

        // decode order, one token per page, at full rate
        for (int p = 100; p < 104; p++) begin
            for (int h = 0; h < 8; h++) begin
                send_vector(1'b0, 3'(h), 16'(p), -1, 0);
                send_vector(1'b1, 3'(h), 16'(p), -1, 0);
            end
        end

        // a value page of 16 tokens across the ring's end
        for (int p = 2000; p < 2016; p++)
            send_vector(1'b1, 3'd5, 16'(p), -1, 0);

        // idle close of each kind
        wait_quiet(10);
        cfg_idle_cycles = 16'd40;
        wait_quiet(80);
        model_close(2'b11);
        send_vector(1'b1, 3'd2, 16'd200, -1, 0);
        wait_quiet(80);
        model_close(2'b10);
        cfg_idle_cycles = 16'd0;

        // framing errors: in_last early, then missing
        send_vector(1'b0, 3'd4, 16'd400, 30, 0);
        send_vector(1'b0, 3'd4, 16'd401, 40, 0);
        wait_quiet(4);
        if (framing_pulses != 3) begin
            $error("framing pulses %0d, expected 3", framing_pulses);
            errors++;
        end

        // stop in the middle of a vector
        fork
            send_vector(1'b0, 3'd3, 16'd300, -1, 0);
            begin
                repeat (6)
                    @(negedge clk);
                seq_stop = 1'b1;
            end
        join
        model_close(2'b11);
        stop_ok = 1;
        repeat (200) begin
            @(negedge clk);
            if (in_ready)
                stop_ok = 0;
        end
        if (!stop_ok || !stopped) begin
            $error("stop: in_ready %0d stopped %0d", stop_ok, stopped);
            errors++;
        end
        seq_stop = 1'b0;
        ready_after_stop = 0;
        repeat (3) begin
            @(negedge clk);
            if (in_ready)
                ready_after_stop = 1;
        end
        if (!ready_after_stop) begin
            $error("in_ready stays low after seq_stop falls");
            errors++;
        end
        send_vector(1'b1, 3'd3, 16'd300, -1, 0);
        seq_stop = 1'b1;
        model_close(2'b11);
        wait_quiet(400);

        // checks
        if (!pages_empty || packer_busy) begin
            $error("pages still in use at the end");
            errors++;
        end
        if (expected_closes.size() != seen_closes.size()) begin
            $error("%0d closes, expected %0d", seen_closes.size(), expected_closes.size());
            errors++;
        end
        for (int i = 0; i < expected_closes.size() && i < seen_closes.size(); i++) begin
            if (expected_closes[i] !== seen_closes[i]) begin
                $error("close %0d is %h, expected %h", i, seen_closes[i], expected_closes[i]);
                errors++;
            end
        end
        foreach (sent[key]) begin
            if (!covered.exists(key) || covered[key] != 1) begin
                $error("vector %h drained %0d times", key, covered.exists(key) ? covered[key] : 0);
                errors++;
            end
        end
        if (row_writes[0].size() + row_writes[1].size() + entry_writes[0].size() + entry_writes[1].size() != 0) begin
            $error("row or outlier writes missing");
            errors++;
        end
        $display("vectors %0d, pages %0d, outlier read retries %0d, stall cycles %0d", sent.size(), seen_closes.size(), collisions, stalls);
        $display("rows written %0d, outlier entries written %0d, pages across the ring's end %0d", rows_written,
                 entries_written, wrapped_pages);
        if (errors == 0 && sent.size() == 144 && collisions > 0 && stalls > 0 && wrapped_pages > 0 &&
            rows_written == 2 * 144 && entries_written == 4 * 144)
            $display("PASS");
        else
            $error("FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $error("timeout");
        $finish;
    end

    // Invariants of the RTL, checked here after reset. In the RTL they fired in gate-level simulation at the
    // top, where the partition starts from random state before its registered reset arrives.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (u_ingress.pages <= 4'd8);
            assert (u_ingress.tokens[0] <= 6'd32 && u_ingress.tokens[1] <= 6'd32);
            assert (!(u_ingress.free_valid && u_ingress.pages == 4'd0));
            assert (!(u_ingress.token_free_valid && u_ingress.tokens[u_ingress.token_free_kind] == 6'd0));
            assert (!(u_packer.close_now[0] && u_packer.close_pending[0] && u_packer.close_pick != 1'b0));
            assert (!(u_packer.close_now[1] && u_packer.close_pending[1] && u_packer.close_pick != 1'b1));
        end
    end

endmodule
