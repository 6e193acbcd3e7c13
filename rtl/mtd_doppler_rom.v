// ============================================================
// mtd_doppler_rom.v : Doppler coefficient signs and window weights
// ============================================================

module mtd_doppler_rom (
    input  wire [2:0]  code_filter,
    input  wire [2:0]  code_pulse,
    output reg  [4:0]  code,
    input  wire [2:0]  weight_pulse,
    output reg  [13:0] weight_full,
    output reg  [13:0] weight_diagonal
);

    // C[k][p] = round(w_p cos(2 pi k p / 8)) - j round(w_p sin(2 pi k p / 8)), half away from zero.
    // Every C is {0, +-w_p, +-d_p} per part, with d_p = round(w_p / sqrt 2) where kp is odd.
    // Code is {diagonal, real sign, imaginary sign}, sign 2'b00 zero, 2'b10 plus, 2'b11 minus.
    always @(*) begin
        case ({code_filter, code_pulse})
            6'o00:   code = {1'b0, 2'b10, 2'b00};
            6'o01:   code = {1'b0, 2'b10, 2'b00};
            6'o02:   code = {1'b0, 2'b10, 2'b00};
            6'o03:   code = {1'b0, 2'b10, 2'b00};
            6'o04:   code = {1'b0, 2'b10, 2'b00};
            6'o05:   code = {1'b0, 2'b10, 2'b00};
            6'o06:   code = {1'b0, 2'b10, 2'b00};
            6'o07:   code = {1'b0, 2'b10, 2'b00};
            6'o10:   code = {1'b0, 2'b10, 2'b00};
            6'o11:   code = {1'b1, 2'b10, 2'b11};
            6'o12:   code = {1'b0, 2'b00, 2'b11};
            6'o13:   code = {1'b1, 2'b11, 2'b11};
            6'o14:   code = {1'b0, 2'b11, 2'b00};
            6'o15:   code = {1'b1, 2'b11, 2'b10};
            6'o16:   code = {1'b0, 2'b00, 2'b10};
            6'o17:   code = {1'b1, 2'b10, 2'b10};
            6'o20:   code = {1'b0, 2'b10, 2'b00};
            6'o21:   code = {1'b0, 2'b00, 2'b11};
            6'o22:   code = {1'b0, 2'b11, 2'b00};
            6'o23:   code = {1'b0, 2'b00, 2'b10};
            6'o24:   code = {1'b0, 2'b10, 2'b00};
            6'o25:   code = {1'b0, 2'b00, 2'b11};
            6'o26:   code = {1'b0, 2'b11, 2'b00};
            6'o27:   code = {1'b0, 2'b00, 2'b10};
            6'o30:   code = {1'b0, 2'b10, 2'b00};
            6'o31:   code = {1'b1, 2'b11, 2'b11};
            6'o32:   code = {1'b0, 2'b00, 2'b10};
            6'o33:   code = {1'b1, 2'b10, 2'b11};
            6'o34:   code = {1'b0, 2'b11, 2'b00};
            6'o35:   code = {1'b1, 2'b10, 2'b10};
            6'o36:   code = {1'b0, 2'b00, 2'b11};
            6'o37:   code = {1'b1, 2'b11, 2'b10};
            6'o40:   code = {1'b0, 2'b10, 2'b00};
            6'o41:   code = {1'b0, 2'b11, 2'b00};
            6'o42:   code = {1'b0, 2'b10, 2'b00};
            6'o43:   code = {1'b0, 2'b11, 2'b00};
            6'o44:   code = {1'b0, 2'b10, 2'b00};
            6'o45:   code = {1'b0, 2'b11, 2'b00};
            6'o46:   code = {1'b0, 2'b10, 2'b00};
            6'o47:   code = {1'b0, 2'b11, 2'b00};
            6'o50:   code = {1'b0, 2'b10, 2'b00};
            6'o51:   code = {1'b1, 2'b11, 2'b10};
            6'o52:   code = {1'b0, 2'b00, 2'b11};
            6'o53:   code = {1'b1, 2'b10, 2'b10};
            6'o54:   code = {1'b0, 2'b11, 2'b00};
            6'o55:   code = {1'b1, 2'b10, 2'b11};
            6'o56:   code = {1'b0, 2'b00, 2'b10};
            6'o57:   code = {1'b1, 2'b11, 2'b11};
            6'o60:   code = {1'b0, 2'b10, 2'b00};
            6'o61:   code = {1'b0, 2'b00, 2'b10};
            6'o62:   code = {1'b0, 2'b11, 2'b00};
            6'o63:   code = {1'b0, 2'b00, 2'b11};
            6'o64:   code = {1'b0, 2'b10, 2'b00};
            6'o65:   code = {1'b0, 2'b00, 2'b10};
            6'o66:   code = {1'b0, 2'b11, 2'b00};
            6'o67:   code = {1'b0, 2'b00, 2'b11};
            6'o70:   code = {1'b0, 2'b10, 2'b00};
            6'o71:   code = {1'b1, 2'b10, 2'b10};
            6'o72:   code = {1'b0, 2'b00, 2'b10};
            6'o73:   code = {1'b1, 2'b11, 2'b10};
            6'o74:   code = {1'b0, 2'b11, 2'b00};
            6'o75:   code = {1'b1, 2'b11, 2'b11};
            6'o76:   code = {1'b0, 2'b00, 2'b11};
            default: code = {1'b1, 2'b10, 2'b11};
        endcase
    end

    // Hamming window scaled by 16384
    always @(*) begin
        case (weight_pulse)
            3'd0:    weight_full = 14'd1311;
            3'd1:    weight_full = 14'd4147;
            3'd2:    weight_full = 14'd10521;
            3'd3:    weight_full = 14'd15630;
            3'd4:    weight_full = 14'd15630;
            3'd5:    weight_full = 14'd10521;
            3'd6:    weight_full = 14'd4147;
            default: weight_full = 14'd1311;
        endcase
    end

    always @(*) begin
        case (weight_pulse)
            3'd0:    weight_diagonal = 14'd927;
            3'd1:    weight_diagonal = 14'd2932;
            3'd2:    weight_diagonal = 14'd7439;
            3'd3:    weight_diagonal = 14'd11052;
            3'd4:    weight_diagonal = 14'd11052;
            3'd5:    weight_diagonal = 14'd7439;
            3'd6:    weight_diagonal = 14'd2932;
            default: weight_diagonal = 14'd927;
        endcase
    end

endmodule
