module atpg_two_domains (core_clk,
    fabric_clk,
    core_rst_n,
    fabric_rst_n,
    scan_en,
    test_mode,
    hold,
    data,
    scan_in,
    scan_out,
    flag);
 input core_clk;
 input fabric_clk;
 input core_rst_n;
 input fabric_rst_n;
 input scan_en;
 input test_mode;
 input hold;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output flag;

 wire core_root;
 wire fabric_root;
 wire se;
 wire fabric_reset;
 wire core_reset;
 wire a0;
 wire a1;
 wire b0;
 wire b1;
 wire b2;
 wire next_a0;
 wire next_a1;
 wire next_b0;
 wire next_b1;
 wire crossing;
 wire keep;

 sg13g2_buf_4 clkbuf_core (.A(core_clk),
    .X(core_root));
 sg13g2_buf_4 clkbuf_fabric (.A(fabric_clk),
    .X(fabric_root));
 sg13g2_buf_2 se_buf (.A(scan_en),
    .X(se));
 sg13g2_buf_1 fabric_reset_buf (.A(fabric_rst_n),
    .X(fabric_reset));
 sg13g2_tiehi core_reset_tie (.L_HI(core_reset));
 sg13g2_nor2_1 u_next_a0 (.A(core_rst_n),
    .B(a1),
    .Y(next_a0));
 sg13g2_and2_1 u_next_a1 (.A(a0),
    .B(core_rst_n),
    .X(next_a1));
 sg13g2_xor2_1 u_cross (.A(a1),
    .B(data),
    .X(crossing));
 sg13g2_mux2_1 u_keep (.A0(b0),
    .A1(crossing),
    .S(hold),
    .X(keep));
 sg13g2_nand2_1 u_next_b1 (.A(b0),
    .B(test_mode),
    .Y(next_b1));
 sg13g2_inv_1 u_flag (.A(b2),
    .Y(flag));
 sg13g2_sdfrbpq_1 a0_reg (.Q(a0),
    .CLK(core_root),
    .RESET_B(core_reset),
    .SCD(scan_in[1]),
    .D(next_a0),
    .SCE(se));
 sg13g2_sdfrbpq_1 a1_reg (.Q(a1),
    .CLK(core_root),
    .RESET_B(core_reset),
    .SCD(a0),
    .D(next_a1),
    .SCE(se));
 sg13g2_sdfrbpq_1 b0_reg (.Q(b0),
    .CLK(fabric_root),
    .RESET_B(fabric_reset),
    .SCD(scan_in[0]),
    .D(keep),
    .SCE(se));
 sg13g2_sdfrbpq_1 b1_reg (.Q(b1),
    .CLK(fabric_root),
    .RESET_B(fabric_reset),
    .SCD(b0),
    .D(next_b1),
    .SCE(se));
 sg13g2_sdfrbpq_1 b2_reg (.Q(b2),
    .CLK(fabric_root),
    .RESET_B(fabric_reset),
    .SCD(b1),
    .D(b1),
    .SCE(se));
 sg13g2_buf_1 out_core (.A(a1),
    .X(scan_out[1]));
 sg13g2_buf_1 out_fabric (.A(b2),
    .X(scan_out[0]));
endmodule
