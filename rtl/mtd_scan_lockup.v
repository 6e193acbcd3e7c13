// ============================================================
// mtd_scan_lockup.v : lockup latches on scan chain inputs
// ============================================================

module mtd_scan_lockup #(
    parameter WIDTH = 9
) (
    input  wire             clk,
    input  wire             test_mode,
    input  wire             test_enable,
    input  wire [WIDTH-1:0] scan_in,
    output wire [WIDTH-1:0] scan_out
);

    // Outside test_mode the gated clock stays low, so the latches are
    // transparent and pass scan_in, which is then held still.
    wire latch_clk;

    mtd_clock_gate u_gate_lockup (
        .clk         (clk),
        .enable      (test_mode),
        .test_enable (test_enable),
        .clk_gated   (latch_clk)
    );

    // Open while the clock is low, so each bit is held from the rising
    // edge until a later-clocked chain head has taken it.
    sg13g2_dllrq_1 u_latch [WIDTH-1:0] (
        .D       (scan_in),
        .GATE_N  (latch_clk),
        .RESET_B (1'b1),
        .Q       (scan_out)
    );

endmodule
