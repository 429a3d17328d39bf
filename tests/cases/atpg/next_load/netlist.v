module atpg_next_load (core_clk,
    rst_n,
    scan_en,
    test_mode,
    d,
    scan_in,
    scan_out);
 input core_clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_root;
 wire se;
 wire rst_b;
 wire a0;
 wire a1;
 wire a2;
 wire g;
 wire h1;
 wire h2;
 wire g_n;
 wire one;

 sg13g2_buf_2 clkbuf_root (.A(core_clk),
    .X(clk_root));
 sg13g2_buf_1 se_buf (.A(scan_en),
    .X(se));
 sg13g2_buf_1 rst_buf (.A(rst_n),
    .X(rst_b));
 sg13g2_inv_1 u_inv (.A(g),
    .Y(g_n));
 sg13g2_nand2_1 u_nand (.A(g),
    .B(g_n),
    .Y(one));
 sg13g2_sdfrbpq_1 a0_reg (.Q(a0),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(scan_in[0]),
    .D(d),
    .SCE(se));
 sg13g2_sdfrbpq_1 a1_reg (.Q(a1),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(a0),
    .D(a0),
    .SCE(se));
 sg13g2_sdfrbpq_1 a2_reg (.Q(a2),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(a1),
    .D(a1),
    .SCE(se));
 sg13g2_sdfrbpq_1 f_reg (.Q(scan_out[0]),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(a2),
    .D(one),
    .SCE(se));
 sg13g2_sdfrbpq_1 g_reg (.Q(g),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(scan_in[1]),
    .D(d),
    .SCE(se));
 sg13g2_sdfrbpq_1 h1_reg (.Q(h1),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(g),
    .D(g),
    .SCE(se));
 sg13g2_sdfrbpq_1 h2_reg (.Q(h2),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(h1),
    .D(h1),
    .SCE(se));
 sg13g2_sdfrbpq_1 h3_reg (.Q(scan_out[1]),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(h2),
    .D(h2),
    .SCE(se));
endmodule
