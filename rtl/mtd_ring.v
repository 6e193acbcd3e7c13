// ============================================================
// mtd_ring.v : configuration ring and load request
// ============================================================

module mtd_ring (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         core_rst_n,
    input  wire         test_enable,

    // ring port
    input  wire         ring_in,
    input  wire         ring_en,
    input  wire         ring_load,
    output wire         ring_out,

    // handshake with the core
    output reg          req,
    input  wire         ack,
    output reg  [427:0] holding,
    input  wire [49:0]  status,
    output reg          snapshot_taken
);

    localparam [1:0] OUTCOME_APPLIED = 2'd1;
    localparam [1:0] OUTCOME_RESET   = 2'd2;
    localparam [1:0] OUTCOME_BUSY    = 2'd3;

    // The ring is kept as three registers because each has a clock of its own.
    reg  [427:0] ring_config;
    reg  [1:0]   ring_outcome;
    reg  [49:0]  ring_status;
    wire [479:0] ring = {ring_status, ring_outcome, ring_config};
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

    reg          deferred;
    reg          same_config;

    // A request from the completion until the acknowledge is seen to fall
    // is deferred: the holding register takes the ring at once, since the
    // core copied it before it raised ack, and req rises when ack_seen
    // falls. A request while a load is in flight is refused only if the
    // ring was shifted since the holding register took it; otherwise it
    // asks for the configuration already on its way and changes nothing.
    wire load_request  = ring_load & ~ring_en;
    wire capture       = load_request & rst_n & core_rst_n & (~req | ack_seen);
    wire accept        = capture & ~ack_seen;
    wire issue         = deferred & ~ack_seen;
    wire refuse_busy   = load_request & core_rst_n & req & ~ack_seen & ~same_config;
    wire refuse_reset  = (load_request | deferred) & ~core_rst_n;
    wire complete      = req & ack_seen & ~ring_en;
    wire request_rst_n = rst_n & core_rst_n;

    // ------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------

    wire shift_clk;
    wire status_clk;
    wire holding_clk;

    mtd_clock_gate u_gate_ring (
        .clk         (clk),
        .enable      (ring_en),
        .test_enable (test_enable),
        .clk_gated   (shift_clk)
    );

    // complete already excludes a shift
    mtd_clock_gate u_gate_ring_status (
        .clk         (clk),
        .enable      (ring_en | complete),
        .test_enable (test_enable),
        .clk_gated   (status_clk)
    );

    mtd_clock_gate u_gate_holding (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_enable),
        .clk_gated   (holding_clk)
    );

    // ------------------------------------------------------------
    // Shift register
    // ------------------------------------------------------------

    // configuration bits
    always @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_config <= 428'd0;
        end else begin
            ring_config <= ring[428:1];
        end
    end

    // outcome
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_outcome <= 2'd0;
        end else if (ring_en) begin
            ring_outcome <= ring[430:429];
        end else if (refuse_busy) begin
            ring_outcome <= OUTCOME_BUSY;
        end else if (refuse_reset) begin
            ring_outcome <= OUTCOME_RESET;
        end else if (complete) begin
            ring_outcome <= OUTCOME_APPLIED;
        end
    end

    // status bits
    always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_status <= 50'd0;
        end else if (ring_en) begin
            ring_status <= {ring_in, ring[479:431]};
        end else begin
            ring_status <= status;
        end
    end

    // load request
    always @(posedge clk or negedge request_rst_n) begin
        if (!request_rst_n) begin
            req <= 1'b0;
        end else if (accept | issue) begin
            req <= 1'b1;
        end else if (complete) begin
            req <= 1'b0;
        end
    end

    // deferred request
    // A core reset turns it into a refusal (outcome 2), so it is cleared
    // by the ring reset alone and falls with ack_seen.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deferred <= 1'b0;
        end else begin
            deferred <= ack_seen & (load_request | deferred);
        end
    end

    // ring configuration unchanged since the holding register took it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            same_config <= 1'b0;
        end else begin
            same_config <= (capture | same_config) & ~ring_en;
        end
    end

    // The record of a taken snapshot lasts until the acknowledge falls, so
    // the core reads it after its own acknowledge has gone. Only the core
    // reset clears it, because a ring reset after completion must not
    // make the core report the same errors again.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            snapshot_taken <= 1'b0;
        end else if (complete) begin
            snapshot_taken <= 1'b1;
        end else if (!ack_seen) begin
            snapshot_taken <= 1'b0;
        end
    end

    // holding register, steady until the handshake is over
    always @(posedge holding_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            holding <= 428'd0;
        end else begin
            holding <= ring[427:0];
        end
    end

    assign ring_out = ring[0];

endmodule
