// ============================================================
// mtd_merge.v : merge stage and end-of-CPI barrier
// ============================================================

module mtd_merge #(
    parameter INDEX = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        flush,
    input  wire        live,
    input  wire        cpi_end,
    input  wire        cpi_lost,

    // partition reports after the isolation pipeline
    input  wire        local_valid,
    input  wire [47:0] local_data,
    output reg         rpt_stop,

    // stream from the west stage, unread in stage 0
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        west_valid,
    input  wire [47:0] west_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        west_ready,

    // stream to the east
    output reg         east_valid,
    output reg  [47:0] east_data,
    input  wire        east_ready
);

    localparam [3:0] OWN_BIT   = 4'b0001 << INDEX;
    localparam [3:0] STOP_FILL = 4'd2;

    // barrier state
    reg [7:0]  outstanding;
    reg [7:0]  skip;
    reg        part_mark;
    reg [11:0] part_azimuth;
    reg        part_lost;
    reg        live_seen;

    // barriers of markers that a partition reset destroyed
    reg [7:0]  lost_count;

    // ------------------------------------------------------------
    // Stage clock
    // ------------------------------------------------------------

    // The stage clocks only while it is busy: a word on its way in, in a
    // buffer or at its output, a barrier that may pass, or a change of the
    // partition's live state. No register below the gate changes in the
    // other cycles, except the head data of an empty link buffer. The
    // gates of the data registers below take the free clock.
    wire stage_clk;
    wire fifo_busy;
    wire west_busy;

    wire stage_busy = west_valid | west_busy | local_valid | fifo_busy | east_valid | cpi_end
                    | (outstanding != 8'd0) | (live ^ live_seen) | (~live_seen & (skip != 8'd0));

    mtd_clock_gate u_gate_stage (
        .clk         (clk),
        .enable      (stage_busy),
        .test_enable (test_enable),
        .clk_gated   (stage_clk)
    );

    // ------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------

    wire        local_head_valid;
    wire [47:0] local_head_data;
    wire        local_pop;
    wire [3:0]  local_count_next;

    mtd_merge_fifo u_fifo (
        .clk         (clk),
        .stage_clk   (stage_clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .flush       (flush),
        .write       (local_valid),
        .write_data  (local_data),
        .head_valid  (local_head_valid),
        .head_data   (local_head_data),
        .pop         (local_pop),
        .count_next  (local_count_next),
        .busy        (fifo_busy)
    );

    wire        west_head_valid;
    wire [47:0] west_head_data;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        west_pop;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        west_mark;
    wire [3:0]  west_mask;
    wire [11:0] west_azimuth;
    wire        west_lost;
    wire        prefer_local;
    wire        west_take_marker;
    wire        send_west;
    wire        send_local;
    wire        send_barrier;

    generate
        if (INDEX == 0) begin : gen_no_west
            assign west_head_valid = 1'b0;
            assign west_head_data  = 48'd0;
            assign west_ready      = 1'b0;
            assign west_mark       = 1'b0;
            assign west_mask       = 4'd0;
            assign west_azimuth    = 12'd0;
            assign west_lost       = 1'b0;
            assign west_busy       = 1'b0;
            assign prefer_local    = 1'b1;
        end else begin : gen_west
            reg        mark;
            reg [3:0]  mask;
            reg [11:0] azimuth;
            reg        lost;
            reg        prefer;

            mtd_merge_skid #(
                .WIDTH (48)
            ) u_west (
                .clk         (clk),
                .stage_clk   (stage_clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (west_valid),
                .in_data     (west_data),
                .in_ready    (west_ready),
                .head_valid  (west_head_valid),
                .head_data   (west_head_data),
                .pop         (west_pop),
                .busy        (west_busy)
            );

            // west marker flag
            always @(posedge stage_clk or negedge rst_n) begin
                if (!rst_n) begin
                    mark    <= 1'b0;
                    mask    <= 4'd0;
                    azimuth <= 12'd0;
                    lost    <= 1'b0;
                end else begin
                    if (send_barrier) begin
                        mark <= 1'b0;
                    end else if (west_take_marker) begin
                        mark <= 1'b1;
                    end
                    if (west_take_marker) begin
                        mask    <= west_head_data[43:40];
                        azimuth <= west_head_data[33:22];
                        lost    <= west_head_data[46];
                    end
                end
            end

            // round robin between the two inputs
            always @(posedge stage_clk or negedge rst_n) begin
                if (!rst_n) begin
                    prefer <= 1'b0;
                end else if (send_west) begin
                    prefer <= 1'b1;
                end else if (send_local) begin
                    prefer <= 1'b0;
                end
            end

            assign west_mark    = mark;
            assign west_mask    = mask;
            assign west_azimuth = azimuth;
            assign west_lost    = lost;
            assign prefer_local = prefer;
        end
    endgenerate

    // ------------------------------------------------------------
    // Candidates
    // ------------------------------------------------------------

    // A partition that became live owes no marker for the ends of pulse 7
    // counted in skip, and its reports belong to later barriers, so its
    // input waits until skip is 0.
    wire local_open        = live_seen & (skip == 8'd0);
    wire west_is_marker    = west_head_data[47];
    wire local_is_marker   = local_head_data[47];
    assign west_take_marker = west_head_valid & ~west_mark & west_is_marker;
    wire west_detection    = west_head_valid & ~west_mark & ~west_is_marker;
    wire local_take_marker = local_head_valid & local_open & ~part_mark & local_is_marker;
    wire local_detection   = local_head_valid & local_open & ~part_mark & ~local_is_marker;

    wire west_done = (INDEX == 0) | west_mark;
    wire part_done = ~live_seen | (skip != 8'd0) | part_mark;
    wire barrier   = (outstanding != 8'd0) & west_done & part_done;

    wire east_free = ~east_valid | east_ready;

    assign send_barrier = east_free & barrier;
    assign send_west    = east_free & ~barrier & west_detection & (~local_detection | ~prefer_local);
    assign send_local   = east_free & ~barrier & local_detection & (~west_detection | prefer_local);

    assign west_pop  = west_take_marker | send_west;
    assign local_pop = local_take_marker | send_local;

    wire [3:0]  barrier_mask    = west_mask | (part_mark ? OWN_BIT : 4'd0);
    wire [11:0] barrier_azimuth = west_azimuth | (part_mark ? part_azimuth : 12'd0);
    wire        barrier_lost    = west_lost | (part_mark & part_lost) | (lost_count != 8'd0);
    wire [47:0] barrier_word    = {1'b1, barrier_lost, 2'd0, barrier_mask, 6'd0, barrier_azimuth, 22'd0};

    // ------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------

    // The timing unit skips CPIs while 255 end-of-CPI reports are owed, so
    // outstanding never passes 255.
    wire [7:0] outstanding_next = outstanding + {7'd0, cpi_end} - {7'd0, send_barrier};
    wire       becomes_live     = live & ~live_seen;
    wire       falls            = ~live & live_seen;

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 8'd0;
            skip        <= 8'd0;
            live_seen   <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            live_seen   <= live;
            if (becomes_live) begin
                skip <= outstanding_next;
            end else if (!live_seen) begin
                skip <= 8'd0;
            end else if (send_barrier & (skip != 8'd0)) begin
                skip <= skip - 8'd1;
            end
        end
    end

    // A partition reset loses the markers of every CPI whose barrier has
    // not yet passed, and the segment stage marks the end of pulse 7 of
    // an open CPI whose pulse-0 header the partition had. Those barriers
    // carry the lost flag, counted from the front.
    wire       lost_pass       = send_barrier & (lost_count != 8'd0);
    wire [7:0] lost_count_next = lost_count - {7'd0, lost_pass} + {7'd0, cpi_lost};

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_count <= 8'd0;
        end else if (falls) begin
            lost_count <= outstanding_next;
        end else begin
            lost_count <= lost_count_next;
        end
    end

    // partition marker flag
    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            part_mark    <= 1'b0;
            part_azimuth <= 12'd0;
            part_lost    <= 1'b0;
        end else begin
            if (send_barrier) begin
                part_mark <= 1'b0;
            end else if (local_take_marker) begin
                part_mark <= 1'b1;
            end
            if (local_take_marker) begin
                part_azimuth <= local_head_data[33:22];
                part_lost    <= local_head_data[46];
            end
        end
    end

    // ------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            east_valid <= 1'b0;
            east_data  <= 48'd0;
        end else if (east_free) begin
            east_valid <= send_barrier | send_west | send_local;
            if (send_barrier) begin
                east_data <= barrier_word;
            end else if (send_local) begin
                east_data <= local_head_data;
            end else if (send_west) begin
                east_data <= west_head_data;
            end
        end
    end

    // stop leaves room for the six reports that may still arrive
    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_stop <= 1'b0;
        end else begin
            rpt_stop <= local_count_next >= STOP_FILL;
        end
    end

endmodule
