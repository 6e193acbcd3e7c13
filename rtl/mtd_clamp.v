// ============================================================
// mtd_clamp.v : partition output clamps and isolation pipeline
// ============================================================

module mtd_clamp (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clamp_close,
    input  wire        flush,
    input  wire        test_mode,
    input  wire        test_enable,
    input  wire        isolation_enable,

    // partition outputs
    input  wire        rpt_valid,
    input  wire [47:0] rpt_data,
    input  wire        sts_idle,
    input  wire        sts_ready,
    input  wire        sts_learning,
    input  wire [7:0]  sts_dropped,
    input  wire [8:0]  scan_out,

    // after the third register
    output wire        report_valid,
    output wire [47:0] report_data,
    output wire        idle,
    output wire        ready,
    output wire        learning,
    output wire [7:0]  dropped,

    // scan chain outputs
    output wire [8:0]  scan_out_gated
);

    wire        clamp_open = ~clamp_close;
    wire        clamped_valid;
    wire [47:0] clamped_data;
    wire        clamped_idle;
    wire        clamped_ready;
    wire        clamped_learning;
    wire [7:0]  clamped_dropped;
    wire [8:0]  clamped_scan;

    // ------------------------------------------------------------
    // Clamps, idle 0
    // ------------------------------------------------------------

    sg13g2_and2_1 u_clamp_valid (
        .A (rpt_valid),
        .B (clamp_open),
        .X (clamped_valid)
    );

    sg13g2_and2_1 u_clamp_data [47:0] (
        .A (rpt_data),
        .B (clamp_open),
        .X (clamped_data)
    );

    sg13g2_and2_1 u_clamp_ready (
        .A (sts_ready),
        .B (clamp_open),
        .X (clamped_ready)
    );

    sg13g2_and2_1 u_clamp_learning (
        .A (sts_learning),
        .B (clamp_open),
        .X (clamped_learning)
    );

    sg13g2_and2_1 u_clamp_dropped [7:0] (
        .A (sts_dropped),
        .B (clamp_open),
        .X (clamped_dropped)
    );

    sg13g2_and2_1 u_clamp_scan [8:0] (
        .A (scan_out),
        .B (clamp_open),
        .X (clamped_scan)
    );

    // ------------------------------------------------------------
    // Clamp, idle 1
    // ------------------------------------------------------------

    sg13g2_or2_1 u_clamp_idle (
        .A (sts_idle),
        .B (clamp_close),
        .X (clamped_idle)
    );

    assign scan_out_gated = clamped_scan & {9{test_mode}};

    // ------------------------------------------------------------
    // Isolation pipeline
    // ------------------------------------------------------------

    // Three stages, one more than the power-good synchronizer, so that a
    // report caught by a closing clamp is still in the pipeline when the
    // synchronized power-good falls and the flush drops it.
    wire isolation_clk;

    mtd_clock_gate u_gate_isolation (
        .clk         (clk),
        .enable      (isolation_enable),
        .test_enable (test_enable),
        .clk_gated   (isolation_clk)
    );

    reg        valid_stage1;
    reg        valid_stage2;
    reg        valid_stage3;
    reg [47:0] data_stage1;
    reg [47:0] data_stage2;
    reg [47:0] data_stage3;
    reg [10:0] status_stage1;
    reg [10:0] status_stage2;
    reg [10:0] status_stage3;

    wire [10:0] status_clamped = {clamped_dropped, clamped_learning, clamped_ready, clamped_idle};

    always @(posedge isolation_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage1 <= 1'b0;
            valid_stage2 <= 1'b0;
            valid_stage3 <= 1'b0;
        end else begin
            valid_stage1 <= clamped_valid & ~flush;
            valid_stage2 <= valid_stage1 & ~flush;
            valid_stage3 <= valid_stage2 & ~flush;
        end
    end

    always @(posedge isolation_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_stage1 <= 48'd0;
            data_stage2 <= 48'd0;
            data_stage3 <= 48'd0;
        end else begin
            data_stage1 <= clamped_data;
            data_stage2 <= data_stage1;
            data_stage3 <= data_stage2;
        end
    end

    always @(posedge isolation_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_stage1 <= 11'b00000000001;
            status_stage2 <= 11'b00000000001;
            status_stage3 <= 11'b00000000001;
        end else begin
            status_stage1 <= status_clamped;
            status_stage2 <= status_stage1;
            status_stage3 <= status_stage2;
        end
    end

    assign report_valid = valid_stage3;
    assign report_data  = data_stage3;
    assign idle         = status_stage3[0];
    assign ready        = status_stage3[1];
    assign learning     = status_stage3[2];
    assign dropped      = status_stage3[10:3];

endmodule
