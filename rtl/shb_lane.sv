// Real-by-complex multiply-accumulate lane shared by projection and steering.
module shb_lane #(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               scan_en,

  // BROADCAST STAGE
  input  logic signed [15:0] broadcast,
  input  logic [31:0]        sample,
  input  logic               staging_load,
  input  logic               operand_load,
  input  logic               steer_next,     // operand from the coefficient bank, one cycle ahead
  input  logic               file_read_next, // steering operand from the coefficient file, one cycle ahead
  input  logic [3:0]         file_slot_next,
  input  logic               step_valid,
  input  logic [1:0]         step_accumulator,
  input  logic               step_first,
  input  logic               step_last,
  input  logic [4:0]         round_shift_next,

  // COEFFICIENT BANK
  input  logic [63:0]        bank_read_data,
  input  logic               bank_read,      // the bank output holds a read for this lane
  input  logic               bank_half,
  output logic [31:0]        coefficient,

  // RESULT
  input  logic [31:0]        equalized,
  input  logic               equalized_load,
  output logic [31:0]        result
);

  localparam int ACC_BITS = 37;

  // CONTROL PIPELINE
  logic       product_valid;
  logic [1:0] product_accumulator;
  logic       product_first;
  logic       product_last;
  logic       sum_valid;
  logic [1:0] sum_accumulator;
  logic       sum_first;
  logic       sum_last;
  logic       round_valid;
  logic       result_valid;
  logic       steer;
  logic [4:0] round_shift;
  logic       file_read;
  logic [3:0] file_slot;

  // CLOCK GATES
  logic control_clk;
  logic staging_clk;
  logic operand_clk;
  logic broadcast_clk;
  logic product_clk;
  logic select_clk;
  logic result_clk;
  logic bank_clk;
  logic round_clk;

  shb_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (~stall | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  shb_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    ((staging_load & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  shb_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    ((operand_load & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  shb_clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    ((step_valid & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  shb_clock_gate u_product_gate (
    .clk       (clk),
    .enable    ((product_valid & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  shb_clock_gate u_select_gate (
    .clk       (clk),
    .enable    ((round_valid & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  shb_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (((result_valid | equalized_load) & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  shb_clock_gate u_round_gate (
    .clk       (clk),
    .enable    ((sum_valid & sum_last & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  shb_clock_gate u_bank_gate (
    .clk       (clk),
    .enable    ((bank_read & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_accumulator <= '0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_accumulator <= '0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      round_valid <= 1'b0;
      result_valid <= 1'b0;
      steer <= 1'b0;
      round_shift <= 5'd15;
      file_read <= 1'b0;
      file_slot <= '0;
    end else begin
      product_valid <= step_valid;
      product_accumulator <= step_accumulator;
      product_first <= step_first;
      product_last <= step_last;
      sum_valid <= product_valid;
      sum_accumulator <= product_accumulator;
      sum_first <= product_first;
      sum_last <= product_last;
      round_valid <= sum_valid & sum_last;
      result_valid <= round_valid;
      steer <= steer_next;
      round_shift <= round_shift_next;
      file_read <= file_read_next;
      file_slot <= file_slot_next;
    end
  end

  // COEFFICIENT READ DATA
  // With two lanes a bank word holds two groups of this lane, so the half is chosen after the register.
  if (LANES == 4) begin : g_half_bank
    logic [31:0] bank_word;

    always_ff @(posedge bank_clk) begin
      bank_word <= bank_read_data[32 * (INDEX % 2) +: 32];
    end

    assign coefficient = bank_word;
  end else begin : g_full_bank
    logic [63:0] bank_word;
    logic        bank_upper;

    always_ff @(posedge bank_clk) begin
      bank_word <= bank_read_data;
      bank_upper <= bank_half;
    end

    assign coefficient = bank_upper ? bank_word[63:32] : bank_word[31:0];
  end

  // COEFFICIENT FILE
  // Direction 0 of a group loads the operand from the bank and writes the same word into the
  // harmonic's slot. The other directions of the group take it from the slot.
  logic        file_write;
  logic [31:0] file_word;

  assign file_write = operand_load & steer & ~file_read;

  shb_coefficient_file u_file (
    .clk        (clk),
    .rst        (rst),
    .stall      (stall),
    .scan_en    (scan_en),
    .write      (file_write),
    .slot       (file_slot),
    .write_data (coefficient),
    .read_data  (file_word)
  );

  // OPERANDS
  logic [31:0]        staging;
  logic signed [15:0] operand_real;
  logic signed [15:0] operand_imaginary;
  logic signed [15:0] weight;

  always_ff @(posedge staging_clk) begin
    staging <= sample;
  end

  always_ff @(posedge operand_clk) begin
    if (steer && file_read) begin
      operand_real <= file_word[15:0];
      operand_imaginary <= file_word[31:16];
    end else if (steer) begin
      operand_real <= coefficient[15:0];
      operand_imaginary <= coefficient[31:16];
    end else begin
      operand_real <= staging[15:0];
      operand_imaginary <= staging[31:16];
    end
  end

  always_ff @(posedge broadcast_clk) begin
    weight <= broadcast;
  end

  // MULTIPLY
  logic signed [31:0] product_real;
  logic signed [31:0] product_imaginary;

  always_ff @(posedge product_clk) begin
    product_real <= weight * operand_real;
    product_imaginary <= weight * operand_imaginary;
  end

  // ACCUMULATE
  // One adder each for the real and imaginary parts serves all four accumulators.
  logic signed [ACC_BITS-1:0] accumulator_real [4];
  logic signed [ACC_BITS-1:0] accumulator_imaginary [4];
  logic signed [ACC_BITS-1:0] base_real;
  logic signed [ACC_BITS-1:0] base_imaginary;
  logic signed [ACC_BITS-1:0] total_real;
  logic signed [ACC_BITS-1:0] total_imaginary;

  assign base_real = sum_first ? '0 : accumulator_real[sum_accumulator];
  assign base_imaginary = sum_first ? '0 : accumulator_imaginary[sum_accumulator];
  assign total_real = base_real + ACC_BITS'(product_real);
  assign total_imaginary = base_imaginary + ACC_BITS'(product_imaginary);

  for (genvar slot = 0; slot < 4; slot++) begin : g_accumulator
    logic                       slot_clk;
    logic signed [ACC_BITS-1:0] sum_real;
    logic signed [ACC_BITS-1:0] sum_imaginary;

    shb_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    ((sum_valid & (sum_accumulator == 2'(slot)) & ~stall) | rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      sum_real <= total_real;
      sum_imaginary <= total_imaginary;
    end

    assign accumulator_real[slot] = sum_real;
    assign accumulator_imaginary[slot] = sum_imaginary;
  end

  // ROUND OPERAND
  // A finished sum is also written to a register of its own, so that rounding starts from a register
  // and not through the accumulator select.
  logic signed [ACC_BITS-1:0] round_real;
  logic signed [ACC_BITS-1:0] round_imaginary;

  always_ff @(posedge round_clk) begin
    round_real <= total_real;
    round_imaginary <= total_imaginary;
  end

  // ROUNDING
  // The quotient is clamped here and its increment dropped at the limits, so the result
  // stage is a 16-bit add that can't overflow.
  localparam logic signed [ACC_BITS-1:0] HIGH = ACC_BITS'(32767);
  localparam logic signed [ACC_BITS-1:0] LOW = -ACC_BITS'(32768);

  function automatic logic [16:0] round_select(input logic signed [ACC_BITS-1:0] value,
                                               input logic [4:0] shift);
    logic signed [ACC_BITS-1:0] quotient;
    logic [ACC_BITS-1:0]        unit;
    logic                       guard;
    logic                       sticky;
    logic                       up;
    quotient = value >>> shift;
    unit = ACC_BITS'(1) << shift;
    guard = |(value & (unit >> 1));
    sticky = |(value & ((unit - ACC_BITS'(1)) >> 1));
    up = guard & (sticky | quotient[0]);
    if (quotient >= HIGH) begin
      return {1'b0, 16'h7fff};
    end
    if (quotient < LOW) begin
      return {1'b0, 16'h8000};
    end
    return {up, quotient[15:0]};
  endfunction

  logic [16:0]        selected_real;
  logic [16:0]        selected_imaginary;
  logic signed [15:0] select_real;
  logic signed [15:0] select_imaginary;
  logic               select_up_real;
  logic               select_up_imaginary;

  assign selected_real = round_select(round_real, round_shift);
  assign selected_imaginary = round_select(round_imaginary, round_shift);

  always_ff @(posedge select_clk) begin
    select_real <= selected_real[15:0];
    select_imaginary <= selected_imaginary[15:0];
    select_up_real <= selected_real[16];
    select_up_imaginary <= selected_imaginary[16];
  end

  // RESULT
  // Result registers drive the coefficient bank data pins, so they take the reset.
  logic [15:0] rounded_real;
  logic [15:0] rounded_imaginary;

  assign rounded_real = select_real + 16'(select_up_real);
  assign rounded_imaginary = select_imaginary + 16'(select_up_imaginary);

  always_ff @(posedge result_clk) begin
    if (rst) begin
      result <= '0;
    end else if (equalized_load) begin
      result <= equalized;
    end else begin
      result <= {rounded_imaginary, rounded_real};
    end
  end

endmodule
