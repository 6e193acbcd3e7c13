// ============================================================
// mtd_clock_gate.v : latch-based clock gate
// ============================================================

module mtd_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire clk_gated
);

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (clk_gated)
    );

endmodule
