// ============================================================
// mtd_sram_tb.sv : bank select of the split SRAM wrapper
// ============================================================

`timescale 1ns/1ps

module mtd_sram_tb;

    localparam int WORDS       = 2048;
    localparam int ERROR_LIMIT = 20;
    localparam int POOL_SIZE   = 16;
    localparam int RANDOM_OPS  = 4000;

    // ------------------------------------------------------------
    // Wrapper
    // ------------------------------------------------------------
    logic        clk        = 1'b0;
    logic        enable     = 1'b0;
    logic        write      = 1'b0;
    logic [10:0] address    = 11'd0;
    logic [63:0] write_data = 64'd0;
    logic [63:0] write_mask = 64'd0;
    wire  [63:0] read_data;

    mtd_sram dut (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .write_mask (write_mask),
        .read_data  (read_data)
    );

    // ------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------
    real    period_ns;
    longint cycle = 0;

    initial begin
        period_ns = 9.803;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            $display("clk period %0.3f ns", period_ns);
        end
    end

    always begin
        #(period_ns / 2.0);
        clk = ~clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------
    // Reference and bookkeeping
    // ------------------------------------------------------------
    logic [63:0] reference [WORDS];
    logic [63:0] expected;
    logic        read_seen = 1'b0;
    logic        last_read_bank;
    logic        last_write_bank;
    logic        last_was_write;

    string test_name = "directed";
    string phase     = "";
    int    errors    = 0;
    int    checks    = 0;
    int    checks_other_bank = 0;
    int    checks_same_bank  = 0;
    int    checks_idle       = 0;
    int    reads             = 0;

    int unsigned state = 32'h1234_5678;

    function automatic int unsigned next_random();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic logic [63:0] random_word();
        return {next_random(), next_random()};
    endfunction

    function automatic void fail(input string message);
        errors++;
        $display("BENCH ERROR at %0.1f ns, cycle %0d, %s: %s", $realtime, cycle, phase, message);
        if (errors >= ERROR_LIMIT) begin
            $display("BENCH FAIL: %0d errors in %s", errors, test_name);
            $finish;
        end
    endfunction

    // ------------------------------------------------------------
    // One cycle
    // ------------------------------------------------------------
    // Inputs change after the falling edge, the wrapper takes them at the
    // rising edge, and the read data is checked at the next falling edge.
    task automatic cycle_op(input logic op_enable, input logic op_write, input logic [10:0] op_address,
                            input logic [63:0] op_data, input logic [63:0] op_mask);
        enable     = op_enable;
        write      = op_write;
        address    = op_address;
        write_data = op_data;
        write_mask = op_mask;

        @(posedge clk);
        last_was_write = 1'b0;
        if (op_enable && op_write) begin
            reference[op_address] = (reference[op_address] & ~op_mask) | (op_data & op_mask);
            last_was_write  = 1'b1;
            last_write_bank = op_address[10];
        end else if (op_enable) begin
            expected       = reference[op_address];
            last_read_bank = op_address[10];
            read_seen      = 1'b1;
            reads++;
        end

        @(negedge clk);
        if (read_seen) begin
            checks++;
            if (last_was_write && last_write_bank != last_read_bank) begin
                checks_other_bank++;
            end else if (last_was_write) begin
                checks_same_bank++;
            end else if (!op_enable) begin
                checks_idle++;
            end
            if (read_data !== expected) begin
                fail($sformatf("read data %h, expected %h (last read in bank %0d)",
                               read_data, expected, last_read_bank));
            end
        end
    endtask

    task automatic write_word(input logic [10:0] op_address, input logic [63:0] op_data,
                              input logic [63:0] op_mask = {64{1'b1}});
        cycle_op(1'b1, 1'b1, op_address, op_data, op_mask);
    endtask

    task automatic read_word(input logic [10:0] op_address);
        cycle_op(1'b1, 1'b0, op_address, random_word(), random_word());
    endtask

    // Address, write and mask move while the wrapper is not enabled
    task automatic idle();
        cycle_op(1'b0, 1'(next_random()), 11'(next_random()), random_word(), random_word());
    endtask

    // ------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------
    // No reset reaches the wrapper, so the first enabled cycles come
    // straight after power-up, and writes to both macros precede the
    // first read.
    task automatic power_up();
        phase = "power-up";
        repeat (3) idle();
        write_word(11'h405, random_word());
        write_word(11'h005, random_word());
        read_word(11'h405);
        write_word(11'h005, random_word());
        write_word(11'h405, random_word());
        idle();
        read_word(11'h005);
        write_word(11'h405, random_word());
        write_word(11'h005, random_word());
        idle();
        read_word(11'h405);
        read_word(11'h005);
    endtask

    // A read, then writes to the other macro and to its own, then idle
    // cycles, with the read data checked in each cycle up to the next read.
    task automatic read_then_writes();
        logic [10:0] read_address;
        logic [10:0] other_address;
        phase = "read then writes";
        for (int round = 0; round < 8; round++) begin
            read_address  = {round[0], 10'(next_random())};
            other_address = {~read_address[10], read_address[9:0]};
            write_word(read_address, random_word());
            write_word(other_address, random_word());
            read_word(read_address);
            for (int step = 0; step < 3; step++) begin
                write_word({~read_address[10], 10'(next_random())}, random_word());
            end
            write_word(other_address, random_word());
            write_word(read_address, random_word());
            write_word({read_address[10], 10'(next_random())}, random_word(), random_word());
            write_word(other_address, random_word(), random_word());
            repeat (2) idle();
            read_word(read_address);
        end
    endtask

    // Reads that switch macros, back to back and with a write between
    task automatic alternating_reads();
        logic [10:0] low;
        logic [10:0] high;
        phase = "alternating reads";
        for (int offset = 0; offset < 4; offset++) begin
            low  = 11'(11'h0a5 + offset);
            high = low | 11'h400;
            write_word(low, random_word());
            write_word(high, random_word());
        end
        for (int offset = 0; offset < 4; offset++) begin
            low  = 11'(11'h0a5 + offset);
            high = low | 11'h400;
            read_word(low);
            read_word(high);
        end
        for (int offset = 3; offset >= 0; offset--) begin
            low  = 11'(11'h0a5 + offset);
            high = low | 11'h400;
            read_word(high);
            read_word(low);
        end
        for (int offset = 0; offset < 4; offset++) begin
            low  = 11'(11'h0a5 + offset);
            high = low | 11'h400;
            read_word(low);
            write_word(high, random_word());
            read_word(high);
            write_word(low, random_word());
        end
    endtask

    // Masked writes in both macros, each read back after a write to the
    // other macro
    task automatic write_masks();
        logic [63:0] masks [12];
        logic [10:0] target;
        phase = "write masks";
        masks = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0000_0000_0000, 64'h0000_0000_FFFF_FFFF,
                  64'hFFFF_FFFF_0000_0000, 64'h00FF_00FF_00FF_00FF, 64'hFF00_FF00_FF00_FF00,
                  64'h5555_5555_5555_5555, 64'hAAAA_AAAA_AAAA_AAAA, 64'h0000_0000_0000_0001,
                  64'h8000_0000_0000_0000, 64'hFF00_0000_0000_0000, 64'h0000_0000_0000_00FF};
        for (int bank = 0; bank < 2; bank++) begin
            target = {bank[0], 10'h2c3};
            write_word(target, random_word());
            write_word({~target[10], target[9:0]}, random_word());
            foreach (masks[index]) begin
                write_word(target, random_word(), masks[index]);
                write_word({~target[10], target[9:0]}, random_word(), masks[index]);
                read_word(target);
                write_word(target, random_word(), ~masks[index]);
                write_word({~target[10], target[9:0]}, random_word(), ~masks[index]);
                read_word(target);
                read_word({~target[10], target[9:0]});
            end
        end
    endtask

    // Reads, masked writes and idle cycles drawn over a small address pool
    // with the same low address bits in both macros
    task automatic random_mix();
        logic [10:0] pool [POOL_SIZE];
        logic [10:0] target;
        int unsigned choice;
        phase = "random mix";
        for (int index = 0; index < POOL_SIZE; index++) begin
            pool[index] = {index[0], 10'(index / 2 * 97 + 13)};
            write_word(pool[index], random_word());
        end
        for (int op = 0; op < RANDOM_OPS; op++) begin
            target = pool[next_random() % POOL_SIZE];
            choice = next_random() % 10;
            if (choice < 4) begin
                read_word(target);
            end else if (choice < 8) begin
                write_word(target, random_word(), random_word());
            end else begin
                idle();
            end
        end
    endtask

    // ------------------------------------------------------------
    // Run
    // ------------------------------------------------------------
    initial begin
        void'($value$plusargs("test=%s", test_name));
        @(negedge clk);

        power_up();
        read_then_writes();
        alternating_reads();
        write_masks();
        random_mix();

        $display("%0d reads, %0d read data checks: %0d across writes to the other macro, %0d to the same macro, %0d idle",
                 reads, checks, checks_other_bank, checks_same_bank, checks_idle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in %s", errors, test_name);
        end
        $finish;
    end

endmodule
