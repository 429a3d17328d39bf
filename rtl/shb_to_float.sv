// Unsigned map word to binary32, rounded to nearest even.
module shb_to_float (
  input  logic [31:0] value,
  output logic [31:0] result
);

  // LEADING ONE
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd31;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        leading_zeros = 5'(31 - bit_index);
      end
    end
  end

  // NORMALIZE
  logic [30:0] normalized;  // leading one dropped
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic        round_up;

  assign normalized = 31'(value << leading_zeros);
  assign fraction = normalized[30:8];
  assign guard = normalized[7];
  assign sticky = |normalized[6:0];
  assign round_up = guard & (sticky | fraction[0]);

  // PACK
  // A carry out of the fraction moves into the exponent field, which is the required increment
  logic [7:0]  exponent;
  logic [30:0] magnitude;

  assign exponent = 8'd158 - 8'(leading_zeros);
  assign magnitude = {exponent, fraction} + 31'(round_up);
  assign result = (value == 32'd0) ? 32'd0 : {1'b0, magnitude};

endmodule
