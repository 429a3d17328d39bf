// Wrapper of the 512x16 single-port SRAM macro.
module shb_sram_512x16 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,

  // FUNCTIONAL PORT
  input  logic         select,
  input  logic         write,
  input  logic [9:0]   address,  // one bit wider than the macro, to catch overflow
  input  logic [15:0]  write_data,
  input  logic [15:0]  write_mask,
  output logic [15:0]  read_data,

  // MEMORY TEST
  input  logic         test_enable,
  input  logic         test_read,
  input  logic         test_write,
  input  logic [8:0]   test_word,
  input  logic [2:0]   test_background,
  input  logic         test_inverse,
  input  logic         test_mask_element,
  input  logic         test_mask_select,
  output logic         test_fail,
  output logic [5:0]   test_bit
);

  // COLLAR
  logic        bist_enable;
  logic        bist_select;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic [15:0] bist_write_data;
  logic [15:0] bist_write_mask;

  shb_mbist_collar #(
    .WORDS (512),
    .WIDTH (16)
  ) u_collar (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .command_enable       (test_enable),
    .command_read         (test_read),
    .command_write        (test_write),
    .command_word         (test_word),
    .command_background   (test_background),
    .command_inverse      (test_inverse),
    .command_mask_element (test_mask_element),
    .command_mask_select  (test_mask_select),
    .result_fail          (test_fail),
    .result_bit           (test_bit),
    .bist_enable          (bist_enable),
    .bist_select          (bist_select),
    .bist_write           (bist_write),
    .bist_read            (bist_read),
    .bist_address         (bist_address),
    .bist_write_data      (bist_write_data),
    .bist_write_mask      (bist_write_mask),
    .read_data            (read_data)
  );

  // MACRO
  // The BIST clock pin takes the functional clock net, because the timing model has no read arc from it.
  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (select & write),
    .A_REN       (select & ~write),
    .A_ADDR      (address[8:0]),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_select),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   (bist_write_mask)
  );

  // ADDRESS RANGE
  always_ff @(posedge clk) begin
    if (select) begin
      assert (address[9] == 1'b0)
        else $error("shb_sram_512x16: address %0d beyond 512 words", address);
    end
  end

endmodule
