// Wrapper of the 512x64 single-port SRAM macro.
module shb_sram_512x64 (
  input  logic         clk,
  input  logic         select,
  input  logic         write,
  input  logic [9:0]   address,  // one bit wider than the macro, to catch overflow
  input  logic [63:0]  write_data,
  input  logic [63:0]  write_mask,
  output logic [63:0]  read_data
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (select & write),
    .A_REN       (select & ~write),
    .A_ADDR      (address[8:0]),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // ADDRESS RANGE
  always_ff @(posedge clk) begin
    if (select) begin
      assert (address[9] == 1'b0)
        else $error("shb_sram_512x64: address %0d beyond 512 words", address);
    end
  end

endmodule
