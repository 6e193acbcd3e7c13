// ============================================================
// mtd_beam_select.v : beam choice from the sector table
// ============================================================

module mtd_beam_select (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // cell from the timing unit
    input  wire         cell_load,
    input  wire         cell_void,
    input  wire [9:0]   cell_range,
    input  wire [4:0]   sector,

    // active sector table
    input  wire [319:0] switch_range,

    // both beams
    input  wire         lo_valid,
    input  wire [15:0]  lo_i,
    input  wire [15:0]  lo_q,
    input  wire         hi_valid,
    input  wire [15:0]  hi_i,
    input  wire [15:0]  hi_q,

    // selected sample
    output reg  [15:0]  select_i,
    output reg  [15:0]  select_q
);

    wire [9:0] sector_switch = switch_range[sector * 10 +: 10];
    wire       use_high      = cell_range < sector_switch;

    // a beam without its valid counts as 0
    wire [15:0] high_i = hi_valid ? hi_i : 16'd0;
    wire [15:0] high_q = hi_valid ? hi_q : 16'd0;
    wire [15:0] low_i  = lo_valid ? lo_i : 16'd0;
    wire [15:0] low_q  = lo_valid ? lo_q : 16'd0;

    // the selected sample loads only with a cell
    wire select_clk;

    mtd_clock_gate u_gate_select (
        .clk         (clk),
        .enable      (cell_load),
        .test_enable (test_enable),
        .clk_gated   (select_clk)
    );

    always @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_i <= 16'd0;
            select_q <= 16'd0;
        end else begin
            if (cell_void) begin
                select_i <= 16'd0;
                select_q <= 16'd0;
            end else if (use_high) begin
                select_i <= high_i;
                select_q <= high_q;
            end else begin
                select_i <= low_i;
                select_q <= low_q;
            end
        end
    end

endmodule
