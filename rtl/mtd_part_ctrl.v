// ============================================================
// mtd_part_ctrl.v : clear sweep, participation, CPI context, status
// ============================================================

module mtd_part_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [5:0]  cfg_map_on,
    input  wire [5:0]  cfg_map_off,
    input  wire [3:0]  cfg_learn_scans,
    input  wire [7:0]  cfg_cfar_scale,
    input  wire [15:0] cfg_cfar_floor,

    input  wire        header_take,
    input  wire        header_end,
    input  wire [2:0]  header_pulse,
    input  wire [11:0] header_azimuth,
    input  wire        header_fresh,
    input  wire        lane_start,

    input  wire        input_idle,
    input  wire        store_idle,
    input  wire        map_idle,
    input  wire        cfar_idle,
    input  wire        report_idle,

    output reg         participating,
    output reg         pulse_open,
    output reg  [2:0]  pulse_number,
    output wire        window_clear,

    output reg  [11:0] proc_azimuth,
    output reg         proc_fresh,
    output reg  [5:0]  proc_map_on,
    output reg  [5:0]  proc_map_off,
    output reg         proc_learning,
    output reg  [7:0]  proc_cfar_scale,
    output reg  [15:0] proc_cfar_floor,

    output wire        marker_push,
    output wire [11:0] marker_azimuth,

    output reg         sweep_active,
    output reg  [10:0] sweep_count,
    output wire        sweep_store,
    output wire [10:0] sweep_store_address,

    output wire        pipeline_busy,

    output reg         sts_idle,
    output reg         sts_ready,
    output reg         sts_learning
);

    // Cycles from a pulse-7 cell dispatch until its last report and
    // delay-line write are done, with margin for write-back deferral
    localparam [6:0]  BUSY_CYCLES     = 7'd120;
    localparam [10:0] DELAY_LINE_BASE = 11'd1056;
    localparam [10:0] DELAY_LINE_SIZE = 11'd720;

    // ------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------
    reg [5:0]  map_on_q;
    reg [5:0]  map_off_q;
    reg [3:0]  learn_scans_q;
    reg [7:0]  cfar_scale_q;
    reg [15:0] cfar_floor_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_on_q      <= 6'd0;
            map_off_q     <= 6'd0;
            learn_scans_q <= 4'd0;
            cfar_scale_q  <= 8'd0;
            cfar_floor_q  <= 16'd0;
        end else begin
            map_on_q      <= cfg_map_on;
            map_off_q     <= cfg_map_off;
            learn_scans_q <= cfg_learn_scans;
            cfar_scale_q  <= cfg_cfar_scale;
            cfar_floor_q  <= cfg_cfar_floor;
        end
    end

    // ------------------------------------------------------------
    // Clear sweep of maps and delay line
    // ------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_count  <= 11'd0;
            sts_ready    <= 1'b0;
        end else if (sweep_active) begin
            sweep_count <= sweep_count + 11'd1;
            if (sweep_count == 11'd2047) begin
                sweep_active <= 1'b0;
                sts_ready    <= 1'b1;
            end
        end
    end

    assign sweep_store         = sweep_active && (sweep_count < DELAY_LINE_SIZE);
    assign sweep_store_address = DELAY_LINE_BASE + sweep_count;

    // ------------------------------------------------------------
    // Pulse state and participation
    // ------------------------------------------------------------
    wire start_take;
    wire start_cpi;
    wire start_last;

    assign start_take = header_take && !header_end;
    assign start_cpi  = start_take && (header_pulse == 3'd0);
    assign start_last = start_take && (header_pulse == 3'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_open    <= 1'b0;
            pulse_number  <= 3'd0;
            participating <= 1'b0;
        end else if (header_take) begin
            pulse_open <= !header_end;
            if (!header_end) begin
                pulse_number <= header_pulse;
            end
            if (start_cpi) begin
                participating <= sts_ready;
            end
        end
    end

    assign window_clear = start_last && participating;

    // ------------------------------------------------------------
    // Scan counting for map learning
    // ------------------------------------------------------------
    reg  [3:0] learn_count;
    reg  [7:0] last_cell;
    reg        last_valid;
    wire [7:0] azimuth_cell;
    wire       new_scan;
    wire [3:0] learn_count_next;

    assign azimuth_cell     = header_azimuth[11:4];
    assign new_scan         = last_valid && (azimuth_cell < last_cell) && (learn_count != 4'd15);
    assign learn_count_next = new_scan ? (learn_count + 4'd1) : learn_count;

    // ------------------------------------------------------------
    // CPI context at pulse 0, processing context at pulse 7
    // ------------------------------------------------------------
    reg [11:0] cpi_azimuth;
    reg        cpi_fresh;
    reg [5:0]  cpi_map_on;
    reg [5:0]  cpi_map_off;
    reg        cpi_learning;
    reg [7:0]  cpi_cfar_scale;
    reg [15:0] cpi_cfar_floor;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            learn_count    <= 4'd0;
            last_cell      <= 8'd0;
            last_valid     <= 1'b0;
            cpi_azimuth    <= 12'd0;
            cpi_fresh      <= 1'b0;
            cpi_map_on     <= 6'd0;
            cpi_map_off    <= 6'd0;
            cpi_learning   <= 1'b0;
            cpi_cfar_scale <= 8'd0;
            cpi_cfar_floor <= 16'd0;
        end else if (start_cpi && sts_ready) begin
            learn_count    <= learn_count_next;
            last_cell      <= azimuth_cell;
            last_valid     <= 1'b1;
            cpi_azimuth    <= header_azimuth;
            cpi_fresh      <= header_fresh;
            cpi_map_on     <= map_on_q;
            cpi_map_off    <= map_off_q;
            cpi_learning   <= (learn_count_next < learn_scans_q);
            cpi_cfar_scale <= cfar_scale_q;
            cpi_cfar_floor <= cfar_floor_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proc_azimuth    <= 12'd0;
            proc_fresh      <= 1'b0;
            proc_map_on     <= 6'd0;
            proc_map_off    <= 6'd0;
            proc_learning   <= 1'b0;
            proc_cfar_scale <= 8'd0;
            proc_cfar_floor <= 16'd0;
        end else if (window_clear) begin
            proc_azimuth    <= cpi_azimuth;
            proc_fresh      <= cpi_fresh;
            proc_map_on     <= cpi_map_on;
            proc_map_off    <= cpi_map_off;
            proc_learning   <= cpi_learning;
            proc_cfar_scale <= cpi_cfar_scale;
            proc_cfar_floor <= cpi_cfar_floor;
        end
    end

    // ------------------------------------------------------------
    // End marker
    // ------------------------------------------------------------
    assign marker_push    = header_take && header_end && (header_pulse == 3'd7);
    assign marker_azimuth = participating ? cpi_azimuth : 12'd0;

    // ------------------------------------------------------------
    // Processing timer
    // ------------------------------------------------------------
    reg [6:0] busy_timer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_timer <= 7'd0;
        end else if (lane_start) begin
            busy_timer <= BUSY_CYCLES;
        end else if (busy_timer != 7'd0) begin
            busy_timer <= busy_timer - 7'd1;
        end
    end

    assign pipeline_busy = (busy_timer != 7'd0);

    // ------------------------------------------------------------
    // Status
    // ------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_idle     <= 1'b0;
            sts_learning <= 1'b0;
        end else begin
            sts_idle     <= input_idle && store_idle && map_idle && cfar_idle && report_idle && !pipeline_busy && !sweep_active;
            sts_learning <= (learn_count < learn_scans_q);
        end
    end

endmodule
