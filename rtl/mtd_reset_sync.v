// ============================================================
// mtd_reset_sync.v : reset synchronizer with test bypass
// ============================================================

module mtd_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg reset_stage1;
    reg reset_stage2;

    // asynchronous assert, synchronous release
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            reset_stage1 <= 1'b0;
            reset_stage2 <= 1'b0;
        end else begin
            reset_stage1 <= 1'b1;
            reset_stage2 <= reset_stage1;
        end
    end

    // the pin drives the reset directly in test mode
    assign rst_n_out = test_mode ? rst_n_in : reset_stage2;

endmodule
