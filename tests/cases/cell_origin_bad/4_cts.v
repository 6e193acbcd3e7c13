// ============================================================
// 4_cts.v : clock tree netlist of the cell origin bad case
// ============================================================
// spare_buffer_4 follows no naming of the flow's passes, so its
// origin is unknown and the accounting must stop on it.
module cell_origin_bad (clk, rst_n, scan_en, d, q);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] d;
 output [1:0] q;
 wire [1:0] data;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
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
 sg13g2_dlygate4sd3_1 hold3 (.A(data[0]),
    .X(n3));
 sg13g2_buf_1 spare_buffer_4 (.A(n3),
    .X(n4));
 RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (.A_CLK(clk),
    .A_DIN({n4, d[1]}),
    .A_DOUT({q[1], q[0]}));
endmodule
