// ============================================================
// mtd_cfar.v : CFAR window, running sums and threshold
// ============================================================

module mtd_cfar #(
    parameter WINDOW_SIDE = 8,
    parameter INDEX_WIDTH = 8
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   window_clear,
    input  wire                   proc_fresh,
    input  wire [7:0]             proc_cfar_scale,
    input  wire [15:0]            proc_cfar_floor,

    input  wire                   mag_valid,
    input  wire [2:0]             mag_filter,
    input  wire [15:0]            mag_value,
    input  wire [9:0]             mag_range,
    input  wire [INDEX_WIDTH-1:0] mag_index,
    input  wire                   mag_void,

    input  wire [62:0]            read_data,
    input  wire                   delay_load,
    input  wire [1:0]             delay_load_word,
    input  wire                   delay_load_present,

    output wire                   test_request,
    output wire [7:0]             test_owned_index,
    output wire [15:0]            test_magnitude,
    output reg  [9:0]             center_range,

    output reg                    detect_valid,
    output reg  [2:0]             detect_filter,
    output reg  [15:0]            detect_magnitude,

    output reg                    delay_write_request,
    output wire [10:0]            delay_write_address,
    output wire [63:0]            delay_write_data,
    input  wire                   delay_write_grant,

    output wire                   cfar_idle
);

    localparam NEAR_WORDS = 8 * (WINDOW_SIDE + 1);
    localparam FAR_WORDS  = 7 * WINDOW_SIDE;
    localparam CELLS      = 2 * WINDOW_SIDE + 1;
    localparam TABLE_SIZE = 64;
    localparam [10:0] DELAY_LINE_BASE = 11'd1056;
    localparam [9:0]  SIDE            = WINDOW_SIDE;
    localparam [10:0] SIDE_TWICE      = 2 * WINDOW_SIDE;

    integer position;

    // ------------------------------------------------------------
    // Window shift, one magnitude per step
    // ------------------------------------------------------------
    // Cells up to the cell under test keep all eight filters (filter 0 for
    // the map); the far side keeps filters 1 to 7 and skips step 0.
    wire step;
    wire step_first;
    wire step_sum;
    wire step_last;

    assign step       = mag_valid;
    assign step_first = mag_valid && (mag_filter == 3'd0);
    assign step_sum   = mag_valid && (mag_filter != 3'd0);
    assign step_last  = mag_valid && (mag_filter == 3'd7);

    reg [15:0] near_word [0:NEAR_WORDS-1];
    reg [15:0] far_word  [0:FAR_WORDS-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (position = 0; position < NEAR_WORDS; position = position + 1) begin
                near_word[position] <= 16'd0;
            end
        end else if (step) begin
            near_word[0] <= mag_value;
            for (position = 1; position < NEAR_WORDS; position = position + 1) begin
                near_word[position] <= near_word[position - 1];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (position = 0; position < FAR_WORDS; position = position + 1) begin
                far_word[position] <= 16'd0;
            end
        end else if (step_sum) begin
            far_word[0] <= near_word[NEAR_WORDS - 1];
            for (position = 1; position < FAR_WORDS; position = position + 1) begin
                far_word[position] <= far_word[position - 1];
            end
        end
    end

    // Words that enter or leave the reference set at this step
    wire [15:0] word_entering;
    wire [15:0] word_center_out;
    wire [15:0] word_center_in;
    wire [15:0] word_oldest;

    assign word_entering   = mag_value;
    assign word_center_out = near_word[NEAR_WORDS - 1];
    assign word_center_in  = near_word[8 * WINDOW_SIDE - 1];
    assign word_oldest     = far_word[FAR_WORDS - 1];

    // ------------------------------------------------------------
    // Data flags and reference count
    // ------------------------------------------------------------
    reg [CELLS-1:0] data_flag;
    reg             flag_entering;
    reg             flag_center_out;
    reg             flag_center_in;
    reg             flag_oldest;
    reg [4:0]       count_current;
    wire [4:0]      count_next;

    assign count_next = count_current + {4'd0, !mag_void} + {4'd0, data_flag[WINDOW_SIDE]} - {4'd0, data_flag[WINDOW_SIDE - 1]} - {4'd0, data_flag[CELLS - 1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_flag       <= {CELLS{1'b0}};
            flag_entering   <= 1'b0;
            flag_center_out <= 1'b0;
            flag_center_in  <= 1'b0;
            flag_oldest     <= 1'b0;
            count_current   <= 5'd0;
        end else if (window_clear) begin
            data_flag     <= {CELLS{1'b0}};
            count_current <= 5'd0;
        end else if (step_first) begin
            data_flag       <= {data_flag[CELLS-2:0], !mag_void};
            flag_entering   <= !mag_void;
            flag_center_out <= data_flag[WINDOW_SIDE];
            flag_center_in  <= data_flag[WINDOW_SIDE - 1];
            flag_oldest     <= data_flag[CELLS - 1];
            count_current   <= count_next;
        end
    end

    // ------------------------------------------------------------
    // Running sums, filters 1 to 7 rotating through one adder
    // ------------------------------------------------------------
    reg  [20:0] sum_ring [0:6];
    wire [20:0] sum_next;

    assign sum_next = sum_ring[0] + (flag_entering ? {5'd0, word_entering} : 21'd0) + (flag_center_out ? {5'd0, word_center_out} : 21'd0) - (flag_center_in ? {5'd0, word_center_in} : 21'd0) - (flag_oldest ? {5'd0, word_oldest} : 21'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (position = 0; position < 7; position = position + 1) begin
                sum_ring[position] <= 21'd0;
            end
        end else if (window_clear) begin
            for (position = 0; position < 7; position = position + 1) begin
                sum_ring[position] <= 21'd0;
            end
        end else if (step_sum) begin
            for (position = 0; position < 6; position = position + 1) begin
                sum_ring[position] <= sum_ring[position + 1];
            end
            sum_ring[6] <= sum_next;
        end
    end

    // ------------------------------------------------------------
    // Cell under test
    // ------------------------------------------------------------
    wire [10:0] test_index;
    wire        test_owned;
    reg         center_decided;
    reg  [10:0] center_delay_base;

    assign test_index       = {{(11-INDEX_WIDTH){1'b0}}, mag_index} - SIDE_TWICE;
    assign test_owned       = !test_index[10] && (test_index < 11'd240);
    assign test_request     = step_first && data_flag[WINDOW_SIDE - 1] && test_owned;
    assign test_owned_index = test_index[7:0];
    assign test_magnitude   = word_center_in;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            center_decided     <= 1'b0;
            center_range       <= 10'd0;
            center_delay_base  <= 11'd0;
        end else if (window_clear) begin
            center_decided <= 1'b0;
        end else if (step_first) begin
            center_decided     <= test_request;
            center_range       <= mag_range - SIDE;
            center_delay_base  <= DELAY_LINE_BASE + test_index + {test_index[9:0], 1'b0};
        end
    end

    // ------------------------------------------------------------
    // Previous-CPI sums from the delay line
    // ------------------------------------------------------------
    reg  [20:0] previous_sum [0:6];
    reg  [4:0]  previous_count;
    wire        previous_use;

    assign previous_use = delay_load_present && !proc_fresh;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (position = 0; position < 7; position = position + 1) begin
                previous_sum[position] <= 21'd0;
            end
            previous_count <= 5'd0;
        end else if (delay_load) begin
            if (delay_load_word == 2'd0) begin
                previous_sum[0] <= previous_use ? read_data[20:0] : 21'd0;
                previous_sum[1] <= previous_use ? read_data[41:21] : 21'd0;
                previous_sum[2] <= previous_use ? read_data[62:42] : 21'd0;
            end else if (delay_load_word == 2'd1) begin
                previous_sum[3] <= previous_use ? read_data[20:0] : 21'd0;
                previous_sum[4] <= previous_use ? read_data[41:21] : 21'd0;
                previous_sum[5] <= previous_use ? read_data[62:42] : 21'd0;
            end else begin
                previous_sum[6] <= previous_use ? read_data[20:0] : 21'd0;
                previous_count  <= previous_use ? read_data[25:21] : 5'd0;
            end
        end else if (step_sum) begin
            for (position = 0; position < 6; position = position + 1) begin
                previous_sum[position] <= previous_sum[position + 1];
            end
            previous_sum[6] <= 21'd0;
        end
    end

    // ------------------------------------------------------------
    // Reciprocal table, R(n) = floor((65536 + floor(n / 2)) / n)
    // ------------------------------------------------------------
    wire [16:0] recip_table [0:TABLE_SIZE-1];

    genvar entry;
    generate
        for (entry = 0; entry < TABLE_SIZE; entry = entry + 1) begin : recip_rom
            if ((entry == 0) || (entry > 4 * WINDOW_SIDE)) begin : unused
                assign recip_table[entry] = 17'd0;
            end else begin : used
                assign recip_table[entry] = (65536 + entry / 2) / entry;
            end
        end
    endgenerate

    // ------------------------------------------------------------
    // Threshold pipeline, one filter per cycle
    // ------------------------------------------------------------
    wire [5:0] count_total;

    assign count_total = {1'b0, count_current} + {1'b0, previous_count};

    // Stage 1: total sum and reciprocal
    reg [21:0] total_sum;
    reg [16:0] recip;
    reg [15:0] stage1_magnitude;
    reg [2:0]  stage1_filter;
    reg        stage1_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_sum        <= 22'd0;
            recip            <= 17'd0;
            stage1_magnitude <= 16'd0;
            stage1_filter    <= 3'd0;
            stage1_valid     <= 1'b0;
        end else begin
            stage1_valid <= step_sum && center_decided && (count_total != 6'd0);
            if (step_sum) begin
                total_sum        <= {1'b0, sum_next} + {1'b0, previous_sum[0]};
                recip            <= recip_table[count_total];
                stage1_magnitude <= word_center_in;
                stage1_filter    <= mag_filter;
            end
        end
    end

    // Stage 2: partial products
    reg [30:0] product_high;
    reg [29:0] product_low;
    reg [15:0] stage2_magnitude;
    reg [2:0]  stage2_filter;
    reg        stage2_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_high     <= 31'd0;
            product_low      <= 30'd0;
            stage2_magnitude <= 16'd0;
            stage2_filter    <= 3'd0;
            stage2_valid     <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
            if (stage1_valid) begin
                product_high     <= total_sum * recip[16:8];
                product_low      <= total_sum * recip[7:0];
                stage2_magnitude <= stage1_magnitude;
                stage2_filter    <= stage1_filter;
            end
        end
    end

    // Stage 3: mean
    // verilator lint_off UNUSEDSIGNAL
    wire [38:0] product_full;
    // verilator lint_on UNUSEDSIGNAL

    assign product_full = {product_high, 8'd0} + {9'd0, product_low};

    reg [16:0] mean;
    reg [15:0] stage3_magnitude;
    reg [2:0]  stage3_filter;
    reg        stage3_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mean             <= 17'd0;
            stage3_magnitude <= 16'd0;
            stage3_filter    <= 3'd0;
            stage3_valid     <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
            if (stage2_valid) begin
                mean             <= product_full[32:16];
                stage3_magnitude <= stage2_magnitude;
                stage3_filter    <= stage2_filter;
            end
        end
    end

    // Stage 4: scaled mean
    // verilator lint_off UNUSEDSIGNAL
    wire [24:0] scaled_full;
    // verilator lint_on UNUSEDSIGNAL

    assign scaled_full = mean * proc_cfar_scale;

    reg [20:0] scaled;
    reg [15:0] stage4_magnitude;
    reg [2:0]  stage4_filter;
    reg        stage4_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled           <= 21'd0;
            stage4_magnitude <= 16'd0;
            stage4_filter    <= 3'd0;
            stage4_valid     <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
            if (stage3_valid) begin
                scaled           <= scaled_full[24:4];
                stage4_magnitude <= stage3_magnitude;
                stage4_filter    <= stage3_filter;
            end
        end
    end

    // Stage 5: threshold and compare
    wire [20:0] threshold;

    assign threshold = (scaled > {5'd0, proc_cfar_floor}) ? scaled : {5'd0, proc_cfar_floor};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_valid     <= 1'b0;
            detect_filter    <= 3'd0;
            detect_magnitude <= 16'd0;
        end else begin
            detect_valid <= stage4_valid && ({5'd0, stage4_magnitude} > threshold);
            if (stage4_valid) begin
                detect_filter    <= stage4_filter;
                detect_magnitude <= stage4_magnitude;
            end
        end
    end

    // ------------------------------------------------------------
    // Delay-line write of the decided cell
    // ------------------------------------------------------------
    // The sums stay put from the last step until the next cell, ample time
    // for three writes between lane reads
    reg [1:0] delay_write_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_write_request <= 1'b0;
            delay_write_word    <= 2'd0;
        end else if (step_last && center_decided) begin
            delay_write_request <= 1'b1;
            delay_write_word    <= 2'd0;
        end else if (delay_write_grant) begin
            delay_write_word <= delay_write_word + 2'd1;
            if (delay_write_word == 2'd2) begin
                delay_write_request <= 1'b0;
            end
        end
    end

    assign delay_write_address = center_delay_base + {9'd0, delay_write_word};
    assign delay_write_data    = (delay_write_word == 2'd0) ? {1'b0, sum_ring[2], sum_ring[1], sum_ring[0]} :
                                 (delay_write_word == 2'd1) ? {1'b0, sum_ring[5], sum_ring[4], sum_ring[3]} :
                                                              {38'd0, count_current, sum_ring[6]};

    assign cfar_idle = !delay_write_request;

endmodule
