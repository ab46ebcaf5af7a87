// Unit test of the APB bridge, registers and sequencer
`timescale 1ps/1ps

module tb_control;

    // clocks: clk near 1.1 GHz, pclk near 100 MHz and drifting against it
    reg clk = 1'b0;
    reg pclk = 1'b0;

    integer clk_half = 455;

    always #(clk_half) clk = ~clk;
    always #5003 pclk = ~pclk;

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    integer errors = 0;

    task automatic fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            $display("FAIL at %0t: %0s", $time, what);
        end
    endtask

    // resets, registered at entry as in the top level
    reg rst_n = 1'b0;
    reg presetn = 1'b0;
    reg rst_q = 1'b0;
    reg presetn_q = 1'b0;

    always @(posedge clk) rst_q <= rst_n;
    always @(posedge pclk) presetn_q <= presetn;

    // APB master
    reg         apb_sel = 1'b0;
    reg         apb_enable = 1'b0;
    reg         apb_write = 1'b0;
    reg  [11:0] apb_addr = 12'd0;
    reg  [31:0] apb_wdata = 32'd0;
    wire [31:0] apb_rdata;
    wire        apb_ready;
    wire        apb_slverr;

    // register bus
    wire        bus_req;
    wire        bus_write;
    wire [9:0]  bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_abort;
    wire        bus_ack;
    wire [31:0] bus_rdata;
    wire        bus_err;

    // table port, answered by the model below
    wire        tbl_req;
    wire        tbl_write;
    wire [1:0]  tbl_sel;
    wire [9:0]  tbl_index;
    wire [31:0] tbl_wdata;
    wire        tbl_abort;
    reg         tbl_ack = 1'b0;
    reg  [31:0] tbl_rdata = 32'd0;
    reg         tbl_err = 1'b0;

    // status and control
    reg         init_done = 1'b0;
    reg  [10:0] free_count = 11'd1024;
    reg         st_framing = 1'b0;
    reg         st_axi_error = 1'b0;
    wire        kv_on;
    wire        cfg_flush;
    wire [31:11] cfg_pool_base;
    wire [4:0]  cfg_key_bias;
    wire [4:0]  cfg_value_bias;
    wire [15:0] cfg_idle_cycles;

    // sequencer
    wire [1:0]  power_state;
    wire        kv_idle_status;
    wire        kv_clock_enable;
    wire        kv_rst_n;
    wire        kv_iso_n;
    wire        seq_stop;
    wire        kv_idle_iso;
    reg         pg_busy = 1'b0;

    kvc_apb_bridge u_apb (
        .pclk       (pclk),
        .presetn    (presetn_q),
        .apb_sel    (apb_sel),
        .apb_enable (apb_enable),
        .apb_write  (apb_write),
        .apb_addr   (apb_addr),
        .apb_wdata  (apb_wdata),
        .apb_rdata  (apb_rdata),
        .apb_ready  (apb_ready),
        .apb_slverr (apb_slverr),
        .clk        (clk),
        .rst_n      (rst_q),
        .init_done  (init_done),
        .bus_req    (bus_req),
        .bus_write  (bus_write),
        .bus_addr   (bus_addr),
        .bus_wdata  (bus_wdata),
        .bus_abort  (bus_abort),
        .bus_ack    (bus_ack),
        .bus_rdata  (bus_rdata),
        .bus_err    (bus_err)
    );

    kvc_regs u_regs (
        .clk             (clk),
        .rst_n           (rst_q),
        .bus_req         (bus_req),
        .bus_write       (bus_write),
        .bus_addr        (bus_addr),
        .bus_wdata       (bus_wdata),
        .bus_abort       (bus_abort),
        .bus_ack         (bus_ack),
        .bus_rdata       (bus_rdata),
        .bus_err         (bus_err),
        .power_state     (power_state),
        .kv_idle_status  (kv_idle_status),
        .init_done       (init_done),
        .free_count      (free_count),
        .st_framing      (st_framing),
        .st_axi_error    (st_axi_error),
        .kv_on           (kv_on),
        .cfg_flush       (cfg_flush),
        .cfg_pool_base   (cfg_pool_base),
        .cfg_key_bias    (cfg_key_bias),
        .cfg_value_bias  (cfg_value_bias),
        .cfg_idle_cycles (cfg_idle_cycles),
        .tbl_req         (tbl_req),
        .tbl_write       (tbl_write),
        .tbl_sel         (tbl_sel),
        .tbl_index       (tbl_index),
        .tbl_wdata       (tbl_wdata),
        .tbl_abort       (tbl_abort),
        .tbl_ack         (tbl_ack),
        .tbl_rdata       (tbl_rdata),
        .tbl_err         (tbl_err)
    );

    kvc_sequencer u_seq (
        .clk             (clk),
        .rst_n           (rst_q),
        .kv_on           (kv_on),
        .kv_idle         (kv_idle_iso),
        .pg_busy         (pg_busy),
        .power_state     (power_state),
        .kv_idle_status  (kv_idle_status),
        .kv_clock_enable (kv_clock_enable),
        .kv_rst_n        (kv_rst_n),
        .kv_iso_n        (kv_iso_n),
        .seq_stop        (seq_stop)
    );

    //------------------------------------------------------------------
    // Paging model: initialization, free count and a 16-entry table.
    // PT accesses with index bit 9 set wait index[7:0] cycles, all others 2.
    //------------------------------------------------------------------

    integer init_cycles = 260;
    integer init_count = 0;
    reg  [31:0] entry [0:15];
    reg  [15:0] filled [0:15];
    reg         pending = 1'b0;
    integer     wait_left = 0;
    integer     table_starts = 0;
    integer     table_acks = 0;
    integer     table_aborts = 0;
    integer     releases = 0;
    reg  [44:0] pending_fields;

    wire [44:0] tbl_fields = {tbl_write, tbl_sel, tbl_index, tbl_wdata};

    always @(posedge clk) begin
        tbl_ack <= 1'b0;
        if (!rst_q) begin
            init_done <= 1'b0;
            init_count <= 0;
            pending <= 1'b0;
            free_count <= 11'd1024;
        end else begin
            if (init_count < init_cycles) begin
                if (init_count < 16) begin
                    entry[init_count] <= 32'd0;
                    filled[init_count] <= 16'd0;
                end
                init_count <= init_count + 1;
            end else begin
                init_done <= 1'b1;
            end

            // an acknowledge in the abort cycle still counts, after it nothing may follow
            if (tbl_abort) begin
                if (!tbl_req) fail("tbl_abort without tbl_req");
                if (!pending && !tbl_ack) fail("tbl_abort without a pending access");
                if (!tbl_ack) table_aborts <= table_aborts + 1;
                pending <= 1'b0;
            end else if (pending && !tbl_req) begin
                fail("tbl_req dropped without tbl_abort");
                pending <= 1'b0;
            end

            if (tbl_req && !tbl_abort && !pending && !tbl_ack) begin
                if (!init_done) fail("table access before INIT_DONE");
                pending <= 1'b1;
                pending_fields <= tbl_fields;
                table_starts <= table_starts + 1;
                if (tbl_sel != 2'd2 && tbl_index[9]) begin
                    wait_left <= {24'd0, tbl_index[7:0]};
                end else begin
                    wait_left <= 2;
                end
            end

            if (pending && tbl_req && !tbl_abort) begin
                if (tbl_fields != pending_fields) fail("table fields changed while waiting");
                if (wait_left > 0) begin
                    wait_left <= wait_left - 1;
                end else begin
                    tbl_ack <= 1'b1;
                    pending <= 1'b0;
                    table_acks <= table_acks + 1;
                    tbl_err <= 1'b0;
                    tbl_rdata <= 32'd0;
                    case (tbl_sel)
                        2'd0: begin
                            if (tbl_write) entry[tbl_index[3:0]] <= {tbl_wdata[31], 9'd0, tbl_wdata[21:16], 6'd0, tbl_wdata[9:0]};
                            else tbl_rdata <= entry[tbl_index[3:0]];
                        end
                        2'd1: begin
                            if (tbl_write) filled[tbl_index[3:0]] <= tbl_wdata[15:0];
                            else tbl_rdata <= {16'd0, filled[tbl_index[3:0]]};
                        end
                        default: begin
                            if (free_count == 11'd1024) begin
                                tbl_err <= 1'b1;
                            end else begin
                                free_count <= free_count + 11'd1;
                                releases <= releases + 1;
                            end
                        end
                    endcase
                end
            end
        end
    end

    //------------------------------------------------------------------
    // Partition model behind the clock gate and clamps
    //------------------------------------------------------------------

    reg     gate_open = 1'b0;
    integer idle_delay = 40;
    integer stop_cycles = 0;
    reg     part_ready = 1'b0;
    reg     part_idle = 1'b0;
    integer reset_edges = 0;
    integer gated_edges = 0;

    always @(negedge clk) gate_open <= kv_clock_enable | ~rst_q;

    always @(posedge clk) begin
        if (!gate_open) begin
            reset_edges <= 0;
        end else begin
            gated_edges <= gated_edges + 1;
            if (!(rst_q & kv_rst_n)) begin
                reset_edges <= reset_edges + 1;
                part_ready <= 1'b0;
                part_idle <= 1'b0;
                stop_cycles <= 0;
            end else begin
                part_ready <= ~seq_stop;
                stop_cycles <= seq_stop ? stop_cycles + 1 : 0;
                part_idle <= seq_stop & (stop_cycles >= idle_delay);
            end
        end
    end

    wire in_ready_iso = part_ready & kv_iso_n;
    assign kv_idle_iso = part_idle & kv_iso_n;

    //------------------------------------------------------------------
    // Sequencer monitor
    //------------------------------------------------------------------

    reg        prev_enable = 1'b0;
    reg        prev_rst_n = 1'b0;
    reg        prev_iso_n = 1'b0;
    reg        prev_stop = 1'b1;
    reg  [1:0] prev_state = 2'd0;
    integer    t_reset_release = 0;
    integer    t_clamp_open = 0;
    integer    t_idle_seen = -1;
    integer    t_clamp_close = 0;
    integer    t_reset_assert = 0;
    integer    edges_at_start = 0;
    integer    ups_checked = 0;
    integer    downs_checked = 0;
    integer    flush_pulses = 0;
    reg  [8*16-1:0] state_trace = "";

    always @(posedge clk) begin
        if (rst_q) begin
            if (cfg_flush) flush_pulses <= flush_pulses + 1;
            if (in_ready_iso && (power_state == 2'd0 || power_state == 2'd1)) fail("in_ready high in OFF or UP");
            if (kv_iso_n && !kv_clock_enable) fail("clamps open with the clock stopped");
            if (kv_iso_n && !kv_rst_n) fail("clamps open with the partition in reset");

            if (kv_clock_enable && !prev_enable) begin
                if (power_state != 2'd1) fail("clock started outside UP");
            end
            if (kv_rst_n && !prev_rst_n) begin
                t_reset_release <= cycle;
                if (reset_edges != 16) begin
                    $display("reset edges before release: %0d", reset_edges);
                    fail("partition reset not held for 16 cycles");
                end
            end
            if (kv_iso_n && !prev_iso_n) begin
                t_clamp_open <= cycle;
                if (cycle != t_reset_release + 1) fail("clamps not opened the cycle after reset release");
                if (!seq_stop) fail("seq_stop low as the clamps open");
            end
            if (!seq_stop && prev_stop) begin
                if (cycle != t_clamp_open + 1) fail("seq_stop not released the cycle after the clamps open");
                if (power_state != 2'd2) fail("not ON after seq_stop fell");
                ups_checked <= ups_checked + 1;
            end

            if (power_state == 2'd3 && kv_idle_iso && !pg_busy && t_idle_seen < 0) t_idle_seen <= cycle;
            if (!kv_iso_n && prev_iso_n) begin
                t_clamp_close <= cycle;
                if (prev_state != 2'd3) fail("clamps closed outside DOWN");
                if (t_idle_seen < 0 || cycle != t_idle_seen + 1) begin
                    $display("idle seen at %0d, clamped at %0d", t_idle_seen, cycle);
                    fail("clamps closed before kv_idle or late");
                end
            end
            if (!kv_rst_n && prev_rst_n) begin
                t_reset_assert <= cycle;
                if (cycle != t_clamp_close + 1) fail("reset not asserted the cycle after clamping");
                edges_at_start <= gated_edges;
            end
            if (!kv_clock_enable && prev_enable) begin
                if (cycle != t_reset_assert + 4) fail("clock not stopped four cycles after reset");
                if (power_state != 2'd0) fail("not OFF as the clock stops");
                t_idle_seen <= -1;
                downs_checked <= downs_checked + 1;
            end
            if (power_state != prev_state) begin
                state_trace <= {state_trace[8*15-1:0], 8'h30 + {6'd0, power_state}};
            end
        end
        prev_enable <= kv_clock_enable;
        prev_rst_n <= kv_rst_n;
        prev_iso_n <= kv_iso_n;
        prev_stop <= seq_stop;
        prev_state <= power_state;
    end

    //------------------------------------------------------------------
    // APB master
    //------------------------------------------------------------------

    reg [31:0] rdata;
    reg        slverr;
    integer    ready_cycles;

    task automatic apb(input write, input [11:0] addr, input [31:0] wdata);
        integer waited;
        begin
            @(posedge pclk);
            #1;
            apb_sel = 1'b1;
            apb_enable = 1'b0;
            apb_write = write;
            apb_addr = addr;
            apb_wdata = wdata;
            @(posedge pclk);
            #1;
            apb_enable = 1'b1;
            waited = 0;
            #1;
            while (!apb_ready) begin
                @(posedge pclk);
                #2;
                waited = waited + 1;
                if (waited > 2000) begin
                    fail("APB access never ended");
                    $finish;
                end
            end
            rdata = apb_rdata;
            slverr = apb_slverr;
            ready_cycles = waited;
            @(posedge pclk);
            #1;
            apb_sel = 1'b0;
            apb_enable = 1'b0;
        end
    endtask

    task automatic expect_read(input [11:0] addr, input [31:0] value, input [8*64-1:0] what);
        begin
            apb(1'b0, addr, 32'd0);
            if (slverr || rdata !== value) begin
                $display("read 0x%03h: 0x%08h slverr %0d, expected 0x%08h", addr, rdata, slverr, value);
                fail(what);
            end
        end
    endtask

    task automatic expect_write(input [11:0] addr, input [31:0] value, input err, input [8*64-1:0] what);
        begin
            apb(1'b1, addr, value);
            if (slverr !== err) begin
                $display("write 0x%03h: slverr %0d, expected %0d", addr, slverr, err);
                fail(what);
            end
        end
    endtask

    task automatic wait_clk(input integer n);
        begin
            repeat (n) @(posedge clk);
        end
    endtask

    task automatic wait_pclk(input integer n);
        begin
            repeat (n) @(posedge pclk);
        end
    endtask

    task automatic wait_init;
        integer n;
        begin
            wait_pclk(4);
            n = 0;
            while (!u_apb.link_up) begin
                @(posedge pclk);
                n = n + 1;
                if (n > 1000) begin
                    fail("bridge never ready");
                    $finish;
                end
            end
        end
    endtask

    task automatic pulse_rst(input integer n);
        begin
            @(posedge clk);
            #1;
            rst_n = 1'b0;
            wait_clk(n);
            #1;
            rst_n = 1'b1;
        end
    endtask

    task automatic pulse_presetn(input integer n);
        begin
            @(posedge pclk);
            #1;
            presetn = 1'b0;
            wait_pclk(n);
            #1;
            presetn = 1'b1;
        end
    endtask

    // register offsets
    localparam [11:0] ID = 12'h000;
    localparam [11:0] CTRL = 12'h004;
    localparam [11:0] STATUS = 12'h008;
    localparam [11:0] POOL_BASE = 12'h00C;
    localparam [11:0] BIAS = 12'h010;
    localparam [11:0] IDLE = 12'h014;
    localparam [11:0] FREE_COUNT = 12'h018;
    localparam [11:0] RELEASE = 12'h01C;
    localparam [11:0] PT_INDEX = 12'h020;
    localparam [11:0] PT_ENTRY = 12'h024;
    localparam [11:0] PT_FILLED = 12'h028;

    integer k;
    integer offset;
    integer starts_before;
    integer aborts_before;
    integer acks_before;
    integer flushes_before;
    integer polls;
    reg [31:0] status_word;

    task automatic wait_power(input [1:0] state);
        begin
            polls = 0;
            status_word = 32'd0;
            while (polls < 200) begin
                apb(1'b0, STATUS, 32'd0);
                if (!slverr && rdata[1:0] == state) begin
                    status_word = rdata;
                    polls = 1000;
                end
                polls = polls + 1;
            end
            if (polls < 1000) fail("power state not reached");
        end
    endtask

    initial begin
        // both resets together, then an access in the first pclk cycle after presetn
        wait_pclk(5);
        #1;
        presetn = 1'b1;
        rst_n = 1'b1;
        apb(1'b1, BIAS, 32'h00001F1F);
        if (!slverr) fail("access before INIT_DONE did not end with slverr");
        if (ready_cycles > 4) fail("refusal before INIT_DONE was not at once");
        wait_init;

        // reset values and register map
        expect_read(ID, 32'h4B564301, "ID");
        expect_read(BIAS, 32'd0, "refused write took effect");
        expect_read(CTRL, 32'd0, "CTRL reset");
        expect_read(STATUS, 32'h00000030, "STATUS reset: OFF, INIT_DONE, KV_IDLE");
        expect_read(IDLE, 32'd256, "IDLE reset");
        expect_read(FREE_COUNT, 32'd1024, "FREE_COUNT reset");
        expect_read(POOL_BASE, 32'd0, "POOL_BASE reset");
        expect_read(PT_INDEX, 32'd0, "PT_INDEX reset");

        expect_write(POOL_BASE, 32'hFFFF_FFFF, 1'b0, "POOL_BASE write");
        expect_read(POOL_BASE, 32'hFFFF_F800, "POOL_BASE low bits read zero");
        expect_write(BIAS, 32'hFFFF_FFFF, 1'b0, "BIAS write");
        expect_read(BIAS, 32'h0000_1F1F, "BIAS fields");
        expect_write(IDLE, 32'h1234_5678, 1'b0, "IDLE write");
        expect_read(IDLE, 32'h0000_5678, "IDLE field");
        expect_write(PT_INDEX, 32'hFFFF_FC05, 1'b0, "PT_INDEX write");
        expect_read(PT_INDEX, 32'h0000_0005, "PT_INDEX field");
        expect_write(ID, 32'h0, 1'b0, "ID write ignored");
        expect_read(ID, 32'h4B564301, "ID after write");
        expect_write(FREE_COUNT, 32'h0, 1'b0, "FREE_COUNT write ignored");
        expect_read(FREE_COUNT, 32'd1024, "FREE_COUNT after write");
        if (cfg_pool_base != 21'h1FFFFF || cfg_key_bias != 5'h1F || cfg_value_bias != 5'h1F || cfg_idle_cycles != 16'h5678) fail("configuration outputs");

        // unmapped addresses
        apb(1'b1, 12'h034, 32'hFFFF_FFFF);
        if (!slverr) fail("write to 0x034 without slverr");
        apb(1'b0, 12'hFFC, 32'd0);
        if (!slverr) fail("read of 0xFFC without slverr");
        apb(1'b1, 12'h810, 32'h0);
        if (!slverr) fail("write to 0x810 without slverr");
        expect_read(BIAS, 32'h0000_1F1F, "unmapped write reached BIAS");
        expect_read(STATUS, 32'h0000_0830, "REFUSED after unmapped accesses");
        expect_write(STATUS, 32'h0000_0800, 1'b0, "clear REFUSED");
        expect_read(STATUS, 32'h0000_0030, "REFUSED cleared");

        // byte address bits [1:0] are ignored
        expect_read(12'h013, 32'h0000_1F1F, "BIAS at 0x013");

        // page table through paging
        expect_write(PT_ENTRY, 32'hFFFF_FFFF, 1'b0, "PT_ENTRY write");
        expect_read(PT_ENTRY, 32'h803F_03FF, "PT_ENTRY read");
        expect_write(PT_FILLED, 32'h0001_A5A5, 1'b0, "PT_FILLED write");
        expect_read(PT_FILLED, 32'h0000_A5A5, "PT_FILLED read");
        expect_write(PT_INDEX, 32'd6, 1'b0, "PT_INDEX 6");
        expect_read(PT_ENTRY, 32'd0, "other entry untouched");

        // RELEASE into a full free list
        starts_before = table_starts;
        expect_write(RELEASE, 32'd37, 1'b1, "RELEASE into a full list");
        expect_read(FREE_COUNT, 32'd1024, "refused RELEASE changed the count");
        expect_read(RELEASE, 32'd0, "RELEASE reads zero");
        if (table_starts != starts_before + 1) fail("RELEASE read reached paging");

        // status flags
        @(posedge clk);
        #1;
        st_framing = 1'b1;
        @(posedge clk);
        #1;
        st_framing = 1'b0;
        st_axi_error = 1'b1;
        @(posedge clk);
        #1;
        st_axi_error = 1'b0;
        expect_read(STATUS, 32'h0000_0B30, "FRAMING, AXI_ERROR and REFUSED set");
        expect_write(STATUS, 32'h0000_0100, 1'b0, "clear FRAMING");
        expect_read(STATUS, 32'h0000_0A30, "FRAMING cleared alone");
        expect_write(STATUS, 32'hFFFF_FFFF, 1'b0, "clear AXI_ERROR and REFUSED");
        expect_read(STATUS, 32'h0000_0030, "every flag cleared");

        // FLUSH with KV off has no effect
        flushes_before = flush_pulses;
        expect_write(CTRL, 32'h0000_0100, 1'b0, "FLUSH while OFF");
        expect_read(CTRL, 32'd0, "FLUSH reads zero");
        if (flush_pulses != flushes_before) fail("FLUSH pulse while OFF");

        //--------------------------------------------------------------
        // Power up and down, kv_idle late
        //--------------------------------------------------------------
        expect_write(CTRL, 32'd1, 1'b0, "KV_ON");
        wait_power(2'd2);
        if (status_word[5]) fail("KV_IDLE high while ON");
        if (ups_checked != 1) fail("power-up sequence not seen");

        flushes_before = flush_pulses;
        expect_write(CTRL, 32'h0000_0101, 1'b0, "FLUSH while ON");
        if (flush_pulses != flushes_before + 1) fail("FLUSH while ON is not one pulse");
        expect_read(CTRL, 32'd1, "CTRL after FLUSH");

        idle_delay = 300;
        expect_write(CTRL, 32'd0, 1'b0, "KV_ON cleared");
        expect_read(STATUS, 32'h0000_0013, "DOWN, not idle");
        if (kv_iso_n !== 1'b1) fail("clamped before kv_idle");

        // FLUSH during power-down has no effect
        flushes_before = flush_pulses;
        expect_write(CTRL, 32'h0000_0100, 1'b0, "FLUSH during DOWN");
        if (flush_pulses != flushes_before) fail("FLUSH pulse during DOWN");
        wait_power(2'd0);
        if (!status_word[5]) fail("KV_IDLE low in OFF");
        if (downs_checked != 1) fail("power-down sequence not seen");

        // pg_busy holds the power-down as well
        expect_write(CTRL, 32'd1, 1'b0, "KV_ON again");
        wait_power(2'd2);
        idle_delay = 5;
        pg_busy = 1'b1;
        expect_write(CTRL, 32'd0, 1'b0, "KV_ON cleared with paging busy");
        wait_clk(400);
        if (power_state != 2'd3) fail("power-down passed a busy paging");
        #1;
        pg_busy = 1'b0;
        wait_power(2'd0);

        // KV_ON set again during DOWN: the power-down completes, then the block comes up
        expect_write(CTRL, 32'd1, 1'b0, "KV_ON");
        wait_power(2'd2);
        idle_delay = 400;
        expect_write(CTRL, 32'd0, 1'b0, "KV_ON cleared");
        expect_write(CTRL, 32'd1, 1'b0, "KV_ON set during DOWN");
        if (power_state != 2'd3) fail("DOWN cut short");
        wait_power(2'd2);
        if (downs_checked != 3 || ups_checked != 4) fail("DOWN then UP not both completed");
        if (state_trace[8*5-1:0] != "23012") fail("state order during DOWN with KV_ON set");
        expect_write(CTRL, 32'd0, 1'b0, "KV_ON cleared");
        wait_power(2'd0);

        //--------------------------------------------------------------
        // presetn alone during a waiting access
        //--------------------------------------------------------------
        expect_write(PT_INDEX, 32'h0000_02FF, 1'b0, "PT_INDEX long wait");
        aborts_before = table_aborts;
        acks_before = table_acks;
        fork
            apb(1'b1, PT_ENTRY, 32'h8000_0155);
            begin
                wait_pclk(8);
                pulse_presetn(5);
            end
        join
        if (!slverr) fail("transfer cut by presetn did not end with slverr");
        if (table_aborts != aborts_before + 1) fail("waiting access not abandoned");
        if (table_acks != acks_before) fail("abandoned access acknowledged");

        // an access in the first pclk cycle after presetn
        expect_read(BIAS, 32'h0000_1F1F, "first access after presetn");
        expect_write(PT_INDEX, 32'h0000_000F, 1'b0, "PT_INDEX 15");
        expect_read(PT_ENTRY, 32'd0, "abandoned write took effect");
        expect_read(IDLE, 32'h0000_5678, "registers survive presetn");

        // The clk side answers at a sweep of times around presetn. The next transfer must get its
        // own answer, never the old acknowledge.
        expect_write(PT_INDEX, 32'h0000_0003, 1'b0, "PT_INDEX 3");
        expect_write(PT_ENTRY, 32'h8005_0033, 1'b0, "PT_ENTRY 3");
        for (k = 0; k < 48; k = k + 1) begin
            offset = 2 + (k % 6);
            expect_write(PT_INDEX, 32'h200 | (k * 3), 1'b0, "PT_INDEX sweep");
            fork
                apb(1'b0, PT_ENTRY, 32'd0);
                begin
                    wait_pclk(offset);
                    pulse_presetn(4);
                end
            join
            if (!slverr && rdata !== entry[(k * 3) % 16]) fail("cut read returned wrong data");
            expect_read(BIAS, 32'h0000_1F1F, "access after presetn in sweep");
            expect_write(PT_INDEX, 32'h0000_0003, 1'b0, "PT_INDEX back");
            expect_read(PT_ENTRY, 32'h8005_0033, "table read after presetn in sweep");
        end

        //--------------------------------------------------------------
        // rst_n alone
        //--------------------------------------------------------------

        // during a waiting table access
        expect_write(PT_INDEX, 32'h0000_02FF, 1'b0, "PT_INDEX long wait");
        fork
            apb(1'b1, PT_ENTRY, 32'h8000_0155);
            begin
                wait_pclk(8);
                pulse_rst(4);
            end
        join
        if (!slverr) fail("transfer cut by rst_n did not end with slverr");
        wait_init;
        expect_read(BIAS, 32'd0, "registers not reset by rst_n");
        expect_read(IDLE, 32'd256, "IDLE not reset by rst_n");
        expect_read(STATUS, 32'h0000_0030, "STATUS after rst_n");

        // access in the first pclk cycle after rst_n ends
        fork
            pulse_rst(6);
            begin
                @(posedge rst_n);
                apb(1'b0, ID, 32'd0);
            end
        join
        if (!slverr) fail("access right after rst_n did not end with slverr");
        wait_init;
        expect_read(ID, 32'h4B564301, "ID after rst_n");

        // A RELEASE cut by rst_n must never run again afterwards, even with paging ready at once.
        init_cycles = 3;
        for (k = 0; k < 24; k = k + 1) begin
            fork
                apb(1'b1, RELEASE, 32'd37);
                begin
                    @(posedge u_apb.req);
                    #(k * 400);
                    pulse_rst(4);
                    starts_before = table_starts;
                end
            join
            wait_clk(100);
            wait_init;
            wait_clk(100);
            if (table_starts != starts_before) fail("request from before rst_n ran after it");
        end
        init_cycles = 260;
        pulse_rst(4);
        wait_init;
        expect_read(ID, 32'h4B564301, "ID at the end");

        // With clk slower than pclk the acknowledge is still high when the next access arrives.
        // It must wait for ack low and never take the old answer.
        expect_write(BIAS, 32'h0000_0A05, 1'b0, "BIAS for slow clk");
        #1;
        clk_half = 23000;
        for (k = 0; k < 4; k = k + 1) begin
            expect_read(ID, 32'h4B564301, "ID with slow clk");
            expect_read(BIAS, 32'h0000_0A05, "BIAS with slow clk");
            expect_read(IDLE, 32'd256, "IDLE with slow clk");
        end
        #1;
        clk_half = 455;

        if (errors == 0) begin
            $display("PASS tb_control");
        end else begin
            $display("FAIL tb_control: %0d errors", errors);
            $error("tb_control failed");
        end
        $finish;
    end

    // watchdog
    initial begin
        #50000000;
        $display("FAIL tb_control: timeout");
        $error("timeout");
        $finish;
    end

endmodule
