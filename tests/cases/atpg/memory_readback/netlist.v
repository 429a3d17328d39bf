module atpg_memory (core_clk,
    rst_n,
    scan_en,
    mem_en,
    wr,
    din_a,
    c,
    e,
    scan_in,
    scan_out);
 input core_clk;
 input rst_n;
 input scan_en;
 input mem_en;
 input wr;
 input din_a;
 input c;
 input e;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire clk_root;
 wire se;
 wire rst_b;
 wire men;
 wire q_w;
 wire q_a0;
 wire q_x;
 wire q_rd;
 wire n_wn;
 wire wen;
 wire din;
 wire bist_din;
 wire lo;
 wire hi;
 wire [63:0] mem_q;

 sg13g2_buf_2 clkbuf_root (.A(core_clk),
    .X(clk_root));
 sg13g2_buf_1 se_buf (.A(scan_en),
    .X(se));
 sg13g2_buf_1 rst_buf (.A(rst_n),
    .X(rst_b));
 sg13g2_buf_1 men_buf (.A(mem_en),
    .X(men));
 sg13g2_tielo u_lo (.L_LO(lo));
 sg13g2_tiehi u_hi (.L_HI(hi));
 sg13g2_inv_1 u_winv (.A(q_w),
    .Y(n_wn));
 sg13g2_and2_1 u_wen (.A(wr),
    .B(q_w),
    .X(wen));
 sg13g2_and2_1 u_din (.A(din_a),
    .B(q_x),
    .X(din));
 sg13g2_buf_1 bist_buf (.A(e),
    .X(bist_din));
 sg13g2_sdfrbpq_1 f_w (.Q(q_w),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(scan_in[0]),
    .D(n_wn),
    .SCE(se));
 sg13g2_sdfrbpq_1 f_a0 (.Q(q_a0),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(q_w),
    .D(q_a0),
    .SCE(se));
 sg13g2_sdfrbpq_1 f_x (.Q(q_x),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(q_a0),
    .D(c),
    .SCE(se));
 sg13g2_sdfrbpq_1 f_rd (.Q(q_rd),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(q_x),
    .D(mem_q[0]),
    .SCE(se));
 sg13g2_buf_1 out_buf (.A(q_rd),
    .X(scan_out[0]));
 RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (.A_CLK(clk_root),
    .A_MEN(men),
    .A_WEN(wen),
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
    .A_BIST_CLK(lo),
    .A_BIST_EN(lo),
    .A_BIST_MEN(lo),
    .A_BIST_WEN(lo),
    .A_BIST_REN(lo),
    .A_BIST_ADDR({lo, lo, lo, lo, lo, lo}),
    .A_BIST_DIN({lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, bist_din}),
    .A_BIST_BM({lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
    lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo}));
endmodule
