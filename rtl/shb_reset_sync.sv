// Core reset synchronizer, synchronous in both assertion and release.
module shb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic [2:0] stage;

  // No clear: an asynchronous assertion must not reach SRAM pins inside a setup window
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], ~rst_n_in};
  end

  // Scan capture takes the reset straight from the pin
  assign rst = test_mode ? ~rst_n_in : stage[2];

endmodule
