// ============================================================
// mtd_merge_output.v : report port register and CPI reports
// ============================================================

module mtd_merge_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    // stream from the last merge stage
    input  wire        in_valid,
    input  wire [47:0] in_data,
    output wire        in_ready,

    // skipped CPIs
    input  wire        skip_flag,
    output reg         report_taken,

    // report port
    output wire        rpt_valid,
    output wire [47:0] rpt_data,
    input  wire        rpt_ready
);

    localparam [15:0] COUNT_MAX = 16'hFFFF;

    reg [5:0]  sequence_number;
    reg [15:0] detections;
    reg        skip_used;

    // port clock
    // The port's registers change only while a word is offered, held in
    // the head or held in the skid register.
    wire port_clk;
    wire port_busy;

    mtd_clock_gate u_gate_port (
        .clk         (clk),
        .enable      (in_valid | port_busy),
        .test_enable (test_enable),
        .clk_gated   (port_clk)
    );

    wire accept    = in_valid & in_ready;
    wire is_marker = in_data[47];

    // skip_flag falls two cycles after the take, and another report can
    // follow in the next cycle, so the flag goes on the first take alone.
    wire skip_mark = skip_flag & ~skip_used;

    // a marker becomes the end-of-CPI report
    wire [47:0] cpi_report = {1'b1, in_data[46], skip_mark, 1'b0, in_data[43:40], 6'd0, in_data[33:22], sequence_number, detections};
    wire [47:0] word       = is_marker ? cpi_report : in_data;

    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_number <= 6'd0;
            detections      <= 16'd0;
        end else if (accept) begin
            if (is_marker) begin
                sequence_number <= sequence_number + 6'd1;
                detections      <= 16'd0;
            end else if (detections != COUNT_MAX) begin
                detections <= detections + 16'd1;
            end
        end
    end

    // taken reports, back to the timing unit a cycle later
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_taken <= 1'b0;
            skip_used    <= 1'b0;
        end else begin
            report_taken <= accept & is_marker;
            skip_used    <= skip_flag & (skip_used | (accept & is_marker));
        end
    end

    // The port register is the head of a two-entry buffer, so rpt_ready
    // only steers the head load and the upstream ready stays registered.
    mtd_merge_skid #(
        .WIDTH (48)
    ) u_port (
        .clk         (clk),
        .stage_clk   (port_clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .in_valid    (in_valid),
        .in_data     (word),
        .in_ready    (in_ready),
        .head_valid  (rpt_valid),
        .head_data   (rpt_data),
        .pop         (rpt_ready),
        .busy        (port_busy)
    );

endmodule
