// ============================================================
// mtd_clutter_map.v : clutter map update and filter-0 detection
// ============================================================

module mtd_clutter_map (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sweep_active,
    input  wire [10:0] sweep_count,

    input  wire        test_request,
    input  wire [7:0]  test_owned_index,
    input  wire [15:0] test_magnitude,

    input  wire [7:0]  proc_azimuth_cell,
    input  wire [5:0]  proc_map_on,
    input  wire [5:0]  proc_map_off,
    input  wire        proc_learning,

    output reg  [3:0]  map_enable,
    output reg         map_write,
    output reg  [10:0] map_address,
    output reg  [63:0] map_write_data,
    output reg  [63:0] map_write_mask,
    input  wire [63:0] map_read_data0,
    input  wire [63:0] map_read_data1,
    input  wire [63:0] map_read_data2,
    input  wire [63:0] map_read_data3,

    output reg         detect_valid,
    output reg  [15:0] detect_magnitude,

    output wire        map_idle
);

    localparam [7:0] CLEAR_BYTE = 8'h7F;

    // ------------------------------------------------------------
    // Read-modify-write sequence, one cell per request
    // ------------------------------------------------------------
    reg        stage1;
    reg        stage2;
    reg        stage3;
    reg        stage4;
    reg [2:0]  byte_lane;
    reg [1:0]  macro_select;
    reg [15:0] magnitude;
    reg [6:0]  level_measured;
    reg [7:0]  cell_old;

    wire [1:0] request_macro;
    wire [7:0] cell_new;
    wire       cell_detect;

    assign request_macro = proc_azimuth_cell[7:6];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
            stage3 <= 1'b0;
            stage4 <= 1'b0;
        end else begin
            stage1 <= test_request;
            stage2 <= stage1;
            stage3 <= stage2;
            stage4 <= stage3;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_lane    <= 3'd0;
            macro_select <= 2'd0;
            magnitude    <= 16'd0;
        end else if (test_request) begin
            byte_lane    <= test_owned_index[2:0];
            macro_select <= request_macro;
            magnitude    <= test_magnitude;
        end
    end

    // ------------------------------------------------------------
    // Macro port
    // ------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_enable     <= 4'd0;
            map_write      <= 1'b0;
            map_address    <= 11'd0;
            map_write_data <= 64'd0;
            map_write_mask <= 64'd0;
        end else if (sweep_active) begin
            map_enable     <= 4'b1111;
            map_write      <= 1'b1;
            map_address    <= sweep_count;
            map_write_data <= {8{CLEAR_BYTE}};
            map_write_mask <= {64{1'b1}};
        end else if (test_request) begin
            map_enable  <= 4'b0001 << request_macro;
            map_write   <= 1'b0;
            map_address <= {proc_azimuth_cell[5:0], test_owned_index[7:3]};
        end else if (stage4) begin
            map_enable     <= 4'b0001 << macro_select;
            map_write      <= 1'b1;
            map_write_data <= {8{cell_new}};
            map_write_mask <= {56'd0, 8'hFF} << {byte_lane, 3'd0};
        end else begin
            map_enable <= 4'd0;
        end
    end

    // ------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------
    // No enable and no logic here: the macro output arrives late in the cycle
    reg [63:0] capture0;
    reg [63:0] capture1;
    reg [63:0] capture2;
    reg [63:0] capture3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture0 <= 64'd0;
            capture1 <= 64'd0;
            capture2 <= 64'd0;
            capture3 <= 64'd0;
        end else begin
            capture0 <= map_read_data0;
            capture1 <= map_read_data1;
            capture2 <= map_read_data2;
            capture3 <= map_read_data3;
        end
    end

    reg  [63:0] word_read;

    always @(*) begin
        case (macro_select)
            2'd0:    word_read = capture0;
            2'd1:    word_read = capture1;
            2'd2:    word_read = capture2;
            default: word_read = capture3;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_old <= 8'd0;
        end else if (stage3) begin
            cell_old <= word_read[{byte_lane, 3'd0} +: 8];
        end
    end

    // ------------------------------------------------------------
    // Quasi-logarithmic level
    // ------------------------------------------------------------
    // Highest set bit e gives 8(e-2) plus the three bits below it
    reg [6:0] level_comb;
    reg [3:0] octave;
    integer   bit_index;

    always @(*) begin
        level_comb = {4'd0, magnitude[2:0]};
        octave     = 4'd0;
        for (bit_index = 3; bit_index < 16; bit_index = bit_index + 1) begin
            octave = octave + 4'd1;
            if (magnitude[bit_index]) begin
                level_comb = {octave, magnitude[bit_index - 1 -: 3]};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_measured <= 7'd0;
        end else if (stage1) begin
            level_measured <= level_comb;
        end
    end

    // ------------------------------------------------------------
    // Update rules
    // ------------------------------------------------------------
    wire [6:0] level_old;
    wire       hysteresis;
    wire [5:0] margin;
    wire [7:0] level_limit;
    // verilator lint_off UNUSEDSIGNAL
    wire [7:0] level_sum;
    // verilator lint_on UNUSEDSIGNAL
    wire [6:0] level_step;

    assign level_old     = cell_old[6:0];
    assign hysteresis    = cell_old[7];
    assign margin        = hysteresis ? proc_map_off : proc_map_on;
    assign level_limit   = {1'b0, level_old} + {2'b00, margin};
    assign level_sum     = {1'b0, level_old} + {1'b0, level_measured} + 8'd1;
    assign level_step    = (level_measured > level_old) ? (level_old + 7'd1) : ((level_measured < level_old) ? (level_old - 7'd1) : level_old);

    assign cell_detect = (level_old != 7'd127) && !proc_learning && ({1'b0, level_measured} > level_limit);
    assign cell_new    = (level_old == 7'd127) ? {1'b0, level_measured} :
                         proc_learning         ? {1'b0, level_sum[7:1]} :
                         cell_detect           ? {1'b1, level_old} :
                                                 {1'b0, level_step};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_valid     <= 1'b0;
            detect_magnitude <= 16'd0;
        end else begin
            detect_valid <= stage4 && cell_detect;
            if (stage4) begin
                detect_magnitude <= magnitude;
            end
        end
    end

    assign map_idle = (map_enable == 4'd0) && !stage1 && !stage2 && !stage3 && !stage4;

endmodule
