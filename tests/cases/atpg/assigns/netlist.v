module atpg_assigns (core_clk,
    scan_en,
    test_mode,
    a,
    bus_in,
    scan_in,
    scan_out,
    y,
    bus_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input a;
 input [1:0] bus_in;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output y;
 output [1:0] bus_out;

 wire \u_core.state[0] ;
 wire \u_core.state[1] ;
 wire \u_core.state[2] ;
 wire next_0;
 wire next_1;
 wire next_2;
 wire hi;
 wire copy;

 sg13g2_tiehi tie_reset (.L_HI(hi));
 sg13g2_xor2_1 \u_core.u_next0  (.A(a),
    .B(bus_in[1]),
    .X(next_0));
 sg13g2_nand2_1 \u_core.u_next1  (.A(\u_core.state[0] ),
    .B(1'b1),
    .Y(next_1));
 sg13g2_or2_1 \u_core.u_next2  (.A(\u_core.state[1] ),
    .B(copy),
    .X(next_2));
 sg13g2_sdfrbpq_1 \u_core.state_reg[0]  (.Q(\u_core.state[0] ),
    .CLK(core_clk),
    .RESET_B(hi),
    .SCD(scan_in[0]),
    .D(next_0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.state_reg[1]  (.Q(\u_core.state[1] ),
    .CLK(core_clk),
    .RESET_B(hi),
    .SCD(\u_core.state[0] ),
    .D(next_1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.state_reg[2]  (.Q(\u_core.state[2] ),
    .CLK(core_clk),
    .RESET_B(hi),
    .SCD(\u_core.state[1] ),
    .D(next_2),
    .SCE(scan_en));
 assign copy = bus_in[0];
 assign scan_out[0] = \u_core.state[2] ;
 assign y = \u_core.state[1] ;
 assign bus_out = {1'b0, \u_core.state[0] };
endmodule
