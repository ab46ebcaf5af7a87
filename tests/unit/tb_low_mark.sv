// Unit test of LOW_MARK and STATUS.FREE_LOW in the register block
`timescale 1ns/1ps

module tb_low_mark;

    localparam [9:0] W_STATUS = 10'd2;
    localparam [9:0] W_LOW_MARK = 10'd12;
    localparam [31:0] FREE_LOW = 32'h0000_0400;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    integer errors = 0;

    // block inputs, all driven at the falling edge
    reg         rst_n = 1'b0;
    reg         bus_req = 1'b0;
    reg         bus_write = 1'b0;
    reg  [9:0]  bus_addr = 10'd0;
    reg  [31:0] bus_wdata = 32'd0;
    reg  [10:0] free_count = 11'd1024;
    wire        bus_ack;
    wire [31:0] bus_rdata;
    wire        bus_err;

    kvc_regs dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .bus_req         (bus_req),
        .bus_write       (bus_write),
        .bus_addr        (bus_addr),
        .bus_wdata       (bus_wdata),
        .bus_abort       (1'b0),
        .bus_ack         (bus_ack),
        .bus_rdata       (bus_rdata),
        .bus_err         (bus_err),
        .power_state     (2'd0),
        .kv_idle_status  (1'b1),
        .init_done       (1'b1),
        .free_count      (free_count),
        .release_count   (16'd0),
        .st_framing      (1'b0),
        .st_axi_error    (1'b0),
        .kv_on           (),
        .cfg_flush       (),
        .cfg_pool_base   (),
        .cfg_key_bias    (),
        .cfg_value_bias  (),
        .cfg_idle_cycles (),
        .tbl_req         (),
        .tbl_write       (),
        .tbl_sel         (),
        .tbl_index       (),
        .tbl_wdata       (),
        .tbl_abort       (),
        .tbl_ack         (1'b0),
        .tbl_rdata       (32'd0),
        .tbl_err         (1'b0)
    );

    // reference model: THRESHOLD and FREE_LOW as they read in the current cycle
    reg [10:0] model_threshold = 11'd0;
    reg        model_low = 1'b0;

    // random-part coverage
    integer clears_lost = 0;
    integer marks_raised = 0;
    integer reads_set = 0;

    task automatic report(input [8*48-1:0] label, input [31:0] got, input [31:0] want);
        begin
            errors = errors + 1;
            $display("FAIL at %0t: %0s: read 0x%08h, expected 0x%08h", $time, label, got, want);
        end
    endtask

    // One clk cycle: inputs change at the falling edge and outputs are sampled 1 ns later.
    // The model is then advanced as the rising edge that ends the cycle will do it.
    task automatic cycle(input reset, input request, input write, input [9:0] addr,
                         input [31:0] data, input [10:0] count);
        reg landed;
        begin
            @(negedge clk);
            rst_n = ~reset;
            bus_req = request;
            bus_write = write;
            bus_addr = addr;
            bus_wdata = data;
            free_count = count;
            #1;
            landed = request & write & bus_ack;
            if (request & (!bus_ack | bus_err)) begin
                errors = errors + 1;
                $display("FAIL at %0t: word %0d not acknowledged in the cycle, or with an error", $time, addr);
            end

            if (reset) begin
                model_low = 1'b0;
                model_threshold = 11'd0;
            end else begin
                if (landed & (addr == W_STATUS) & data[10] & (count < model_threshold))
                    clears_lost = clears_lost + 1;
                if (landed & (addr == W_LOW_MARK) & (data[10:0] > count) & (count >= model_threshold))
                    marks_raised = marks_raised + 1;
                if (request & !write & (addr == W_STATUS) & bus_rdata[10])
                    reads_set = reads_set + 1;
                if (landed & (addr == W_STATUS) & data[10])
                    model_low = 1'b0;
                if (count < model_threshold)
                    model_low = 1'b1;
                if (landed & (addr == W_LOW_MARK))
                    model_threshold = data[10:0];
            end
        end
    endtask

    task automatic idle(input [10:0] count);
        cycle(1'b0, 1'b0, 1'b0, 10'd0, 32'd0, count);
    endtask

    task automatic write(input [9:0] addr, input [31:0] data, input [10:0] count);
        cycle(1'b0, 1'b1, 1'b1, addr, data, count);
    endtask

    // The directed steps give their own expectation, so a disagreement with the model is a
    // fault of the testbench. It is counted to keep the random part below honest.
    task automatic model_agrees(input [31:0] want, input [31:0] modelled);
        begin
            if (want !== modelled) begin
                errors = errors + 1;
                $display("FAIL at %0t: model gives 0x%08h, step expects 0x%08h", $time, modelled, want);
            end
        end
    endtask

    task automatic check_low(input want, input [10:0] count, input [8*48-1:0] label);
        begin
            model_agrees({31'd0, want}, {31'd0, model_low});
            cycle(1'b0, 1'b1, 1'b0, W_STATUS, 32'd0, count);
            if (bus_rdata[10] !== want)
                report(label, bus_rdata & FREE_LOW, want ? FREE_LOW : 32'd0);
        end
    endtask

    task automatic check_mark(input [31:0] want, input [10:0] count, input [8*48-1:0] label);
        begin
            model_agrees(want, {21'd0, model_threshold});
            cycle(1'b0, 1'b1, 1'b0, W_LOW_MARK, 32'd0, count);
            if (bus_rdata !== want)
                report(label, bus_rdata, want);
        end
    endtask

    task automatic clear(input [10:0] count);
        write(W_STATUS, FREE_LOW, count);
    endtask

    task automatic set_mark(input [31:0] data, input [10:0] count);
        write(W_LOW_MARK, data, count);
    endtask

    task automatic finish;
        begin
            if (errors == 0)
                $display("low_mark unit: PASS");
            else begin
                $error("low_mark unit failed");
                $display("low_mark unit: FAIL (%0d errors)", errors);
            end
            $finish;
        end
    endtask

    initial begin
        $timeformat(-9, 0, " ns", 0);
        #200000;
        errors = errors + 1;
        $display("FAIL at %0t: timeout", $time);
        finish;
    end

    integer step;
    integer count;
    reg [10:0] level;

    initial begin
        // reset values
        repeat (3) cycle(1'b1, 1'b0, 1'b0, 10'd0, 32'd0, 11'd1024);
        idle(11'd1024);
        check_mark(32'd0, 11'd1024, "LOW_MARK after reset");
        check_low(1'b0, 11'd1024, "FREE_LOW after reset");

        // THRESHOLD 0 never sets
        for (step = 0; step < 4; step = step + 1)
            check_low(1'b0, 11'd0, "set with THRESHOLD 0");

        // only [10:0] is written, the rest reads 0
        set_mark(32'hFFFF_F810, 11'd1024);
        check_mark(32'h0000_0010, 11'd1024, "LOW_MARK upper bits written");
        set_mark(32'h0000_07FF, 11'd1024);
        check_mark(32'h0000_07FF, 11'd1024, "LOW_MARK 0x7FF");
        set_mark(32'hFFFF_F800, 11'd1024);
        check_mark(32'h0000_0000, 11'd1024, "LOW_MARK upper bits only");
        check_low(1'b1, 11'd1024, "not set with THRESHOLD 2047");
        clear(11'd1024);
        check_low(1'b0, 11'd1024, "clear with THRESHOLD 0 lost");

        // set on less than, from the next cycle
        set_mark(32'd16, 11'd16);
        check_low(1'b0, 11'd16, "set with THRESHOLD 0");
        check_low(1'b0, 11'd16, "set at FREE_COUNT 16, THRESHOLD 16");
        check_low(1'b0, 11'd15, "readable in the cycle of the compare");
        check_low(1'b1, 11'd16, "not set the cycle after FREE_COUNT 15");
        check_low(1'b1, 11'd1024, "released frames cleared it");

        // W1C, and a write of 0 or of other bits keeps it
        write(W_STATUS, 32'd0, 11'd20);
        check_low(1'b1, 11'd20, "cleared by writing 0");
        write(W_STATUS, ~FREE_LOW, 11'd20);
        check_low(1'b1, 11'd20, "cleared by writing other bits");
        clear(11'd20);
        check_low(1'b0, 11'd20, "not cleared by writing 1");
        check_low(1'b0, 11'd20, "set again at FREE_COUNT 20");

        // a one-cycle dip without a read in that cycle
        idle(11'd20);
        idle(11'd15);
        check_low(1'b1, 11'd20, "one-cycle dip missed");
        clear(11'd20);
        check_low(1'b0, 11'd20, "not cleared after the dip");

        // set wins over clear
        idle(11'd15);
        check_low(1'b1, 11'd15, "not set at FREE_COUNT 15");
        clear(11'd15);
        check_low(1'b1, 11'd15, "clear won over set while set");
        clear(11'd15);
        check_low(1'b1, 11'd16, "clear won over set while set");
        clear(11'd16);
        check_low(1'b0, 11'd16, "clear at FREE_COUNT 16 lost");
        clear(11'd15);
        check_low(1'b1, 11'd16, "clear won over the first set");
        clear(11'd16);
        check_low(1'b0, 11'd16, "clear at FREE_COUNT 16 lost");

        // the clear compares this cycle's FREE_COUNT, not the last one
        idle(11'd15);
        clear(11'd16);
        check_low(1'b0, 11'd16, "clear compared the last FREE_COUNT");

        // LOW_MARK raised: old THRESHOLD in the write cycle, new one after
        check_low(1'b0, 11'd20, "set at FREE_COUNT 20, THRESHOLD 16");
        set_mark(32'd21, 11'd20);
        check_low(1'b0, 11'd24, "new THRESHOLD used in the write cycle");
        check_low(1'b0, 11'd20, "set at FREE_COUNT 24, THRESHOLD 21");
        check_low(1'b1, 11'd20, "new THRESHOLD not used after the write");
        clear(11'd21);
        check_low(1'b0, 11'd21, "clear at FREE_COUNT 21 lost");

        // LOW_MARK lowered, FREE_COUNT changing in the same cycle
        check_low(1'b0, 11'd25, "set at FREE_COUNT 25, THRESHOLD 21");
        set_mark(32'd16, 11'd20);
        check_low(1'b1, 11'd20, "old THRESHOLD not used in the write cycle");
        clear(11'd20);
        check_low(1'b0, 11'd20, "old THRESHOLD used after the write");
        check_low(1'b0, 11'd16, "set at FREE_COUNT 20, THRESHOLD 16");

        // a LOW_MARK write in a cycle with FREE_COUNT below both marks, then a clear
        set_mark(32'd8, 11'd10);
        check_low(1'b1, 11'd10, "not set under the old THRESHOLD");
        clear(11'd10);
        check_low(1'b0, 11'd10, "set under the new THRESHOLD");

        // THRESHOLD above 1,024 sets in every cycle
        set_mark(32'd1024, 11'd1024);
        check_low(1'b0, 11'd1024, "set at FREE_COUNT 1024, THRESHOLD 8");
        check_low(1'b0, 11'd1024, "set at FREE_COUNT 1024, THRESHOLD 1024");
        check_low(1'b0, 11'd1023, "readable in the cycle of the compare");
        check_low(1'b1, 11'd1024, "not set at FREE_COUNT 1023, THRESHOLD 1024");
        clear(11'd1024);
        check_low(1'b0, 11'd1024, "clear at FREE_COUNT 1024 lost");
        set_mark(32'd1025, 11'd1024);
        check_low(1'b0, 11'd1024, "THRESHOLD 1025 used in the write cycle");
        check_low(1'b1, 11'd1024, "not set with THRESHOLD 1025");
        clear(11'd1024);
        check_low(1'b1, 11'd1024, "cleared with THRESHOLD 1025");
        set_mark(32'h0000_07FF, 11'd1024);
        clear(11'd1024);
        check_low(1'b1, 11'd1024, "cleared with THRESHOLD 2047");

        // reset wins over a set in the same cycle
        set_mark(32'd16, 11'd1024);
        clear(11'd1024);
        check_low(1'b0, 11'd1024, "clear at FREE_COUNT 1024 lost");
        cycle(1'b1, 1'b0, 1'b0, 10'd0, 32'd0, 11'd15);
        check_low(1'b0, 11'd15, "set won over reset");
        check_mark(32'd0, 11'd15, "LOW_MARK after a one-cycle reset");
        set_mark(32'd16, 11'd15);
        idle(11'd15);
        cycle(1'b1, 1'b0, 1'b0, 10'd0, 32'd0, 11'd15);
        check_low(1'b0, 11'd15, "FREE_LOW set through reset");

        // random traffic around the mark, every read checked against the model
        clears_lost = 0;
        marks_raised = 0;
        reads_set = 0;
        for (step = 0; step < 4000; step = step + 1) begin
            if ($urandom % 8 == 0)
                count = int'($urandom % 1025);
            else
                count = int'(model_threshold) + int'($urandom % 5) - 2;
            if (count < 0)
                count = 0;
            if (count > 1024)
                count = 1024;
            level = count[10:0];
            case ($urandom % 16)
                0:       cycle(1'b1, 1'b0, 1'b0, 10'd0, 32'd0, level);
                1:       set_mark($urandom % 40, level);
                2:       set_mark($urandom, level);
                3, 4, 5: clear(level);
                6:       write(W_STATUS, $urandom & ~FREE_LOW, level);
                7:       idle(level);
                8:       check_mark({21'd0, model_threshold}, level, "LOW_MARK against the model");
                default: check_low(model_low, level, "FREE_LOW against the model");
            endcase
        end
        $display("random part: %0d clears lost to a set, %0d marks raised over FREE_COUNT, %0d reads of FREE_LOW set",
                 clears_lost, marks_raised, reads_set);
        if (clears_lost < 50 || marks_raised < 50 || reads_set < 50) begin
            errors = errors + 1;
            $display("FAIL at %0t: random part too thin", $time);
        end

        finish;
    end

endmodule
