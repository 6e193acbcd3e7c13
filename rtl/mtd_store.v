// ============================================================
// mtd_store.v : store macro port, pulse store and delay line
// ============================================================

module mtd_store (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sweep_store,
    input  wire [10:0] sweep_store_address,

    input  wire        lane_read,
    input  wire [10:0] lane_read_address,

    input  wire        delay_write_request,
    input  wire [10:0] delay_write_address,
    input  wire [63:0] delay_write_data,
    output wire        delay_write_grant,

    input  wire        pulse_write,
    input  wire [10:0] pulse_write_address,
    input  wire [63:0] pulse_write_data,
    input  wire [63:0] pulse_write_mask,
    output wire        pulse_write_ready,

    output reg         sram_enable,
    output reg         sram_write,
    output reg  [10:0] sram_address,
    output reg  [63:0] sram_write_data,
    output reg  [63:0] sram_write_mask,
    input  wire [63:0] sram_read_data,

    output reg  [63:0] read_data,
    output wire        store_idle
);

    // ------------------------------------------------------------
    // Port arbitration, sweep first, then lane reads
    // ------------------------------------------------------------
    assign delay_write_grant = delay_write_request && !sweep_store && !lane_read;
    assign pulse_write_ready = !sweep_store && !lane_read && !delay_write_request;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable     <= 1'b0;
            sram_write      <= 1'b0;
            sram_address    <= 11'd0;
            sram_write_data <= 64'd0;
            sram_write_mask <= 64'd0;
        end else begin
            sram_enable <= sweep_store || lane_read || delay_write_grant || pulse_write;
            if (sweep_store) begin
                sram_write      <= 1'b1;
                sram_address    <= sweep_store_address;
                sram_write_data <= 64'd0;
                sram_write_mask <= {64{1'b1}};
            end else if (lane_read) begin
                sram_write   <= 1'b0;
                sram_address <= lane_read_address;
            end else if (delay_write_grant) begin
                sram_write      <= 1'b1;
                sram_address    <= delay_write_address;
                sram_write_data <= delay_write_data;
                sram_write_mask <= {64{1'b1}};
            end else if (pulse_write) begin
                sram_write      <= 1'b1;
                sram_address    <= pulse_write_address;
                sram_write_data <= pulse_write_data;
                sram_write_mask <= pulse_write_mask;
            end
        end
    end

    // ------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------
    // No enable and no logic here: the macro output arrives late in the cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 64'd0;
        end else begin
            read_data <= sram_read_data;
        end
    end

    assign store_idle = !sram_enable;

endmodule
