// ============================================================
// mtd_part_input.v : segment registers, event queue, dispatch
// ============================================================

module mtd_part_input #(
    parameter WINDOW_SIDE = 8,
    parameter INDEX_WIDTH = 8
) (
    input  wire                   clk,
    input  wire                   rst_n,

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

    input  wire                   participating,
    input  wire                   pulse_open,
    input  wire [2:0]             pulse_number,
    input  wire                   lane_ready,
    input  wire                   store_ready,

    output wire                   header_take,
    output wire                   header_end,
    output wire [2:0]             header_pulse,
    output wire [11:0]            header_azimuth,
    output wire                   header_fresh,

    output wire                   lane_start,
    output wire [31:0]            lane_sample,
    output wire [9:0]             lane_range,
    output wire [INDEX_WIDTH-1:0] lane_index,
    output wire                   lane_void,

    output wire                   store_write,
    output wire [10:0]            store_address,
    output wire [63:0]            store_data,
    output wire [63:0]            store_mask,

    output wire                   input_idle
);

    localparam KIND_CELL  = 2'd0;
    localparam KIND_START = 2'd1;
    localparam KIND_END   = 2'd2;
    localparam ENTRY_BITS = 45;
    localparam [10:0] SIDE = WINDOW_SIDE;

    // ------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------
    reg        in_valid;
    reg [1:0]  in_kind;
    reg [9:0]  in_range;
    reg        in_void;
    reg [15:0] in_i;
    reg [15:0] in_q;
    reg [2:0]  in_pulse;
    reg [11:0] in_azimuth;
    reg        in_fresh;
    reg [1:0]  index_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid   <= 1'b0;
            in_kind    <= 2'd0;
            in_range   <= 10'd0;
            in_void    <= 1'b0;
            in_i       <= 16'd0;
            in_q       <= 16'd0;
            in_pulse   <= 3'd0;
            in_azimuth <= 12'd0;
            in_fresh   <= 1'b0;
            index_q    <= 2'd0;
        end else begin
            in_valid   <= seg_valid;
            in_kind    <= seg_kind;
            in_range   <= seg_range;
            in_void    <= seg_void;
            in_i       <= seg_i;
            in_q       <= seg_q;
            in_pulse   <= seg_pulse;
            in_azimuth <= seg_azimuth;
            in_fresh   <= seg_fresh;
            index_q    <= cfg_index;
        end
    end

    // ------------------------------------------------------------
    // Event queue
    // ------------------------------------------------------------
    // Header fields share the sample field: pulse 2:0, azimuth 14:3, fresh 15
    wire [31:0] in_payload;
    wire [ENTRY_BITS-1:0] in_entry;

    assign in_payload = (in_kind == KIND_CELL) ? {in_i, in_q} : {16'd0, in_fresh, in_azimuth, in_pulse};
    assign in_entry   = {in_kind, in_range, in_void, in_payload};

    reg [ENTRY_BITS-1:0] queue_entry [0:3];
    reg [1:0]            queue_write;
    reg [1:0]            queue_read;
    reg [2:0]            queue_count;
    wire                 queue_pop;
    wire [ENTRY_BITS-1:0] head;
    integer              slot;

    assign head = queue_entry[queue_read];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                queue_entry[slot] <= {ENTRY_BITS{1'b0}};
            end
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (in_valid) begin
                queue_entry[queue_write] <= in_entry;
                queue_write              <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            if (in_valid && !queue_pop) begin
                queue_count <= queue_count + 3'd1;
            end else if (!in_valid && queue_pop) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    // ------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------
    wire [1:0]  head_kind;
    wire [9:0]  head_range;
    wire        head_void;
    wire [31:0] head_payload;
    wire        head_valid;
    wire        is_cell;
    wire        cell_active;
    wire        to_lane;
    wire        to_store;

    assign head_kind    = head[44:43];
    assign head_range   = head[42:33];
    assign head_void    = head[32];
    assign head_payload = head[31:0];
    assign head_valid   = (queue_count != 3'd0);

    assign is_cell     = (head_kind == KIND_CELL);
    assign cell_active = participating && pulse_open;
    assign to_lane     = is_cell && cell_active && (pulse_number == 3'd7);
    assign to_store    = is_cell && cell_active && (pulse_number != 3'd7);

    assign queue_pop = head_valid && (to_lane ? lane_ready : (to_store ? store_ready : 1'b1));

    // Window index of the cell, l = r - (240k - W)
    reg  [10:0] partition_offset;

    // verilator lint_off UNUSEDSIGNAL
    wire [10:0] index_full;
    // verilator lint_on UNUSEDSIGNAL

    always @(*) begin
        case (index_q)
            2'd0:    partition_offset = 11'd0;
            2'd1:    partition_offset = 11'd240;
            2'd2:    partition_offset = 11'd480;
            default: partition_offset = 11'd720;
        endcase
    end

    assign index_full = {1'b0, head_range} + SIDE - partition_offset;

    assign header_take    = queue_pop && ((head_kind == KIND_START) || (head_kind == KIND_END));
    assign header_end     = (head_kind == KIND_END);
    assign header_pulse   = head_payload[2:0];
    assign header_azimuth = head_payload[14:3];
    assign header_fresh   = head_payload[15];

    assign lane_start  = queue_pop && to_lane;
    assign lane_sample = head_payload;
    assign lane_range  = head_range;
    assign lane_index  = index_full[INDEX_WIDTH-1:0];
    assign lane_void   = head_void;

    // Pulse p of cell l sits in word 4l + p/2, odd pulses in the upper half
    assign store_write   = queue_pop && to_store;
    assign store_address = {index_full[8:0], pulse_number[2:1]};
    assign store_data    = {head_payload, head_payload};
    assign store_mask    = pulse_number[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    assign input_idle = !in_valid && !head_valid;

endmodule
