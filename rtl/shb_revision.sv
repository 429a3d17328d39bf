// Revision field on cells that a change of metal and via layers alone can rewire.
module shb_revision #(
  parameter logic [7:0] VALUE = 8'h20
) (
  output logic [7:0] revision
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    // The driver's input is the one wire that a metal change moves from one tie cell to the other
    sg13g2_buf_1 u_driver (
      .A (VALUE[index] ? high : low),
      .X (revision[index])
    );
  end

endmodule
