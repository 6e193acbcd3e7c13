// ============================================================
// scan_part_tb.sv : scan flush of the stitched partition
// ============================================================

`timescale 1ns/1ps

module scan_part_tb;

    localparam integer WIDTH      = 9;
    localparam integer MAX_CYCLES = 16384;
    localparam real    HALF_NS    = 25.0;

    logic             scan_clk  = 1'b0;
    logic [WIDTH-1:0] scan_in   = '0;
    wire  [WIDTH-1:0] scan_out;
    logic [WIDTH-1:0] stimulus [0:MAX_CYCLES-1];

    // ------------------------------------------------------------
    // Design, shift mode
    // ------------------------------------------------------------

    // the top's clock gate passes scan_clk to the partition in shift
    mtd_part dut (
        .clk             (scan_clk),
        .rst_n           (1'b1),
        .test_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .seg_valid       (1'b0),
        .seg_kind        (2'd0),
        .seg_range       (10'd0),
        .seg_void        (1'b0),
        .seg_i           (16'd0),
        .seg_q           (16'd0),
        .seg_pulse       (3'd0),
        .seg_azimuth     (12'd0),
        .seg_fresh       (1'b0),
        .cfg_index       (2'd0),
        .cfg_map_on      (6'd0),
        .cfg_map_off     (6'd0),
        .cfg_learn_scans (4'd0),
        .cfg_cfar_scale  (8'd0),
        .cfg_cfar_floor  (16'd0),
        .rpt_valid       (),
        .rpt_data        (),
        .rpt_stop        (1'b0),
        .sts_idle        (),
        .sts_ready       (),
        .sts_learning    (),
        .sts_dropped     ()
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
