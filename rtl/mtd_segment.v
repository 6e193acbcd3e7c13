// ============================================================
// mtd_segment.v : segment bus stage under one partition
// ============================================================

module mtd_segment #(
    parameter INDEX       = 0,
    parameter WINDOW_SIDE = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        live,

    // event from the west
    input  wire        in_valid,
    input  wire [1:0]  in_kind,
    input  wire [9:0]  in_range,
    input  wire        in_void,
    input  wire [15:0] in_i,
    input  wire [15:0] in_q,
    input  wire [2:0]  in_pulse,
    input  wire [11:0] in_azimuth,
    input  wire        in_fresh,

    // active partition settings
    input  wire [5:0]  map_on,
    input  wire [5:0]  map_off,
    input  wire [3:0]  learn_scans,
    input  wire [7:0]  cfar_scale,
    input  wire [15:0] cfar_floor,

    // event to the east and to the partition
    output reg         out_valid,
    output reg  [1:0]  out_kind,
    output reg  [9:0]  out_range,
    output reg         out_void,
    output reg  [15:0] out_i,
    output reg  [15:0] out_q,
    output reg  [2:0]  out_pulse,
    output reg  [11:0] out_azimuth,
    output reg         out_fresh,

    // partition side
    output reg         seg_valid,
    output reg  [5:0]  cfg_map_on,
    output reg  [5:0]  cfg_map_off,
    output reg  [3:0]  cfg_learn_scans,
    output reg  [7:0]  cfg_cfar_scale,
    output reg  [15:0] cfg_cfar_floor,

    // end of pulse 7 passing this stage
    output wire        cpi_end,
    output wire        cpi_lost
);

    localparam [1:0]  KIND_CELL   = 2'd0;
    localparam [1:0]  KIND_START  = 2'd1;
    localparam [1:0]  KIND_END    = 2'd2;
    localparam [10:0] WINDOW_LOW  = 240 * INDEX;
    localparam [10:0] WINDOW_HIGH = 240 * INDEX + 239 + WINDOW_SIDE;

    // window of this partition
    wire [10:0] range_wide = {1'b0, in_range};
    wire        in_window;

    generate
        if (INDEX == 0) begin : gen_west_end
            assign in_window = range_wide <= WINDOW_HIGH;
        end else begin : gen_inner
            wire [10:0] range_plus = range_wide + WINDOW_SIDE;
            assign in_window = (range_plus >= WINDOW_LOW) & (range_wide <= WINDOW_HIGH);
        end
    endgenerate

    // A header needs no window compare, so the settings gate's enable is
    // decoded from the input registers alone.
    wire        for_part   = in_valid & live & ((in_kind != KIND_CELL) | in_window);
    wire        cpi_header = in_valid & live & (in_kind == KIND_START) & (in_pulse == 3'd0);

    // bus registers
    // The stage clocks only while an event enters or leaves it. Its data
    // bits then hold while out_valid is 0, where nothing reads them.
    wire bus_clk;

    mtd_clock_gate u_gate_bus (
        .clk         (clk),
        .enable      (in_valid | out_valid),
        .test_enable (test_enable),
        .clk_gated   (bus_clk)
    );

    always @(posedge bus_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            out_kind    <= KIND_CELL;
            out_range   <= 10'd0;
            out_void    <= 1'b0;
            out_i       <= 16'd0;
            out_q       <= 16'd0;
            out_pulse   <= 3'd0;
            out_azimuth <= 12'd0;
            out_fresh   <= 1'b0;
            seg_valid   <= 1'b0;
        end else begin
            out_valid   <= in_valid;
            out_kind    <= in_kind;
            out_range   <= in_range;
            out_void    <= in_void;
            out_i       <= in_i;
            out_q       <= in_q;
            out_pulse   <= in_pulse;
            out_azimuth <= in_azimuth;
            out_fresh   <= in_fresh;
            seg_valid   <= for_part;
        end
    end

    // settings change only with a pulse-0 header
    wire settings_clk;

    mtd_clock_gate u_gate_settings (
        .clk         (clk),
        .enable      (cpi_header),
        .test_enable (test_enable),
        .clk_gated   (settings_clk)
    );

    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_map_on      <= 6'd0;
            cfg_map_off     <= 6'd0;
            cfg_learn_scans <= 4'd0;
            cfg_cfar_scale  <= 8'd0;
            cfg_cfar_floor  <= 16'd0;
        end else begin
            cfg_map_on      <= map_on;
            cfg_map_off     <= map_off;
            cfg_learn_scans <= learn_scans;
            cfg_cfar_scale  <= cfar_scale;
            cfg_cfar_floor  <= cfar_floor;
        end
    end

    assign cpi_end = out_valid & (out_kind == KIND_END) & (out_pulse == 3'd7);

    // open CPI against partition resets
    // A reset of a partition that had the open CPI's pulse-0 header
    // destroys that CPI's marker, so its end of pulse 7 is marked lost.
    // A later pulse-0 header means that the CPI was dropped.
    reg  live_seen;
    reg  took_part;
    reg  lost_open;
    wire cpi_begin = out_valid & (out_kind == KIND_START) & (out_pulse == 3'd0);
    wire falls     = live_seen & ~live;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_seen <= 1'b0;
            took_part <= 1'b0;
            lost_open <= 1'b0;
        end else begin
            live_seen <= live;
            if (falls) begin
                took_part <= 1'b0;
            end else if (cpi_begin) begin
                took_part <= seg_valid;
            end else if (cpi_end) begin
                took_part <= 1'b0;
            end
            if (cpi_begin | cpi_end) begin
                lost_open <= 1'b0;
            end else if (falls & took_part) begin
                lost_open <= 1'b1;
            end
        end
    end

    assign cpi_lost = cpi_end & lost_open;

endmodule
