// Unit test of STATUS.REFUSED in the register block
`timescale 1ns/1ps

module tb_refused;

    localparam [9:0] W_ID = 10'd0;
    localparam [9:0] W_STATUS = 10'd2;
    localparam [9:0] W_FREE_COUNT = 10'd6;
    localparam [9:0] W_RELEASE = 10'd7;
    localparam [9:0] W_PT_INDEX = 10'd8;
    localparam [9:0] W_PT_ENTRY = 10'd9;
    localparam [9:0] W_PT_FILLED = 10'd10;
    localparam [9:0] W_RELEASE_COUNT = 10'd11;
    localparam [9:0] W_LOW_MARK = 10'd12;
    localparam [31:0] FRAMING = 32'h0000_0100;
    localparam [31:0] AXI_ERROR = 32'h0000_0200;
    localparam [31:0] FREE_LOW = 32'h0000_0400;
    localparam [31:0] REFUSED = 32'h0000_0800;

    // INIT_DONE and KV_IDLE, as driven below
    localparam [31:0] STATUS_BASE = 32'h0000_0030;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    integer errors = 0;

    // block inputs, all driven at the falling edge
    reg         rst_n = 1'b0;
    reg         bus_req = 1'b0;
    reg         bus_write = 1'b0;
    reg  [9:0]  bus_addr = 10'd0;
    reg  [31:0] bus_wdata = 32'd0;
    reg         bus_abort = 1'b0;
    reg         tbl_ack = 1'b0;
    reg         tbl_err = 1'b0;
    reg         st_framing = 1'b0;
    reg         st_axi_error = 1'b0;
    reg  [1:0]  power_state = 2'd2;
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
        .bus_abort       (bus_abort),
        .bus_ack         (bus_ack),
        .bus_rdata       (bus_rdata),
        .bus_err         (bus_err),
        .power_state     (power_state),
        .kv_idle_status  (1'b1),
        .init_done       (1'b1),
        .free_count      (11'd1024),
        .release_count   (16'd0),
        .st_framing      (st_framing),
        .st_axi_error    (st_axi_error),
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
        .tbl_ack         (tbl_ack),
        .tbl_rdata       (32'h5A5A_5A5A),
        .tbl_err         (tbl_err)
    );

    // reference model: the sticky fields as they read in the current cycle
    reg        model_refused = 1'b0;
    reg        model_framing = 1'b0;
    reg        model_axi_error = 1'b0;
    reg        model_free_low = 1'b0;
    reg [10:0] model_threshold = 11'd0;

    // power state from the next call of cycle on, and one-cycle extras for it
    reg [1:0] power = 2'd2;
    reg pulse_framing = 1'b0;
    reg pulse_axi_error = 1'b0;
    reg force_error = 1'b0;

    // random-part coverage
    integer refusals_while_clear = 0;
    integer clears_taken = 0;
    integer clears_lost = 0;
    integer resets_over_refusal = 0;
    integer abandoned_refusals = 0;
    integer errors_unanswered = 0;
    integer reads_set = 0;

    function automatic [31:0] status_word(input refused, input free_low, input axi_error, input framing);
        status_word = STATUS_BASE | {30'd0, power} | (refused ? REFUSED : 32'd0) | (free_low ? FREE_LOW : 32'd0)
                      | (axi_error ? AXI_ERROR : 32'd0) | (framing ? FRAMING : 32'd0);
    endfunction

    function automatic is_table(input write, input [9:0] addr);
        is_table = (addr == W_PT_ENTRY) | (addr == W_PT_FILLED) | (write & (addr == W_RELEASE));
    endfunction

    // One clk cycle: inputs change at the falling edge and outputs are sampled 1 ns later. The answer
    // is checked against the access, and the model then steps as the rising edge that ends the cycle will.
    // With force_error the block's own error output is held high, which is the only way to make a clearing
    // write meet a refusal, since a STATUS write is always answered without an error.
    task automatic cycle(input reset, input request, input write, input [9:0] addr, input [31:0] data,
                         input abort, input ack, input err);
        reg table_access;
        reg want_ack;
        reg want_err;
        reg refusal;
        reg clearing;
        reg [31:0] want_read;
        begin
            @(negedge clk);
            rst_n = ~reset;
            bus_req = request;
            bus_write = write;
            bus_addr = addr;
            bus_wdata = data;
            bus_abort = abort;
            tbl_ack = ack;
            tbl_err = err;
            st_framing = pulse_framing;
            st_axi_error = pulse_axi_error;
            power_state = power;
            if (force_error)
                force dut.bus_err = 1'b1;
            #1;

            // the answer
            table_access = is_table(write, addr);
            want_ack = request & (table_access ? ack : 1'b1);
            want_err = (addr > W_LOW_MARK) | (table_access & err);
            if (bus_ack !== want_ack || (want_ack && !force_error && bus_err !== want_err)) begin
                errors = errors + 1;
                $display("FAIL at %0t: word %0d answered with ack %b err %b, expected ack %b err %b",
                         $time, addr, bus_ack, bus_err, want_ack, want_err);
            end
            refusal = want_ack & (want_err | force_error);
            clearing = request & ~abort & write & (addr == W_STATUS);
            if (request & ~write & (addr == W_STATUS) & ~reset) begin
                want_read = status_word(model_refused, model_free_low, model_axi_error, model_framing);
                if (bus_rdata !== want_read) begin
                    errors = errors + 1;
                    $display("FAIL at %0t: STATUS reads 0x%08h, expected 0x%08h", $time, bus_rdata, want_read);
                end
                if (bus_rdata[11] === 1'b1)
                    reads_set = reads_set + 1;
            end

            // coverage
            if (reset & refusal)
                resets_over_refusal = resets_over_refusal + 1;
            if (~reset & refusal & ~model_refused)
                refusals_while_clear = refusals_while_clear + 1;
            if (~reset & refusal & clearing & data[11])
                clears_lost = clears_lost + 1;
            if (~reset & ~refusal & clearing & data[11] & model_refused)
                clears_taken = clears_taken + 1;
            if (~reset & refusal & abort)
                abandoned_refusals = abandoned_refusals + 1;
            if (~reset & bus_err & ~bus_ack & ~model_refused)
                errors_unanswered = errors_unanswered + 1;

            // the rising edge
            if (reset) begin
                model_refused = 1'b0;
                model_framing = 1'b0;
                model_axi_error = 1'b0;
                model_free_low = 1'b0;
                model_threshold = 11'd0;
            end else begin
                if (refusal)
                    model_refused = 1'b1;
                else if (clearing & data[11])
                    model_refused = 1'b0;
                if (pulse_framing)
                    model_framing = 1'b1;
                else if (clearing & data[8])
                    model_framing = 1'b0;
                if (pulse_axi_error)
                    model_axi_error = 1'b1;
                else if (clearing & data[9])
                    model_axi_error = 1'b0;
                if (11'd1024 < model_threshold)
                    model_free_low = 1'b1;
                else if (clearing & data[10])
                    model_free_low = 1'b0;
                if (request & ~abort & write & (addr == W_LOW_MARK))
                    model_threshold = data[10:0];
            end

            @(posedge clk);
            #1;
            if (force_error)
                release dut.bus_err;
            force_error = 1'b0;
            pulse_framing = 1'b0;
            pulse_axi_error = 1'b0;
        end
    endtask

    // bus idle, with the bridge holding its last address
    task automatic idle(input [9:0] held);
        cycle(1'b0, 1'b0, 1'b0, held, 32'd0, 1'b0, 1'b0, 1'b0);
    endtask

    task automatic reset_cycle;
        cycle(1'b1, 1'b0, 1'b0, 10'd0, 32'd0, 1'b0, 1'b0, 1'b0);
    endtask

    task automatic read(input [9:0] addr);
        cycle(1'b0, 1'b1, 1'b0, addr, 32'd0, 1'b0, 1'b0, 1'b0);
    endtask

    task automatic write(input [9:0] addr, input [31:0] data);
        cycle(1'b0, 1'b1, 1'b1, addr, data, 1'b0, 1'b0, 1'b0);
    endtask

    // a table access that waits, then is answered by paging
    task automatic table_access(input write, input [9:0] addr, input [31:0] data, input integer waits, input err);
        integer i;
        begin
            for (i = 0; i < waits; i = i + 1)
                cycle(1'b0, 1'b1, write, addr, data, 1'b0, 1'b0, $urandom % 2);
            cycle(1'b0, 1'b1, write, addr, data, 1'b0, 1'b1, err);
        end
    endtask

    // a table access that waits and is withdrawn, with or without an answer in its last cycle
    task automatic abandoned(input write, input [9:0] addr, input [31:0] data, input integer waits,
                             input answered, input err);
        integer i;
        begin
            for (i = 0; i < waits; i = i + 1)
                cycle(1'b0, 1'b1, write, addr, data, 1'b0, 1'b0, $urandom % 2);
            cycle(1'b0, 1'b1, write, addr, data, 1'b1, answered, err);
        end
    endtask

    // The directed steps give their own expectation, and the model must agree with it
    task automatic check_refused(input want, input [8*56-1:0] label);
        begin
            if (model_refused !== want) begin
                errors = errors + 1;
                $display("FAIL at %0t: model gives REFUSED %b, step expects %b (%0s)", $time, model_refused, want, label);
            end
            read(W_STATUS);
            if (bus_rdata[11] !== want) begin
                errors = errors + 1;
                $display("FAIL at %0t: %0s: REFUSED reads %b, expected %b", $time, label, bus_rdata[11], want);
            end
        end
    endtask

    task automatic check_status(input [31:0] want, input [8*56-1:0] label);
        begin
            if (status_word(model_refused, model_free_low, model_axi_error, model_framing) !== (want | {30'd0, power})) begin
                errors = errors + 1;
                $display("FAIL at %0t: model disagrees with the step (%0s)", $time, label);
            end
            read(W_STATUS);
            if (bus_rdata !== (want | {30'd0, power})) begin
                errors = errors + 1;
                $display("FAIL at %0t: %0s: STATUS reads 0x%08h, expected 0x%08h", $time, label, bus_rdata, want | {30'd0, power});
            end
        end
    endtask

    task automatic clear;
        write(W_STATUS, REFUSED);
    endtask

    task automatic finish;
        begin
            if (errors == 0)
                $display("refused unit: PASS");
            else begin
                $error("refused unit failed");
                $display("refused unit: FAIL (%0d errors)", errors);
            end
            $finish;
        end
    endtask

    initial begin
        $timeformat(-9, 0, " ns", 0);
        #400000;
        errors = errors + 1;
        $display("FAIL at %0t: timeout", $time);
        finish;
    end

    integer step;
    integer waits;
    integer choice;
    reg [9:0] held;
    reg [9:0] unlisted;
    reg [31:0] data;

    initial begin
        // reset value
        repeat (3) reset_cycle;
        idle(W_STATUS);
        check_refused(1'b0, "after reset");
        check_status(STATUS_BASE, "STATUS after reset");

        // refusal in the first cycle after reset, read in the next
        reset_cycle;
        read(10'd13);
        check_refused(1'b1, "refusal in the first cycle after reset");

        // reset wins over a refusal in the same cycle
        cycle(1'b1, 1'b1, 1'b0, 10'd13, 32'd0, 1'b0, 1'b0, 1'b0);
        check_refused(1'b0, "reset with a refusal in its cycle");
        cycle(1'b1, 1'b1, 1'b1, W_PT_ENTRY, 32'h8000_0000, 1'b0, 1'b1, 1'b1);
        check_refused(1'b0, "reset with a PT_ENTRY refusal in its cycle");
        read(10'd13);
        cycle(1'b1, 1'b1, 1'b1, W_RELEASE, 32'd5, 1'b0, 1'b1, 1'b1);
        check_refused(1'b0, "reset of a set REFUSED with a refusal");

        // an unlisted address held on an idle bus, error without an answer
        reset_cycle;
        repeat (4) idle(10'd13);
        idle(10'h3FF);
        check_refused(1'b0, "error without an answer on an idle bus");

        // clear with 1, and writes that do not clear
        write(10'd13, 32'hFFFF_FFFF);
        check_refused(1'b1, "unlisted write");
        write(W_STATUS, 32'd0);
        check_refused(1'b1, "cleared by writing 0");
        write(W_STATUS, ~REFUSED);
        check_refused(1'b1, "cleared by writing the other bits");
        clear;
        check_refused(1'b0, "not cleared by writing 1");
        clear;
        check_refused(1'b0, "set by a clear of a clear REFUSED");

        // every unlisted offset kind, read and written
        read(10'd14);
        check_refused(1'b1, "read of word 14");
        clear;
        write(10'h100, 32'd0);
        check_refused(1'b1, "write of word 256");
        clear;
        read(10'h3FF);
        check_refused(1'b1, "read of word 1023");
        clear;

        // listed accesses that are not refused
        write(W_ID, 32'hFFFF_FFFF);
        write(W_FREE_COUNT, 32'hFFFF_FFFF);
        write(W_RELEASE_COUNT, 32'hFFFF_FFFF);
        read(W_RELEASE);
        write(W_PT_INDEX, 32'd77);
        write(W_LOW_MARK, 32'd0);
        table_access(1'b1, W_PT_ENTRY, 32'h8000_0000, 0, 1'b0);
        table_access(1'b0, W_PT_ENTRY, 32'd0, 3, 1'b0);
        table_access(1'b1, W_PT_FILLED, 32'hFFFF, 2, 1'b0);
        table_access(1'b1, W_RELEASE, 32'd9, 1, 1'b0);
        check_refused(1'b0, "listed accesses answered without an error");

        // PT_ENTRY with VALID to a valid entry, paging answers with an error
        table_access(1'b1, W_PT_ENTRY, 32'h8000_0003, 0, 1'b1);
        check_refused(1'b1, "PT_ENTRY refused at once");
        clear;
        table_access(1'b1, W_PT_ENTRY, 32'h8003_0003, 4, 1'b1);
        check_refused(1'b1, "PT_ENTRY refused after waiting");
        clear;

        // RELEASE into a full list
        table_access(1'b1, W_RELEASE, 32'd12, 0, 1'b1);
        check_refused(1'b1, "RELEASE refused at once");
        clear;
        table_access(1'b1, W_RELEASE, 32'd1023, 2, 1'b1);
        check_refused(1'b1, "RELEASE refused after waiting");
        clear;

        // withdrawn accesses: an answer with an error in the last cycle sets, no answer does not
        abandoned(1'b1, W_PT_ENTRY, 32'h8000_0001, 3, 1'b0, 1'b1);
        check_refused(1'b0, "withdrawn PT_ENTRY write without an answer");
        abandoned(1'b1, W_RELEASE, 32'd4, 2, 1'b0, 1'b1);
        check_refused(1'b0, "withdrawn RELEASE without an answer");
        abandoned(1'b1, W_PT_ENTRY, 32'h8000_0001, 2, 1'b1, 1'b0);
        check_refused(1'b0, "withdrawn PT_ENTRY write taken in its last cycle");
        abandoned(1'b1, W_PT_ENTRY, 32'h8000_0001, 5, 1'b1, 1'b1);
        check_refused(1'b1, "withdrawn PT_ENTRY write refused in its last cycle");
        clear;
        abandoned(1'b1, W_RELEASE, 32'd4, 1, 1'b1, 1'b1);
        check_refused(1'b1, "withdrawn RELEASE refused in its last cycle");
        abandoned(1'b0, W_PT_FILLED, 32'd0, 3, 1'b0, 1'b1);
        check_refused(1'b1, "withdrawn read without an answer cleared it");
        clear;

        // the refusal wins over a clear in the same cycle
        check_refused(1'b0, "clear before the forced refusal");
        force_error = 1'b1;
        clear;
        check_refused(1'b1, "clear won over a refusal in its cycle");
        force_error = 1'b1;
        clear;
        check_refused(1'b1, "clear of a set REFUSED won over a refusal");
        clear;
        check_refused(1'b0, "clear after the forced refusal");

        // the other sticky fields beside REFUSED
        pulse_framing = 1'b1;
        idle(W_STATUS);
        pulse_axi_error = 1'b1;
        write(W_LOW_MARK, 32'd2047);
        write(W_LOW_MARK, 32'd0);
        check_status(STATUS_BASE | FRAMING | AXI_ERROR | FREE_LOW, "three sticky fields set");
        read(10'd13);
        check_status(STATUS_BASE | FRAMING | AXI_ERROR | FREE_LOW | REFUSED, "all four set");
        clear;
        check_status(STATUS_BASE | FRAMING | AXI_ERROR | FREE_LOW, "REFUSED cleared alone");
        pulse_framing = 1'b1;
        table_access(1'b1, W_RELEASE, 32'd1, 1, 1'b1);
        check_status(STATUS_BASE | FRAMING | AXI_ERROR | FREE_LOW | REFUSED, "refusal beside FRAMING set");
        write(W_STATUS, FRAMING);
        check_status(STATUS_BASE | AXI_ERROR | FREE_LOW | REFUSED, "FRAMING cleared alone");
        write(W_STATUS, AXI_ERROR);
        check_status(STATUS_BASE | FREE_LOW | REFUSED, "AXI_ERROR cleared alone");
        write(W_STATUS, FREE_LOW);
        check_status(STATUS_BASE | REFUSED, "FREE_LOW cleared alone");
        pulse_axi_error = 1'b1;
        write(W_STATUS, REFUSED | FRAMING);
        check_status(STATUS_BASE | AXI_ERROR, "REFUSED and FRAMING cleared together");
        write(W_STATUS, AXI_ERROR);

        // kept through OFF, UP and DOWN, and set in each
        read(10'd13);
        power = 2'd3;
        idle(W_STATUS);
        power = 2'd0;
        repeat (3) idle(W_STATUS);
        check_status(STATUS_BASE | REFUSED, "REFUSED in OFF");
        clear;
        read(10'd14);
        check_status(STATUS_BASE | REFUSED, "refused in OFF");
        power = 2'd1;
        idle(W_STATUS);
        check_status(STATUS_BASE | REFUSED, "REFUSED in UP");
        power = 2'd2;
        idle(W_STATUS);
        check_status(STATUS_BASE | REFUSED, "REFUSED back in ON");
        clear;

        // random traffic, every answer and every STATUS read checked against the model
        refusals_while_clear = 0;
        clears_taken = 0;
        clears_lost = 0;
        resets_over_refusal = 0;
        abandoned_refusals = 0;
        errors_unanswered = 0;
        reads_set = 0;
        held = W_STATUS;
        for (step = 0; step < 3000; step = step + 1) begin
            unlisted = 10'd13 + ($urandom % 1011);
            waits = $urandom % 4;
            choice = $urandom % 24;
            if ($urandom % 4 == 0)
                pulse_framing = 1'b1;
            if ($urandom % 6 == 0)
                pulse_axi_error = 1'b1;
            if ($urandom % 16 == 0)
                power = $urandom % 4;
            case (choice)
                0:          cycle(1'b1, $urandom % 2, $urandom % 2, unlisted, $urandom, 1'b0, 1'b0, 1'b0);
                1:          reset_cycle;
                2, 3:       begin read(unlisted); held = unlisted; end
                4:          begin write(unlisted, $urandom); held = unlisted; end
                5:          begin table_access(1'b1, W_PT_ENTRY, $urandom | 32'h8000_0000, waits, $urandom % 2); held = W_PT_ENTRY; end
                6:          begin table_access(1'b1, W_RELEASE, $urandom, waits, $urandom % 2); held = W_RELEASE; end
                7:          begin abandoned(1'b1, W_PT_ENTRY, $urandom, waits, $urandom % 2, $urandom % 2); held = W_PT_ENTRY; end
                8:          begin abandoned(1'b1, W_RELEASE, $urandom, waits, $urandom % 2, $urandom % 2); held = W_RELEASE; end
                9:          begin table_access($urandom % 2, W_PT_FILLED, $urandom, waits, 1'b0); held = W_PT_FILLED; end
                10:         begin abandoned(1'b0, W_PT_ENTRY, 32'd0, waits + 1, 1'b0, 1'b1); held = W_PT_ENTRY; end
                11, 12:     begin write(W_STATUS, $urandom); held = W_STATUS; end
                13, 14:     begin clear; held = W_STATUS; end
                15:         begin force_error = 1'b1; write(W_STATUS, $urandom | (($urandom % 2) ? REFUSED : 32'd0)); held = W_STATUS; end
                16:         begin data = $urandom % 10; held = (data == 9) ? W_RELEASE_COUNT : data[9:0]; read(held); end
                17:         begin write(W_ID + 10'($urandom % 2) * W_FREE_COUNT, $urandom); held = W_ID; end
                18, 19, 20: idle(held);
                default:    begin read(W_STATUS); held = W_STATUS; end
            endcase
        end
        $display("random part: %0d refusals of a clear REFUSED, %0d clears taken, %0d clears lost to a refusal, %0d resets over a refusal, %0d withdrawn accesses refused, %0d errors unanswered, %0d reads of REFUSED set",
                 refusals_while_clear, clears_taken, clears_lost, resets_over_refusal, abandoned_refusals, errors_unanswered, reads_set);
        if (refusals_while_clear < 50 || clears_taken < 50 || clears_lost < 20 || resets_over_refusal < 10
            || abandoned_refusals < 20 || errors_unanswered < 50 || reads_set < 50) begin
            errors = errors + 1;
            $display("FAIL at %0t: random part too thin", $time);
        end

        finish;
    end

endmodule
