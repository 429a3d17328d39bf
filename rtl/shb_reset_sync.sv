// Core reset synchronizer, synchronous in both assertion and release.
module shb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst,
  output logic rst_ready     // the same reset for the spectra stream's ready output alone, never bypassed
);

  logic [2:0] stage;
  logic       stage_ready;

  // No clear: an asynchronous assertion must not reach SRAM pins inside a setup window
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], ~rst_n_in};
  end

  // The last stage is doubled, so that spec_ready does not wait for the reset tree of the whole core.
  // Both copies take the synchronized second stage and never differ. The copy has no test_mode bypass,
  // which would give core_rst_n a path through spec_ready into the stream input's registers; in scan
  // capture it is a scan flop like the others.
  always_ff @(posedge clk) begin
    stage_ready <= stage[1];
  end

  // Scan capture takes the reset straight from the pin. The bypass is a kit multiplexer, since
  // synthesis otherwise folds the pin into reconvergent gates that test_mode's case analysis no longer
  // blocks, which leaves an asynchronous path from core_rst_n to every core register.
  logic reset_pin;

  assign reset_pin = ~rst_n_in;

  sg13g2_mux2_1 u_test_bypass (
    .A0 (stage[2]),
    .A1 (reset_pin),
    .S  (test_mode),
    .X  (rst)
  );
  assign rst_ready = stage_ready;

endmodule
