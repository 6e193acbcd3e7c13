// ============================================================
// delay_cells_bad.v : top netlist with a malformed delay cell
// ============================================================
// hold2 names its output pin without parentheses, so the reader
// must stop on it.
module mtd_top (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;
 sg13g2_dlygate4sd3_1 hold1 (.A(d),
    .X(n1));
 sg13g2_dlygate4sd1_1 hold2 (.A(n1),
    .X n2);
 sg13g2_dfrbpq_1 u_reg (.CLK(clk),
    .D(n2),
    .RESET_B(1'b1),
    .Q(q));
endmodule
