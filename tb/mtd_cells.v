// ============================================================
// mtd_cells.v : behavioural kit cells for simulation only
// ============================================================

`timescale 1ns/1ps

// ------------------------------------------------------------
// Latch-based clock gate
// ------------------------------------------------------------
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latch;

    // transparent while CLK is low
    always @(*) begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

// ------------------------------------------------------------
// Two-input multiplexer
// ------------------------------------------------------------
module sg13g2_mux2_2 (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);

    assign X = S ? A1 : A0;

endmodule

// ------------------------------------------------------------
// Two-input AND
// ------------------------------------------------------------
module sg13g2_and2_1 (
    output wire X,
    input  wire A,
    input  wire B
);

    assign X = A & B;

endmodule

// ------------------------------------------------------------
// Two-input OR
// ------------------------------------------------------------
module sg13g2_or2_1 (
    output wire X,
    input  wire A,
    input  wire B
);

    assign X = A | B;

endmodule

// ------------------------------------------------------------
// Latch, open while GATE_N is low
// ------------------------------------------------------------
module sg13g2_dllrq_1 (
    output reg  Q,
    input  wire D,
    input  wire GATE_N,
    input  wire RESET_B
);

    always @(*) begin
        if (!RESET_B) begin
            Q = 1'b0;
        end else if (!GATE_N) begin
            Q = D;
        end
    end

endmodule
