// ============================================================
// mtd_config.v : shadow and active settings, load acknowledge
// ============================================================

module mtd_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // handshake with the ring
    input  wire         req,
    output reg          ack,
    input  wire [427:0] holding,
    input  wire [44:0]  status_live,
    output reg  [44:0]  status,
    input  wire         snapshot_taken,

    // sticky error control
    output wire         error_clear,
    output wire [2:0]   error_restore,

    // CPI boundary
    input  wire         cpi_load,
    output reg          extent_changed,

    // active settings
    output wire [9:0]   range_first,
    output wire [9:0]   range_last,
    output wire [7:0]   az_first,
    output wire [7:0]   az_last,
    output wire [31:0]  blank_mask,
    output wire [5:0]   map_on,
    output wire [5:0]   map_off,
    output wire [3:0]   learn_scans,
    output wire [7:0]   cfar_scale,
    output wire [15:0]  cfar_floor,
    output wire [319:0] switch_range
);

    // reset values, field by field
    localparam [9:0]   RESET_RANGE_FIRST = 10'd0;
    localparam [9:0]   RESET_RANGE_LAST  = 10'd959;
    localparam [7:0]   RESET_AZ_FIRST    = 8'd0;
    localparam [7:0]   RESET_AZ_LAST     = 8'd255;
    localparam [31:0]  RESET_BLANK_MASK  = 32'd0;
    localparam [5:0]   RESET_MAP_ON      = 6'd16;
    localparam [5:0]   RESET_MAP_OFF     = 6'd8;
    localparam [3:0]   RESET_LEARN_SCANS = 4'd2;
    localparam [7:0]   RESET_CFAR_SCALE  = 8'd48;
    localparam [15:0]  RESET_CFAR_FLOOR  = 16'd64;
    localparam [319:0] RESET_SWITCH      = 320'd0;

    localparam [427:0] RESET_SETTINGS = {
        RESET_SWITCH,
        RESET_CFAR_FLOOR,
        RESET_CFAR_SCALE,
        RESET_LEARN_SCANS,
        RESET_MAP_OFF,
        RESET_MAP_ON,
        RESET_BLANK_MASK,
        RESET_AZ_LAST,
        RESET_AZ_FIRST,
        RESET_RANGE_LAST,
        RESET_RANGE_FIRST
    };

    reg [427:0] shadow;
    reg [427:0] active;
    wire        req_seen;

    mtd_sync u_req_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (req),
        .data_out (req_seen)
    );

    wire taken_seen;

    mtd_sync u_taken_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (snapshot_taken),
        .data_out (taken_seen)
    );

    // The holding register and the status snapshot stay still while the
    // request is high, so both cross as qualified data.
    wire copy = req_seen & ~ack;

    // ------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------

    wire shadow_clk;
    wire status_clk;
    wire active_clk;

    mtd_clock_gate u_gate_shadow (
        .clk         (clk),
        .enable      (copy),
        .test_enable (test_enable),
        .clk_gated   (shadow_clk)
    );

    mtd_clock_gate u_gate_status (
        .clk         (clk),
        .enable      (copy),
        .test_enable (test_enable),
        .clk_gated   (status_clk)
    );

    mtd_clock_gate u_gate_active (
        .clk         (clk),
        .enable      (cpi_load),
        .test_enable (test_enable),
        .clk_gated   (active_clk)
    );

    // ------------------------------------------------------------
    // Load handshake
    // ------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else if (copy) begin
            ack <= 1'b1;
        end else if (!req_seen) begin
            ack <= 1'b0;
        end
    end

    // A snapshot waits for its report until the cycle after the
    // acknowledge falls. The ring's record has crossed by then, because it
    // rose with the request's fall and stays up until the ring sees the
    // acknowledge fall.
    reg report_wait;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_wait <= 1'b0;
        end else if (copy) begin
            report_wait <= 1'b1;
        end else if (!ack) begin
            report_wait <= 1'b0;
        end
    end

    // sticky errors
    // The snapshot clears them, and a snapshot that the ring never took
    // sets them again from its own bits.
    wire report_lost = report_wait & ~ack & ~taken_seen;

    assign error_clear   = copy;
    assign error_restore = status[44:42] & {3{report_lost}};

    // shadow settings
    always @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow <= RESET_SETTINGS;
        end else begin
            shadow <= holding;
        end
    end

    // status snapshot
    always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 45'd0;
        end else begin
            status <= status_live;
        end
    end

    // settings of the next CPI
    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            active         <= RESET_SETTINGS;
            extent_changed <= 1'b0;
        end else begin
            active         <= shadow;
            extent_changed <= shadow[35:0] != active[35:0];
        end
    end

    assign range_first  = active[9:0];
    assign range_last   = active[19:10];
    assign az_first     = active[27:20];
    assign az_last      = active[35:28];
    assign blank_mask   = active[67:36];
    assign map_on       = active[73:68];
    assign map_off      = active[79:74];
    assign learn_scans  = active[83:80];
    assign cfar_scale   = active[91:84];
    assign cfar_floor   = active[107:92];
    assign switch_range = active[427:108];

endmodule
