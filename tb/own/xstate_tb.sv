// ============================================================
// xstate_tb.sv : four-state reset and standby runs of the top
// ============================================================

`timescale 1ns/1ps

`define POWER_CUT(part) \
    force dut.part.rpt_valid    = 1'bx; \
    force dut.part.rpt_data     = {48{1'bx}}; \
    force dut.part.sts_idle     = 1'bx; \
    force dut.part.sts_ready    = 1'bx; \
    force dut.part.sts_learning = 1'bx; \
    force dut.part.sts_dropped  = {8{1'bx}}; \
    force dut.part.scan_out     = {PART_CHAINS{1'bx}};

`define POWER_BACK(part) \
    release dut.part.rpt_valid; \
    release dut.part.rpt_data; \
    release dut.part.sts_idle; \
    release dut.part.sts_ready; \
    release dut.part.sts_learning; \
    release dut.part.sts_dropped; \
    release dut.part.scan_out;

module xstate_tb;

    localparam real    CLK_NS      = 11.347;
    localparam real    RING_NS     = 40.0;
    localparam integer RING_BITS   = 480;
    localparam integer CELLS       = 4;
    localparam integer CELL_CYCLES = 68;
    localparam integer WINDOW_SIDE = 12;
    localparam integer CPI_PULSES  = 8;
    localparam integer TOP_CHAINS  = 8;
    localparam integer PART_CHAINS = 9;
    localparam integer SCAN_BITS   = TOP_CHAINS + 4 * PART_CHAINS;

    // Cycles from the host stall to the third cut, set so that the markers
    // of partitions 0 to 2 lie between the partition and its merge stage.
    localparam integer MARKER_WAIT = 32;

    logic        clk          = 1'b0;
    logic        ring_clk     = 1'b0;
    logic        rst_n;
    logic        ring_rst_n;
    logic        smp_lo_valid = 1'b0;
    logic [15:0] smp_lo_i     = 16'd0;
    logic [15:0] smp_lo_q     = 16'd0;
    logic        smp_hi_valid = 1'b0;
    logic [15:0] smp_hi_i     = 16'd0;
    logic [15:0] smp_hi_q     = 16'd0;
    logic        smp_pulse    = 1'b0;
    logic [11:0] smp_azimuth  = 12'd0;
    logic        rpt_ready    = 1'b1;
    logic        ring_in      = 1'b0;
    logic        ring_en      = 1'b0;
    logic        ring_load    = 1'b0;
    logic        pwr_mtd_ok   = 1'b1;
    wire         rpt_valid;
    wire  [47:0] rpt_data;
    wire         ring_out;
    wire  [SCAN_BITS-1:0] scan_out;

    mtd_top dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .smp_lo_valid (smp_lo_valid),
        .smp_lo_i     (smp_lo_i),
        .smp_lo_q     (smp_lo_q),
        .smp_hi_valid (smp_hi_valid),
        .smp_hi_i     (smp_hi_i),
        .smp_hi_q     (smp_hi_q),
        .smp_pulse    (smp_pulse),
        .smp_azimuth  (smp_azimuth),
        .rpt_valid    (rpt_valid),
        .rpt_data     (rpt_data),
        .rpt_ready    (rpt_ready),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .ring_in      (ring_in),
        .ring_en      (ring_en),
        .ring_load    (ring_load),
        .ring_out     (ring_out),
        .scan_clk     (1'b0),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      ({SCAN_BITS{1'b0}}),
        .scan_out     (scan_out),
        .pwr_mtd_ok   (pwr_mtd_ok)
    );

    always #(CLK_NS / 2) clk = ~clk;
    always #(RING_NS / 2) ring_clk = ~ring_clk;

    // ------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------

    integer reports_taken = 0;
    integer cpi_reports   = 0;
    integer cuts          = 0;
    integer pulses_sent   = 0;

    always @(posedge clk) begin
        if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
            reports_taken <= reports_taken + 1;
            if (rpt_data[47] === 1'b1) begin
                cpi_reports <= cpi_reports + 1;
            end
        end
    end

    // reports that left a partition in the last four cycles, so are still
    // in the output register or the isolation pipeline
    wire  [3:0]  detections_out = {
        dut.u_part3.rpt_valid & ~dut.u_part3.rpt_data[47],
        dut.u_part2.rpt_valid & ~dut.u_part2.rpt_data[47],
        dut.u_part1.rpt_valid & ~dut.u_part1.rpt_data[47],
        dut.u_part0.rpt_valid & ~dut.u_part0.rpt_data[47]
    };
    wire  [3:0]  markers_out = {
        dut.u_part3.rpt_valid & dut.u_part3.rpt_data[47],
        dut.u_part2.rpt_valid & dut.u_part2.rpt_data[47],
        dut.u_part1.rpt_valid & dut.u_part1.rpt_data[47],
        dut.u_part0.rpt_valid & dut.u_part0.rpt_data[47]
    };
    logic [15:0] detections_recent = 16'd0;
    logic [15:0] markers_recent    = 16'd0;

    always @(posedge clk) begin
        detections_recent <= {detections_recent[11:0], detections_out};
        markers_recent    <= {markers_recent[11:0], markers_out};
    end

    // ------------------------------------------------------------
    // Power
    // ------------------------------------------------------------

    // VDD_MTD goes with pwr_mtd_ok, so every partition output is unknown
    // from the fall to the rise.
    task automatic power_cut();
        $display("XSTATE cut %0d at %0t: %0d detections and %0d markers in flight", cuts + 1, $time,
                 $countones(detections_recent), $countones(markers_recent));
        pwr_mtd_ok = 1'b0;
        `POWER_CUT(u_part0)
        `POWER_CUT(u_part1)
        `POWER_CUT(u_part2)
        `POWER_CUT(u_part3)
        cuts = cuts + 1;
    endtask

    task automatic power_back();
        `POWER_BACK(u_part0)
        `POWER_BACK(u_part1)
        `POWER_BACK(u_part2)
        `POWER_BACK(u_part3)
        pwr_mtd_ok = 1'b1;
    endtask

    // ------------------------------------------------------------
    // Ring
    // ------------------------------------------------------------

    function automatic logic [RING_BITS-1:0] ring_image(input int range_last);
        logic [RING_BITS-1:0] image;
        image          = '0;
        image[19:10]   = range_last[9:0];
        image[35:28]   = 8'd255;
        image[73:68]   = 6'd16;
        image[79:74]   = 6'd8;
        image[83:80]   = 4'd2;
        image[91:84]   = 8'd48;
        image[107:92]  = 16'd64;
        return image;
    endfunction

    task automatic ring_write(input logic [RING_BITS-1:0] image);
        for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
            @(negedge ring_clk);
            ring_in = image[bit_index];
            ring_en = 1'b1;
        end
        @(negedge ring_clk);
        ring_en   = 1'b0;
        ring_load = 1'b1;
        @(negedge ring_clk);
        ring_load = 1'b0;
        repeat (16) @(negedge ring_clk);
    endtask

    task automatic ring_read();
        for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
            @(negedge ring_clk);
            ring_in = 1'b0;
            ring_en = 1'b1;
        end
        @(negedge ring_clk);
        ring_en = 1'b0;
    endtask

    // ------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // one pulse of CELLS cells, 68 cycles apart, and time for the void cells
    task automatic send_pulse(input int azimuth, input int seed);
        @(negedge clk);
        smp_pulse   = 1'b1;
        smp_azimuth = azimuth[11:0];
        pulses_sent = pulses_sent + 1;
        @(negedge clk);
        smp_pulse = 1'b0;
        for (int range_cell = 0; range_cell < CELLS; range_cell++) begin
            wait_cycles(CELL_CYCLES - 1);
            smp_lo_valid = 1'b1;
            smp_hi_valid = 1'b1;
            smp_lo_i     = 16'(seed * 31 + range_cell * 7);
            smp_lo_q     = 16'(seed * 17 - range_cell * 5);
            smp_hi_i     = 16'(seed * 13 + range_cell);
            smp_hi_q     = 16'(range_cell * 3 - seed);
            @(negedge clk);
            smp_lo_valid = 1'b0;
            smp_hi_valid = 1'b0;
        end
        wait_cycles((WINDOW_SIDE + 3) * CELL_CYCLES);
    endtask

    task automatic send_cpi(input int cpi);
        for (int pulse = 0; pulse < CPI_PULSES; pulse++) begin
            send_pulse(cpi * 16, cpi * 8 + pulse);
        end
    endtask

    // ------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------

    string  test;
    string  dump_file;
    integer dump_depth;

    initial begin
        if (!$value$plusargs("test=%s", test) || !$value$plusargs("dump=%s", dump_file) ||
            !$value$plusargs("dump_depth=%d", dump_depth)) begin
            $display("XSTATE ERROR missing +test, +dump or +dump_depth");
            $finish;
        end

        // Both resets start unknown and fall at once, as at power-up.
        #1;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #200;
        $dumpfile(dump_file);
        $dumpvars(dump_depth, dut);
        $display("XSTATE check from %0t", $time);
        #103.3;
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;

        if (test == "reset") begin
            wait_cycles(3000);
        end else if (test == "standby") begin
            wait_cycles(100);
            ring_write(ring_image(CELLS - 1));
            send_cpi(0);
            send_cpi(1);

            // Each cut waits for a pulse start of the CPI beside it: pulse p
            // of CPI c is pulse 8c + p + 1 of the run.

            // unannounced cut while the host stalls and a burst is in flight
            fork
                send_cpi(2);
                begin
                    wait (pulses_sent == 20);
                    rpt_ready = 1'b0;
                    wait_cycles(14);
                    @(posedge clk);
                    #3.3;
                    power_cut();
                    wait_cycles(200);
                    rpt_ready = 1'b1;
                    wait_cycles(400);
                    ring_write(ring_image(CELLS - 1));
                    ring_read();
                    wait_cycles(200);
                    power_back();
                end
            join

            // cut just before an edge with the host taking every report
            fork
                send_cpi(3);
                begin
                    wait (pulses_sent == 30);
                    wait_cycles(9);
                    @(posedge clk);
                    #(CLK_NS - 0.05);
                    power_cut();
                    wait_cycles(120);
                    power_back();
                end
            join

            // cut as the markers of a CPI leave, with the host stalled
            fork
                send_cpi(4);
                begin
                    wait (pulses_sent == 40);
                    wait_cycles((CELLS + WINDOW_SIDE) * CELL_CYCLES - 20);
                    rpt_ready = 1'b0;
                    wait_cycles(MARKER_WAIT);
                    @(posedge clk);
                    #7.1;
                    power_cut();
                    wait_cycles(1500);
                    power_back();
                    wait_cycles(200);
                    rpt_ready = 1'b1;
                end
            join

            send_cpi(5);
            wait_cycles(3000);
            ring_read();
        end else begin
            $display("XSTATE ERROR unknown test %s", test);
            $finish;
        end

        $display("XSTATE %0d reports taken, %0d end-of-CPI reports, %0d cuts", reports_taken, cpi_reports, cuts);
        $display("XSTATE DONE at %0t", $time);
        $dumpflush;
        $finish;
    end

endmodule
