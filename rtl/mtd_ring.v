// ============================================================
// mtd_ring.v : configuration ring and load request
// ============================================================

module mtd_ring (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         core_rst_n,

    // ring port
    input  wire         ring_in,
    input  wire         ring_en,
    input  wire         ring_load,
    output wire         ring_out,

    // handshake with the core
    output reg          req,
    input  wire         ack,
    output reg  [427:0] holding,
    input  wire [49:0]  status
);

    localparam [1:0] OUTCOME_APPLIED = 2'd1;
    localparam [1:0] OUTCOME_RESET   = 2'd2;
    localparam [1:0] OUTCOME_BUSY    = 2'd3;

    reg  [479:0] ring;
    wire         ack_seen;

    // The acknowledge synchronizer and the request are cleared by the core
    // reset as seen in this domain, so a ring reset alone cannot lose an
    // acknowledge that is on its way.
    mtd_sync u_ack_sync (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .data_in  (ack),
        .data_out (ack_seen)
    );

    wire load_request = ring_load & ~ring_en;
    wire busy         = req | ack_seen;
    wire accept       = load_request & rst_n & core_rst_n & ~busy;
    wire refuse_reset = load_request & ~core_rst_n;
    wire refuse_busy  = load_request & core_rst_n & busy;
    wire complete     = req & ack_seen & ~ring_en;
    wire request_rst_n = rst_n & core_rst_n;

    // shift register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring <= 480'd0;
        end else if (ring_en) begin
            ring <= {ring_in, ring[479:1]};
        end else begin
            if (complete) begin
                ring[479:430] <= status;
            end
            if (refuse_busy) begin
                ring[429:428] <= OUTCOME_BUSY;
            end else if (refuse_reset) begin
                ring[429:428] <= OUTCOME_RESET;
            end else if (complete) begin
                ring[429:428] <= OUTCOME_APPLIED;
            end
        end
    end

    // load request
    always @(posedge clk or negedge request_rst_n) begin
        if (!request_rst_n) begin
            req <= 1'b0;
        end else if (accept) begin
            req <= 1'b1;
        end else if (complete) begin
            req <= 1'b0;
        end
    end

    // holding register, steady until the handshake is over
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            holding <= 428'd0;
        end else if (accept) begin
            holding <= ring[427:0];
        end
    end

    assign ring_out = ring[0];

endmodule
