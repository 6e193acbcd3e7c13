// ============================================================
// scan_top_tb.sv : scan flush of the stitched top
// ============================================================

`timescale 1ns/1ps

module scan_top_tb;

    localparam integer TOP_CHAINS  = 8;
    localparam integer PART_CHAINS = 9;
    localparam integer PARTITIONS  = 4;
    localparam integer WIDTH       = TOP_CHAINS + PARTITIONS * PART_CHAINS;
    localparam integer MAX_CYCLES  = 16384;
    localparam real    HALF_NS     = 25.0;

    logic             scan_clk  = 1'b0;
    logic [WIDTH-1:0] scan_in   = '0;
    wire  [WIDTH-1:0] scan_out;
    logic [WIDTH-1:0] stimulus [0:MAX_CYCLES-1];

    // ------------------------------------------------------------
    // Design, shift mode
    // ------------------------------------------------------------

    mtd_top dut (
        .clk          (1'b0),
        .rst_n        (1'b1),
        .smp_lo_valid (1'b0),
        .smp_lo_i     (16'd0),
        .smp_lo_q     (16'd0),
        .smp_hi_valid (1'b0),
        .smp_hi_i     (16'd0),
        .smp_hi_q     (16'd0),
        .smp_pulse    (1'b0),
        .smp_azimuth  (12'd0),
        .rpt_valid    (),
        .rpt_data     (),
        .rpt_ready    (1'b0),
        .ring_clk     (1'b0),
        .ring_rst_n   (1'b1),
        .ring_in      (1'b0),
        .ring_en      (1'b0),
        .ring_load    (1'b0),
        .ring_out     (),
        .scan_clk     (scan_clk),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .pwr_mtd_ok   (1'b1)
    );

    // ------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------

    // Inputs change after the falling edge and every output is sampled
    // just before the next rising edge, so sample t holds the bit that
    // entered at cycle t minus the chain length.
    string  stimulus_file;
    string  samples_file;
    integer cycles;
    integer samples;
    integer cycle;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) ||
            !$value$plusargs("samples=%s", samples_file) ||
            !$value$plusargs("cycles=%d", cycles)) begin
            $display("SCAN ERROR missing +stimulus, +samples or +cycles");
            $finish;
        end
        if (cycles > MAX_CYCLES) begin
            $display("SCAN ERROR %0d cycles, at most %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $readmemb(stimulus_file, stimulus, 0, cycles - 1);
        samples = $fopen(samples_file, "w");

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #(HALF_NS);
            $fdisplay(samples, "%b", scan_out);
            scan_clk = 1'b1;
            #(HALF_NS);
            scan_clk = 1'b0;
        end

        $fclose(samples);
        $display("SCAN DONE %0d cycles", cycles);
        $finish;
    end

endmodule
