// ============================================================
// mtd_merge_skid.v : two-entry buffer with registered ready
// ============================================================

module mtd_merge_skid #(
    parameter WIDTH = 48
) (
    input  wire             clk,
    input  wire             stage_clk,
    input  wire             rst_n,
    input  wire             test_enable,

    // upstream
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             in_ready,

    // head
    output reg              head_valid,
    output reg  [WIDTH-1:0] head_data,
    input  wire             pop,

    // a word is held
    output wire             busy
);

    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire accept    = in_valid & ~skid_valid;
    wire head_free = ~head_valid | pop;

    wire [WIDTH-1:0] head_candidate = skid_valid ? skid_data : in_data;

    // pop reaches only the head load and the two valid flags
    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_data  <= {WIDTH{1'b0}};
        end else if (head_free) begin
            head_valid <= skid_valid | accept;
            head_data  <= head_candidate;
        end
    end

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= (skid_valid | accept) & ~head_free;
        end
    end

    // The skid register is read only while skid_valid is set, so it loads
    // only on an accepted word and keeps its clock still between words.
    wire skid_clk;

    mtd_clock_gate u_gate_skid (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_enable),
        .clk_gated   (skid_clk)
    );

    always @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_data <= {WIDTH{1'b0}};
        end else begin
            skid_data <= in_data;
        end
    end

    assign in_ready = ~skid_valid;
    assign busy     = head_valid | skid_valid;

endmodule
