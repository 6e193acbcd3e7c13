// ============================================================
// 3_place.v : placed netlist of the cell origin bad case
// ============================================================
module cell_origin_bad (clk, rst_n, scan_en, d, q);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] d;
 output [1:0] q;
 wire [1:0] data;
 wire n1;
 wire n2;
 sg13g2_buf_1 input1 (.A(d[0]),
    .X(n2));
 sg13g2_buf_1 _1_ (.A(n2),
    .X(n1));
 sg13g2_sdfrbpq_1 u_reg (.CLK(clk),
    .D(n1),
    .SCD(d[1]),
    .SCE(scan_en),
    .RESET_B(rst_n),
    .Q(data[0]));
 RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (.A_CLK(clk),
    .A_DIN({data[0], d[1]}),
    .A_DOUT({q[1], q[0]}));
endmodule
