// ============================================================
// mtd_input.v : sample port registers at the west edge
// ============================================================

module mtd_input (
    input  wire        clk,
    input  wire        rst_n,

    // sample port
    input  wire        smp_lo_valid,
    input  wire [15:0] smp_lo_i,
    input  wire [15:0] smp_lo_q,
    input  wire        smp_hi_valid,
    input  wire [15:0] smp_hi_i,
    input  wire [15:0] smp_hi_q,
    input  wire        smp_pulse,
    input  wire [11:0] smp_azimuth,

    // pulse strobe, first stage
    output reg         pulse,
    output reg  [11:0] azimuth,

    // cell samples, second stage
    output reg         lo_valid,
    output reg  [15:0] lo_i,
    output reg  [15:0] lo_q,
    output reg         hi_valid,
    output reg  [15:0] hi_i,
    output reg  [15:0] hi_q
);

    reg        port_lo_valid;
    reg [15:0] port_lo_i;
    reg [15:0] port_lo_q;
    reg        port_hi_valid;
    reg [15:0] port_hi_i;
    reg [15:0] port_hi_q;

    // port registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_lo_valid <= 1'b0;
            port_lo_i     <= 16'd0;
            port_lo_q     <= 16'd0;
            port_hi_valid <= 1'b0;
            port_hi_i     <= 16'd0;
            port_hi_q     <= 16'd0;
            pulse         <= 1'b0;
            azimuth       <= 12'd0;
        end else begin
            port_lo_valid <= smp_lo_valid;
            port_lo_i     <= smp_lo_i;
            port_lo_q     <= smp_lo_q;
            port_hi_valid <= smp_hi_valid;
            port_hi_i     <= smp_hi_i;
            port_hi_q     <= smp_hi_q;
            pulse         <= smp_pulse;
            azimuth       <= smp_azimuth;
        end
    end

    // The cells trail the pulse strobe by one cycle, so that the settings
    // copied at a pulse-0 start are in place for the cell of the same cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lo_valid <= 1'b0;
            lo_i     <= 16'd0;
            lo_q     <= 16'd0;
            hi_valid <= 1'b0;
            hi_i     <= 16'd0;
            hi_q     <= 16'd0;
        end else begin
            lo_valid <= port_lo_valid;
            lo_i     <= port_lo_i;
            lo_q     <= port_lo_q;
            hi_valid <= port_hi_valid;
            hi_i     <= port_hi_i;
            hi_q     <= port_hi_q;
        end
    end

endmodule
