module atpg_bist_port (core_clk,
    rst_n,
    scan_en,
    mem_en,
    din_a,
    scan_in,
    scan_out);
 input core_clk;
 input rst_n;
 input scan_en;
 input mem_en;
 input din_a;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire clk_root;
 wire se;
 wire se_n;
 wire rst_b;
 wire men;
 wire din;
 wire lo;
 wire hi;
 wire q_en;
 wire q_sel;
 wire q_w;
 wire n_w;
 wire q_a0;
 wire q_bg;
 wire q_inv;
 wire q_rd;
 wire bist_en;
 wire bist_men;
 wire bist_wen;
 wire bist_ren;
 wire bist_a0;
 wire bist_d0;
 wire [63:0] mem_q;

 sg13g2_buf_2 clkbuf_root (.A(core_clk),
    .X(clk_root));
 sg13g2_buf_1 se_buf (.A(scan_en),
    .X(se));
 sg13g2_inv_1 se_inv (.A(se),
    .Y(se_n));
 sg13g2_buf_1 rst_buf (.A(rst_n),
    .X(rst_b));
 sg13g2_buf_1 men_buf (.A(mem_en),
    .X(men));
 sg13g2_buf_1 din_buf (.A(din_a),
    .X(din));
 sg13g2_tielo u_lo (.L_LO(lo));
 sg13g2_tiehi u_hi (.L_HI(hi));
 sg13g2_inv_1 u_winv (.A(q_w),
    .Y(n_w));
 sg13g2_or2_1 u_bist_en (.A(q_en),
    .B(se),
    .X(bist_en));
 sg13g2_and2_1 u_bist_men (.A(q_sel),
    .B(se_n),
    .X(bist_men));
 sg13g2_buf_1 u_bist_wen (.A(q_w),
    .X(bist_wen));
 sg13g2_inv_1 u_bist_ren (.A(q_w),
    .Y(bist_ren));
 sg13g2_buf_1 u_bist_addr (.A(q_a0),
    .X(bist_a0));
 sg13g2_xor2_1 u_bist_din (.A(q_bg),
    .B(q_inv),
    .X(bist_d0));
 sg13g2_sdfrbpq_1 f_en (.Q(q_en),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(scan_in[0]),
    .D(q_en),
    .SCE(se));
 sg13g2_sdfrbpq_1 f_sel (.Q(q_sel),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(q_en),
    .D(q_sel),
    .SCE(se));
 sg13g2_sdfrbpq_1 f_w (.Q(q_w),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(q_sel),
    .D(n_w),
    .SCE(se));
 sg13g2_sdfrbpq_1 f_a0 (.Q(q_a0),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(q_w),
    .D(q_a0),
    .SCE(se));
 sg13g2_sdfrbpq_1 f_bg (.Q(q_bg),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(q_a0),
    .D(q_bg),
    .SCE(se));
 sg13g2_sdfrbpq_1 f_inv (.Q(q_inv),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(q_bg),
    .D(q_inv),
    .SCE(se));
 sg13g2_sdfrbpq_1 f_rd (.Q(q_rd),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(q_inv),
    .D(mem_q[0]),
    .SCE(se));
 sg13g2_buf_1 out_buf (.A(q_rd),
    .X(scan_out[0]));
 RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (.A_CLK(clk_root),
    .A_MEN(men),
    .A_WEN(men),
    .A_REN(men),
    .A_ADDR({lo, lo, lo, lo, lo, q_a0}),
    .A_DIN({lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, din}),
    .A_BM({lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, hi}),
    .A_DLY(hi),
    .A_DOUT(mem_q),
    .A_BIST_CLK(clk_root),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR({lo, lo, lo, lo, lo, bist_a0}),
    .A_BIST_DIN({lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, bist_d0}),
    .A_BIST_BM({lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, hi}));
endmodule
