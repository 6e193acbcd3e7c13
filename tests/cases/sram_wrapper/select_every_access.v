// ============================================================
// select_every_access.v : SRAM wrapper, select loads on any access
// ============================================================

module mtd_sram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [10:0] address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask,
    output wire [63:0] read_data
);

`ifdef MTD_GRADE_FAST
    // Bank split
    // Bad case for the wrapper testbench: the output select follows every
    // enabled access, so a write to the other macro switches the read data.
    wire        bank = address[10];
    wire [63:0] bank_data0;
    wire [63:0] bank_data1;
    reg         read_bank;

    always @(posedge clk) begin
        if (enable) begin
            read_bank <= bank;
        end
    end

    assign read_data = read_bank ? bank_data1 : bank_data0;

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_bank0 (
        .A_CLK       (clk),
        .A_MEN       (enable & ~bank),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address[9:0]),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (bank_data0),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_bank1 (
        .A_CLK       (clk),
        .A_MEN       (enable & bank),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address[9:0]),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (bank_data1),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );
`else
    // Read enable is held low on writes so that the read data stays put
    RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (11'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );
`endif

endmodule
