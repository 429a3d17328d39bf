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

  // Scan capture takes the reset straight from the pin
  assign rst = test_mode ? ~rst_n_in : stage[2];
  assign rst_ready = stage_ready;

endmodule
