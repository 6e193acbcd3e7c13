// ============================================================
// mtd_doppler.v : complex MAC lane, eight filters, magnitude
// ============================================================

module mtd_doppler #(
    parameter WINDOW_SIDE = 8,
    parameter INDEX_WIDTH = 8
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   lane_start,
    input  wire [31:0]            lane_sample,
    input  wire [9:0]             lane_range,
    input  wire [INDEX_WIDTH-1:0] lane_index,
    input  wire                   lane_void,
    output wire                   lane_ready,

    output wire                   lane_read,
    output wire [10:0]            lane_read_address,
    input  wire [63:0]            read_data,

    output wire                   delay_load,
    output wire [1:0]             delay_load_word,
    output wire                   delay_load_present,

    output reg                    mag_valid,
    output reg  [2:0]             mag_filter,
    output reg  [15:0]            mag_value,
    output reg  [9:0]             mag_range,
    output reg  [INDEX_WIDTH-1:0] mag_index,
    output reg                    mag_void
);

    localparam [10:0] DELAY_LINE_BASE = 11'd1056;
    localparam [10:0] SIDE_TWICE      = 2 * WINDOW_SIDE;

    // ------------------------------------------------------------
    // Slot sequencer
    // ------------------------------------------------------------
    reg [6:0]             phase;
    reg                   slot_active;
    reg [31:0]            sample_last;
    reg [INDEX_WIDTH-1:0] cell_index;
    reg [9:0]             cell_range;
    reg                   cell_void;
    reg [10:0]            delay_base;
    reg                   delay_present;
    wire [10:0]           owned_index;

    // Owned index of the cell that becomes the cell under test with this one
    assign owned_index = {{(11-INDEX_WIDTH){1'b0}}, lane_index} - SIDE_TWICE;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase         <= 7'd0;
            slot_active   <= 1'b0;
            sample_last   <= 32'd0;
            cell_index    <= {INDEX_WIDTH{1'b0}};
            cell_range    <= 10'd0;
            cell_void     <= 1'b0;
            delay_base    <= 11'd0;
            delay_present <= 1'b0;
        end else if (lane_start) begin
            phase         <= 7'd1;
            slot_active   <= 1'b1;
            sample_last   <= lane_sample;
            cell_index    <= lane_index;
            cell_range    <= lane_range;
            cell_void     <= lane_void;
            delay_base    <= DELAY_LINE_BASE + owned_index + {owned_index[9:0], 1'b0};
            delay_present <= !owned_index[10] && (owned_index < 11'd240);
        end else if (slot_active) begin
            phase <= phase + 7'd1;
            if (phase == 7'd67) begin
                slot_active <= 1'b0;
            end
        end
    end

    assign lane_ready = !slot_active;

    // ------------------------------------------------------------
    // Store reads
    // ------------------------------------------------------------
    // Pulse p is read at phase 8p+6, the delay line at phases 58 to 60
    wire       pulse_read;
    wire [1:0] read_word;
    wire       delay_read;
    wire [1:0] delay_word;

    assign read_word  = phase[5:4];
    assign pulse_read = slot_active && (phase[2:0] == 3'd6) && (phase <= 7'd54);
    assign delay_word = phase[1:0] - 2'd2;
    assign delay_read = slot_active && delay_present && (phase >= 7'd58) && (phase <= 7'd60);

    assign lane_read         = pulse_read || delay_read;
    assign lane_read_address = pulse_read ? {{(9-INDEX_WIDTH){1'b0}}, cell_index, read_word} : (delay_base + {9'd0, delay_word});

    assign delay_load         = slot_active && (phase >= 7'd61) && (phase <= 7'd63);
    assign delay_load_word    = phase[1:0] - 2'd1;
    assign delay_load_present = delay_present;

    // ------------------------------------------------------------
    // Product operands
    // ------------------------------------------------------------
    // Group 0 is pulse 7 from the cell itself, group j is pulse j-1.
    // Four products per group: I*w, Q*w, I*d, Q*d
    wire [2:0]  group;
    wire [1:0]  product_kind;
    wire        operand_load;
    wire [2:0]  group_pulse;
    wire [31:0] group_sample;
    wire [13:0] weight_full;
    wire [13:0] weight_diagonal;

    assign group        = phase[5:3];
    assign product_kind = phase[1:0] - 2'd1;
    assign operand_load = slot_active && (phase[2:0] >= 3'd1) && (phase[2:0] <= 3'd4) && (phase <= 7'd60);
    assign group_pulse  = group - 3'd1;
    assign group_sample = (group == 3'd0) ? sample_last : (group_pulse[0] ? read_data[63:32] : read_data[31:0]);

    reg signed [15:0] operand_sample;
    reg        [13:0] operand_weight;
    reg               operand_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_sample <= 16'sd0;
            operand_weight <= 14'd0;
            operand_valid  <= 1'b0;
        end else begin
            operand_valid <= operand_load;
            if (operand_load) begin
                operand_sample <= product_kind[0] ? group_sample[15:0] : group_sample[31:16];
                operand_weight <= product_kind[1] ? weight_diagonal : weight_full;
            end
        end
    end

    // ------------------------------------------------------------
    // Multiplier, two stages
    // ------------------------------------------------------------
    reg signed [22:0] partial_high;
    reg signed [22:0] partial_low;
    reg               partial_valid;
    wire signed [7:0] weight_high;
    wire signed [7:0] weight_low;
    wire signed [22:0] partial_high_full;
    wire signed [22:0] partial_low_full;

    assign weight_high       = {1'b0, operand_weight[13:7]};
    assign weight_low        = {1'b0, operand_weight[6:0]};
    assign partial_high_full = operand_sample * weight_high;
    assign partial_low_full  = operand_sample * weight_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_high  <= 23'sd0;
            partial_low   <= 23'sd0;
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= operand_valid;
            if (operand_valid) begin
                partial_high <= partial_high_full;
                partial_low  <= partial_low_full;
            end
        end
    end

    wire signed [29:0] product;

    assign product = {partial_high, 7'd0} + {{7{partial_low[22]}}, partial_low};

    // Products of the next group shift in; the bank takes them at the group boundary
    reg signed [29:0] next_product [0:3];
    reg signed [29:0] bank_iw;
    reg signed [29:0] bank_qw;
    reg signed [29:0] bank_id;
    reg signed [29:0] bank_qd;
    wire              bank_load;
    integer           entry;

    assign bank_load = slot_active && (phase[2:0] == 3'd7) && (phase <= 7'd63);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                next_product[entry] <= 30'sd0;
            end
            bank_iw <= 30'sd0;
            bank_qw <= 30'sd0;
            bank_id <= 30'sd0;
            bank_qd <= 30'sd0;
        end else begin
            if (partial_valid) begin
                next_product[0] <= next_product[1];
                next_product[1] <= next_product[2];
                next_product[2] <= next_product[3];
                next_product[3] <= product;
            end
            if (bank_load) begin
                bank_iw <= next_product[0];
                bank_qw <= next_product[1];
                bank_id <= next_product[2];
                bank_qd <= next_product[3];
            end
        end
    end

    // ------------------------------------------------------------
    // Coefficient select, pulses outer and filters inner
    // ------------------------------------------------------------
    reg  [5:0] mac_count;
    reg        mac_active;
    wire [2:0] mac_group;
    wire [2:0] mac_filter;
    wire [2:0] mac_pulse;
    wire [4:0] code;

    assign mac_group  = mac_count[5:3];
    assign mac_filter = mac_count[2:0];
    assign mac_pulse  = mac_group - 3'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_count  <= 6'd0;
            mac_active <= 1'b0;
        end else if (slot_active && (phase == 7'd7)) begin
            mac_count  <= 6'd0;
            mac_active <= 1'b1;
        end else if (mac_active) begin
            mac_count <= mac_count + 6'd1;
            if (mac_count == 6'd63) begin
                mac_active <= 1'b0;
            end
        end
    end

    mtd_doppler_rom u_rom (
        .code_filter     (mac_filter),
        .code_pulse      (mac_pulse),
        .code            (code),
        .weight_pulse    (group_pulse),
        .weight_full     (weight_full),
        .weight_diagonal (weight_diagonal)
    );

    wire signed [29:0] select_i;
    wire signed [29:0] select_q;
    wire signed [30:0] real_term_i;
    wire signed [30:0] real_term_q;
    wire signed [30:0] imag_term_i;
    wire signed [30:0] imag_term_q;

    assign select_i = code[4] ? bank_id : bank_iw;
    assign select_q = code[4] ? bank_qd : bank_qw;

    // Re += I Cr - Q Ci, Im += I Ci + Q Cr
    assign real_term_i = !code[3] ? 31'sd0 : (code[2] ? -{select_i[29], select_i} : {select_i[29], select_i});
    assign real_term_q = !code[1] ? 31'sd0 : (code[0] ? {select_q[29], select_q} : -{select_q[29], select_q});
    assign imag_term_i = !code[1] ? 31'sd0 : (code[0] ? -{select_i[29], select_i} : {select_i[29], select_i});
    assign imag_term_q = !code[3] ? 31'sd0 : (code[2] ? -{select_q[29], select_q} : {select_q[29], select_q});

    reg signed [30:0] add_real;
    reg signed [30:0] add_imag;
    reg               add_valid;
    reg               add_first;
    reg               add_last;
    reg        [2:0]  add_filter;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_real   <= 31'sd0;
            add_imag   <= 31'sd0;
            add_valid  <= 1'b0;
            add_first  <= 1'b0;
            add_last   <= 1'b0;
            add_filter <= 3'd0;
        end else begin
            add_valid  <= mac_active;
            if (mac_active) begin
                add_real   <= real_term_i + real_term_q;
                add_imag   <= imag_term_i + imag_term_q;
                add_first  <= (mac_group == 3'd0);
                add_last   <= (mac_group == 3'd7);
                add_filter <= mac_filter;
            end
        end
    end

    // ------------------------------------------------------------
    // Accumulator ring, one filter per cycle
    // ------------------------------------------------------------
    reg signed [32:0] ring_real [0:7];
    reg signed [32:0] ring_imag [0:7];
    wire signed [32:0] sum_real;
    wire signed [32:0] sum_imag;

    assign sum_real = (add_first ? 33'sd0 : ring_real[0]) + {{2{add_real[30]}}, add_real};
    assign sum_imag = (add_first ? 33'sd0 : ring_imag[0]) + {{2{add_imag[30]}}, add_imag};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                ring_real[entry] <= 33'sd0;
                ring_imag[entry] <= 33'sd0;
            end
        end else if (add_valid) begin
            for (entry = 0; entry < 7; entry = entry + 1) begin
                ring_real[entry] <= ring_real[entry + 1];
                ring_imag[entry] <= ring_imag[entry + 1];
            end
            ring_real[7] <= sum_real;
            ring_imag[7] <= sum_imag;
        end
    end

    // ------------------------------------------------------------
    // Magnitude
    // ------------------------------------------------------------
    reg        final_valid;
    reg [2:0]  final_filter;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_valid  <= 1'b0;
            final_filter <= 3'd0;
        end else begin
            final_valid <= add_valid && add_last;
            if (add_valid && add_last) begin
                final_filter <= add_filter;
            end
        end
    end

    wire signed [18:0] scaled_real;
    wire signed [18:0] scaled_imag;
    wire        [17:0] abs_real;
    wire        [17:0] abs_imag;

    assign scaled_real = ring_real[7][32:14];
    assign scaled_imag = ring_imag[7][32:14];
    assign abs_real    = scaled_real[18] ? (~scaled_real[17:0] + 18'd1) : scaled_real[17:0];
    assign abs_imag    = scaled_imag[18] ? (~scaled_imag[17:0] + 18'd1) : scaled_imag[17:0];

    reg [17:0] mag_a;
    reg [17:0] mag_b;
    reg        mag_stage;
    reg [2:0]  mag_stage_filter;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mag_a            <= 18'd0;
            mag_b            <= 18'd0;
            mag_stage        <= 1'b0;
            mag_stage_filter <= 3'd0;
        end else begin
            mag_stage <= final_valid;
            if (final_valid) begin
                mag_a            <= abs_real;
                mag_b            <= abs_imag;
                mag_stage_filter <= final_filter;
            end
        end
    end

    wire [17:0] larger;
    wire [16:0] smaller_half;
    wire [16:0] quarter;

    // verilator lint_off UNUSEDSIGNAL
    wire [18:0] blend;
    // verilator lint_on UNUSEDSIGNAL

    assign larger       = (mag_a >= mag_b) ? mag_a : mag_b;
    assign smaller_half = (mag_a >= mag_b) ? mag_b[17:1] : mag_a[17:1];
    assign blend        = {1'b0, larger} + {2'b00, smaller_half};
    assign quarter      = blend[18:2];

    // Cell sideband held from the start of the MAC run until its magnitudes leave
    reg [9:0]             tail_range;
    reg [INDEX_WIDTH-1:0] tail_index;
    reg                   tail_void;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_range <= 10'd0;
            tail_index <= {INDEX_WIDTH{1'b0}};
            tail_void  <= 1'b0;
        end else if (slot_active && (phase == 7'd7)) begin
            tail_range <= cell_range;
            tail_index <= cell_index;
            tail_void  <= cell_void;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mag_valid  <= 1'b0;
            mag_filter <= 3'd0;
            mag_value  <= 16'd0;
            mag_range  <= 10'd0;
            mag_index  <= {INDEX_WIDTH{1'b0}};
            mag_void   <= 1'b0;
        end else begin
            mag_valid <= mag_stage;
            if (mag_stage) begin
                mag_filter <= mag_stage_filter;
                mag_value  <= quarter[16] ? 16'hFFFF : quarter[15:0];
                mag_range  <= tail_range;
                mag_index  <= tail_index;
                mag_void   <= tail_void;
            end
        end
    end

endmodule
