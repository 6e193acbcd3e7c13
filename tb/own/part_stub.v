// ============================================================
// part_stub.v : partition stand-in with steady report traffic
// ============================================================

// Same name and ports as the partition, so that the top's RTL or
// netlist takes it. Each pulse start gives a burst of detections and
// each end of pulse 7 a marker, both held back by rpt_stop.
module mtd_part #(
    parameter WINDOW_SIDE = 12,
    parameter SCAN_CHAINS = 9
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_mode,
    input  wire                   scan_en,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out,

    input  wire                   seg_valid,
    input  wire [1:0]             seg_kind,
    input  wire [9:0]             seg_range,
    input  wire                   seg_void,
    input  wire [15:0]            seg_i,
    input  wire [15:0]            seg_q,
    input  wire [2:0]             seg_pulse,
    input  wire [11:0]            seg_azimuth,
    input  wire                   seg_fresh,

    input  wire [1:0]             cfg_index,
    input  wire [5:0]             cfg_map_on,
    input  wire [5:0]             cfg_map_off,
    input  wire [3:0]             cfg_learn_scans,
    input  wire [7:0]             cfg_cfar_scale,
    input  wire [15:0]            cfg_cfar_floor,

    output wire                   rpt_valid,
    output wire [47:0]            rpt_data,
    input  wire                   rpt_stop,

    output wire                   sts_idle,
    output wire                   sts_ready,
    output wire                   sts_learning,
    output wire [7:0]             sts_dropped
);

    localparam [5:0] BURST       = 6'd12;
    localparam [5:0] READY_AFTER = 6'd40;

    reg        event_valid;
    reg [1:0]  event_kind;
    reg [2:0]  event_pulse;
    reg [11:0] event_azimuth;
    reg        stop;
    reg [5:0]  ready_count;
    reg [5:0]  burst;
    reg [3:0]  markers;
    reg [11:0] azimuth;
    reg [15:0] magnitude;
    reg [7:0]  cells;
    reg        valid_out;
    reg [47:0] data_out;

    assign scan_out = {SCAN_CHAINS{1'b0}};

    // ------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid   <= 1'b0;
            event_kind    <= 2'd0;
            event_pulse   <= 3'd0;
            event_azimuth <= 12'd0;
            stop          <= 1'b0;
        end else begin
            event_valid   <= seg_valid;
            event_kind    <= seg_kind;
            event_pulse   <= seg_pulse;
            event_azimuth <= seg_azimuth;
            stop          <= rpt_stop;
        end
    end

    // ------------------------------------------------------------
    // Reports
    // ------------------------------------------------------------

    wire ready      = ready_count == READY_AFTER;
    wire pulse_open = event_valid & (event_kind == 2'd1);
    wire cpi_end    = event_valid & (event_kind == 2'd2) & (event_pulse == 3'd7);
    wire send_hit   = ready & ~stop & (burst != 6'd0);
    wire send_mark  = ~stop & (burst == 6'd0) & (markers != 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_count <= 6'd0;
            burst       <= 6'd0;
            markers     <= 4'd0;
            azimuth     <= 12'd0;
            magnitude   <= 16'd0;
            cells       <= 8'd0;
            valid_out   <= 1'b0;
            data_out    <= 48'd0;
        end else begin
            if (!ready) begin
                ready_count <= ready_count + 6'd1;
            end
            if (pulse_open) begin
                azimuth <= event_azimuth;
                burst   <= BURST;
            end else if (send_hit) begin
                burst <= burst - 6'd1;
            end
            if (event_valid & (event_kind == 2'd0)) begin
                cells <= cells + 8'd1;
            end
            markers   <= markers + {3'd0, cpi_end} - {3'd0, send_mark};
            magnitude <= magnitude + 16'd97;
            valid_out <= send_hit | send_mark;
            if (send_hit) begin
                data_out <= {1'b0, burst[2:0], cfg_index, 2'd0, burst, azimuth, 6'd0, magnitude};
            end else if (send_mark) begin
                data_out <= {1'b1, 13'd0, azimuth, 22'd0};
            end
        end
    end

    assign rpt_valid    = valid_out;
    assign rpt_data     = data_out;
    assign sts_idle     = ~event_valid & (burst == 6'd0) & (markers == 4'd0) & ~valid_out;
    assign sts_ready    = ready;
    assign sts_learning = ~ready;
    assign sts_dropped  = cells;

endmodule
