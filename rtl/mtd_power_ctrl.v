// ============================================================
// mtd_power_ctrl.v : partition power sequence and clock enables
// ============================================================

module mtd_power_ctrl (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       pwr_mtd_ok,

    // partition activity
    input  wire [3:0] idle,
    input  wire [3:0] event_presented,

    // controls
    output wire       power_good,
    output wire       clamp_close,
    output wire       isolated,
    output wire       force_low,
    output wire       part_rst_n,
    output wire       live,
    output wire [3:0] clock_enable,
    output wire [3:0] isolation_enable
);

    localparam [1:0] STATE_OFF     = 2'd0;
    localparam [1:0] STATE_SETTLE  = 2'd1;
    localparam [1:0] STATE_RELEASE = 2'd2;
    localparam [1:0] STATE_RUN     = 2'd3;

    localparam [3:0] SETTLE_LAST  = 4'd15;
    localparam [3:0] RELEASE_LAST = 4'd3;
    localparam [4:0] WAKE_CYCLES  = 5'd16;
    localparam [3:0] HOLD_CYCLES  = 4'd8;

    reg [1:0] state;
    reg [3:0] timer;
    reg       running;
    reg [4:0] wake_count;
    reg [3:0] hold_count [0:3];

    // drop catcher
    // A fall of pwr_mtd_ok clears the catcher without a clock and it stays 0
    // for two edges after the pin returns, so the synchronizer sees even a
    // fall shorter than a clock period.
    wire power_caught;

    mtd_reset_sync u_power_drop (
        .clk       (clk),
        .rst_n_in  (pwr_mtd_ok),
        .test_mode (test_mode),
        .rst_n_out (power_caught)
    );

    mtd_sync u_power_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (power_caught),
        .data_out (power_good)
    );

    // ------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------

    reg [1:0] state_next;

    // clamps closed in off and settle
    wire isolate   = ~state[1];
    wire releasing = state == STATE_RELEASE;

    always @(*) begin
        state_next = state;
        if (!power_good) begin
            state_next = STATE_OFF;
        end else begin
            case (state)
                STATE_OFF: begin
                    state_next = STATE_SETTLE;
                end
                STATE_SETTLE: begin
                    if (timer == SETTLE_LAST) begin
                        state_next = STATE_RELEASE;
                    end
                end
                STATE_RELEASE: begin
                    if (timer == RELEASE_LAST) begin
                        state_next = STATE_RUN;
                    end
                end
                default: begin
                    state_next = STATE_RUN;
                end
            endcase
        end
    end

    // The partition reset has a flip-flop of its own, so that it cannot
    // glitch when both state bits change.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state   <= STATE_OFF;
            timer   <= 4'd0;
            running <= 1'b0;
        end else begin
            state   <= state_next;
            running <= state_next == STATE_RUN;
            if (state_next != state) begin
                timer <= 4'd0;
            end else if (timer != SETTLE_LAST) begin
                timer <= timer + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------
    // Clock enables
    // ------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wake_count <= 5'd0;
        end else if (releasing & (state_next == STATE_RUN)) begin
            wake_count <= WAKE_CYCLES;
        end else if (wake_count != 5'd0) begin
            wake_count <= wake_count - 5'd1;
        end
    end

    // The gates also open in settle, so the partitions see clock edges
    // while their reset is held and the clamps are still closed.
    wire settling = state == STATE_SETTLE;
    wire waking = settling | releasing | (wake_count != 5'd0);

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : gen_enable
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    hold_count[part] <= 4'd0;
                end else if (event_presented[part]) begin
                    hold_count[part] <= HOLD_CYCLES;
                end else if (hold_count[part] != 4'd0) begin
                    hold_count[part] <= hold_count[part] - 4'd1;
                end
            end

            assign clock_enable[part] = waking | ~idle[part] | event_presented[part] | (hold_count[part] != 4'd0);
        end
    endgenerate

    // ------------------------------------------------------------
    // Isolation register clocks
    // ------------------------------------------------------------

    // A partition's outputs after the clamps change only after an edge of
    // its clock or with the isolation register, so its isolation registers
    // need edges only for three cycles after either.
    reg [3:0] enable_seen1;
    reg [3:0] enable_seen2;
    reg [3:0] enable_seen3;
    reg       isolate_seen1;
    reg       isolate_seen2;
    reg       isolate_seen3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_seen1  <= 4'd0;
            enable_seen2  <= 4'd0;
            enable_seen3  <= 4'd0;
            isolate_seen1 <= 1'b1;
            isolate_seen2 <= 1'b1;
            isolate_seen3 <= 1'b1;
        end else begin
            enable_seen1  <= clock_enable;
            enable_seen2  <= enable_seen1;
            enable_seen3  <= enable_seen2;
            isolate_seen1 <= isolate;
            isolate_seen2 <= isolate_seen1;
            isolate_seen3 <= isolate_seen2;
        end
    end

    wire isolate_moved = (isolate != isolate_seen1) | (isolate_seen1 != isolate_seen2) | (isolate_seen2 != isolate_seen3);

    assign isolation_enable = enable_seen1 | enable_seen2 | enable_seen3 | {4{isolate_moved}};

    // ------------------------------------------------------------
    // Isolation and reset
    // ------------------------------------------------------------

    // The fall of pwr_mtd_ok closes the clamps without a clock edge.
    assign clamp_close = ~test_mode & (isolate | ~pwr_mtd_ok);
    assign isolated    = isolate | ~power_good;
    assign force_low   = ~test_mode & isolate;
    assign part_rst_n  = running | test_mode;
    assign live        = running;

endmodule
