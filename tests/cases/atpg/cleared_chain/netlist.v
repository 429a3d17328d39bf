module atpg_cleared_chain (core_clk,
    rst_n,
    scan_en,
    test_mode,
    a,
    b,
    c,
    d,
    e,
    scan_in,
    scan_out,
    y);
 input core_clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input a;
 input b;
 input c;
 input d;
 input e;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output y;

 wire clk_root;
 wire clk_gated;
 wire se;
 wire rst_b;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire n_d0;
 wire n_one;
 wire n_and;
 wire nb;
 wire r;
 wire n_or;
 wire g_tm;
 wire g_x;
 wire n_x;
 wire lo;
 wire lo_spare;
 wire din;
 wire [63:0] mem_q;

 sg13g2_buf_2 clkbuf_root (.A(core_clk),
    .X(clk_root));
 sg13g2_slgcp_1 u_gate (.GATE(a),
    .SCE(se),
    .CLK(clk_root),
    .GCLK(clk_gated));
 sg13g2_buf_1 se_buf (.A(scan_en),
    .X(se));
 sg13g2_tielo rst_tie (.L_LO(rst_b));
 sg13g2_tielo u_tie (.L_LO(lo));
 sg13g2_nand2_1 u_const (.A(c),
    .B(lo),
    .Y(n_one));
 sg13g2_xor2_1 u_d0 (.A(c),
    .B(n_one),
    .X(n_d0));
 sg13g2_and2_1 u_and (.A(a),
    .B(q0),
    .X(n_and));
 sg13g2_inv_1 u_inv (.A(b),
    .Y(nb));
 sg13g2_and2_1 u_red (.A(b),
    .B(nb),
    .X(r));
 sg13g2_or2_1 u_or (.A(r),
    .B(q1),
    .X(n_or));
 sg13g2_and2_1 u_tm (.A(test_mode),
    .B(d),
    .X(g_tm));
 sg13g2_and2_1 u_x (.A(mem_q[0]),
    .B(e),
    .X(g_x));
 sg13g2_or2_1 u_d3 (.A(g_tm),
    .B(g_x),
    .X(n_x));
 sg13g2_buf_1 din_buf (.A(d),
    .X(din));
 sg13g2_sdfrbpq_1 f0 (.Q(q0),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(scan_in[0]),
    .D(n_d0),
    .SCE(se));
 sg13g2_sdfrbpq_1 f1 (.Q(q1),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(q0),
    .D(n_and),
    .SCE(se));
 sg13g2_sdfrbpq_1 f2 (.Q(q2),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(q1),
    .D(n_or),
    .SCE(se));
 sg13g2_sdfrbpq_1 f3 (.Q(q3),
    .CLK(clk_gated),
    .RESET_B(rst_b),
    .SCD(q2),
    .D(n_x),
    .SCE(se));
 sg13g2_buf_1 out_buf (.A(q3),
    .X(scan_out[0]));
 sg13g2_xor2_1 u_y (.A(q3),
    .B(c),
    .X(y));
 sg13g2_antennanp ANTENNA_1 (.A(q1));
 sg13g2_tielo spare_tie (.L_LO(lo_spare));
 sg13g2_inv_1 spare_inv (.A(lo_spare),
    .Y());
 RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (.A_DOUT(mem_q),
    .A_DIN({62'b0, din, e}),
    .A_CLK(clk_root));
endmodule
