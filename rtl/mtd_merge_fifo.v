// ============================================================
// mtd_merge_fifo.v : eight-report skid buffer of a partition
// ============================================================

module mtd_merge_fifo (
    input  wire        clk,
    input  wire        stage_clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        flush,

    // from the isolation pipeline
    input  wire        write,
    input  wire [47:0] write_data,

    // head
    output wire        head_valid,
    output wire [47:0] head_data,
    input  wire        pop,

    // fill after this cycle
    output wire [3:0]  count_next,

    // a change is due with no write or pop
    output wire        busy
);

    localparam [3:0] DEPTH = 4'd8;

    wire [47:0] entry [0:7];
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [3:0]  count;

    wire write_taken = write & ~flush & (count != DEPTH);
    wire pop_taken   = pop & ~flush & (count != 4'd0);

    assign count_next = flush ? 4'd0 : count + {3'd0, write_taken} - {3'd0, pop_taken};

    // Pointers and count sit below the stage's gate, the entry gates on
    // the free clock, so every entry register is one tree from the trunk.
    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
        end else begin
            count <= count_next;
            if (flush) begin
                write_pointer <= 3'd0;
                read_pointer  <= 3'd0;
            end else begin
                if (write_taken) begin
                    write_pointer <= write_pointer + 3'd1;
                end
                if (pop_taken) begin
                    read_pointer <= read_pointer + 3'd1;
                end
            end
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : gen_entry
            wire entry_clk;

            mtd_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (write_taken & (write_pointer == slot)),
                .test_enable (test_enable),
                .clk_gated   (entry_clk)
            );

            // one register per entry, each on its own gated clock
            reg [47:0] data;

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    data <= 48'd0;
                end else begin
                    data <= write_data;
                end
            end

            assign entry[slot] = data;
        end
    endgenerate

    assign head_valid = count != 4'd0;
    assign busy       = head_valid | (flush & ((write_pointer != 3'd0) | (read_pointer != 3'd0)));
    assign head_data  = entry[read_pointer];

endmodule
