// Equalization and group power on one shared 16x16 multiplier.
module shb_post #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stall,
  input  logic                  scan_en,

  // COMMAND
  input  logic                  command_valid,
  input  logic                  command_power,    // lane power, else an equalization product
  input  logic [2:0]            command_step,
  input  logic [1:0]            command_lane,
  input  logic                  command_high,     // odd order, upper half of the equalizer word
  input  logic                  command_active,
  input  logic                  command_overwrite,
  input  logic                  command_final,
  input  logic [4:0]            eq_shift,
  input  logic [3:0]            power_shift,

  // OPERANDS
  input  logic [LANES*32-1:0]   coefficients,
  input  logic [LANES*32-1:0]   beams,
  input  logic [63:0]           equalizer,

  // RESULTS
  output logic [31:0]           equalized,
  output logic [LANES-1:0]      equalized_load,
  output logic [31:0]           power,
  output logic                  power_valid,
  output logic                  power_overwrite,
  output logic                  power_final
);

  localparam int ACC_BITS = 35;
  localparam int LAST_POWER_STEP = 2 * LANES - 1;
  localparam int LANE_BITS = (LANES == 4) ? 2 : 1;

  // STEP DECODE
  // Equalization steps are a*c, b*d, a*d and b*c, the second subtracted.
  logic command_first;
  logic command_last;
  logic command_subtract;

  always_comb begin
    if (command_power) begin
      command_first = command_step == 3'd0;
      command_last = command_step == 3'(LAST_POWER_STEP);
      command_subtract = 1'b0;
    end else begin
      command_first = ~command_step[0];
      command_last = command_step[0];
      command_subtract = command_step == 3'd1;
    end
  end

  // CONTROL PIPELINE
  logic       operand_valid;
  logic       operand_power;
  logic       operand_first;
  logic       operand_last;
  logic       operand_subtract;
  logic       operand_upper;      // imaginary part of an equalized value
  logic [1:0] operand_lane;
  logic       operand_overwrite;
  logic       operand_final;
  logic       product_valid;
  logic       product_power;
  logic       product_first;
  logic       product_last;
  logic       product_subtract;
  logic       product_upper;
  logic [1:0] product_lane;
  logic       product_overwrite;
  logic       product_final;
  logic       sum_valid;
  logic       sum_power;
  logic       sum_upper;
  logic [1:0] sum_lane;
  logic       sum_overwrite;
  logic       sum_final;
  logic       select_valid;
  logic       select_power;
  logic       select_upper;
  logic [1:0] select_lane;
  logic       select_overwrite;
  logic       select_final;

  // CLOCK GATES
  logic control_clk;
  logic operand_clk;
  logic product_clk;
  logic sum_clk;
  logic select_clk;
  logic real_clk;
  logic imaginary_clk;
  logic power_clk;

  shb_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (~stall | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  shb_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    ((command_valid & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  shb_clock_gate u_product_gate (
    .clk       (clk),
    .enable    ((operand_valid & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  shb_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    ((product_valid & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  shb_clock_gate u_select_gate (
    .clk       (clk),
    .enable    ((sum_valid & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  shb_clock_gate u_real_gate (
    .clk       (clk),
    .enable    ((select_valid & ~select_power & ~select_upper & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (real_clk)
  );

  shb_clock_gate u_imaginary_gate (
    .clk       (clk),
    .enable    ((select_valid & ~select_power & select_upper & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (imaginary_clk)
  );

  shb_clock_gate u_power_gate (
    .clk       (clk),
    .enable    ((select_valid & select_power & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (power_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_power <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_subtract <= 1'b0;
      operand_upper <= 1'b0;
      operand_lane <= '0;
      operand_overwrite <= 1'b0;
      operand_final <= 1'b0;
      product_valid <= 1'b0;
      product_power <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_subtract <= 1'b0;
      product_upper <= 1'b0;
      product_lane <= '0;
      product_overwrite <= 1'b0;
      product_final <= 1'b0;
      sum_valid <= 1'b0;
      sum_power <= 1'b0;
      sum_upper <= 1'b0;
      sum_lane <= '0;
      sum_overwrite <= 1'b0;
      sum_final <= 1'b0;
      select_valid <= 1'b0;
      select_power <= 1'b0;
      select_upper <= 1'b0;
      select_lane <= '0;
      select_overwrite <= 1'b0;
      select_final <= 1'b0;
    end else begin
      operand_valid <= command_valid;
      operand_power <= command_power;
      operand_first <= command_first;
      operand_last <= command_last;
      operand_subtract <= command_subtract;
      operand_upper <= command_step[1];
      operand_lane <= command_lane;
      operand_overwrite <= command_overwrite;
      operand_final <= command_final;
      product_valid <= operand_valid;
      product_power <= operand_power;
      product_first <= operand_first;
      product_last <= operand_last;
      product_subtract <= operand_subtract;
      product_upper <= operand_upper;
      product_lane <= operand_lane;
      product_overwrite <= operand_overwrite;
      product_final <= operand_final;
      sum_valid <= product_valid & product_last;
      sum_power <= product_power;
      sum_upper <= product_upper;
      sum_lane <= product_lane;
      sum_overwrite <= product_overwrite;
      sum_final <= product_final;
      select_valid <= sum_valid;
      select_power <= sum_power;
      select_upper <= sum_upper;
      select_lane <= sum_lane;
      select_overwrite <= sum_overwrite;
      select_final <= sum_final;
    end
  end

  // OPERAND SELECT
  logic [31:0]        coefficient;
  logic [31:0]        beam;
  logic [31:0]        entry;
  logic signed [15:0] beam_part;
  logic signed [15:0] first_operand;
  logic signed [15:0] second_operand;
  logic signed [15:0] operand_x;
  logic signed [15:0] operand_y;

  assign coefficient = coefficients[32 * command_lane[LANE_BITS-1:0] +: 32];
  assign beam = beams[32 * command_step[LANE_BITS:1] +: 32];
  assign entry = command_high ? equalizer[63:32] : equalizer[31:0];
  assign beam_part = command_step[0] ? beam[31:16] : beam[15:0];

  always_comb begin
    if (command_power) begin
      first_operand = beam_part;
      second_operand = command_active ? beam_part : 16'sd0;
    end else begin
      first_operand = command_step[0] ? coefficient[31:16] : coefficient[15:0];
      second_operand = (command_step[0] ^ command_step[1]) ? entry[31:16] : entry[15:0];
    end
  end

  always_ff @(posedge operand_clk) begin
    operand_x <= first_operand;
    operand_y <= second_operand;
  end

  // MULTIPLY
  logic signed [31:0] product;

  always_ff @(posedge product_clk) begin
    product <= operand_x * operand_y;
  end

  // ACCUMULATE
  logic signed [ACC_BITS-1:0] addend;
  logic signed [ACC_BITS-1:0] sum;

  always_comb begin
    if (product_subtract) begin
      addend = -ACC_BITS'(product);
    end else begin
      addend = ACC_BITS'(product);
    end
  end

  always_ff @(posedge sum_clk) begin
    if (product_first) begin
      sum <= addend;
    end else begin
      sum <= sum + addend;
    end
  end

  // ROUNDING
  // The quotient is clamped to the result range and the increment dropped at the top, so the
  // last stage is a plain add.
  localparam logic signed [ACC_BITS-1:0] HIGH = ACC_BITS'(32767);
  localparam logic signed [ACC_BITS-1:0] LOW = -ACC_BITS'(32768);
  localparam logic signed [ACC_BITS-1:0] HIGH_POWER = ACC_BITS'(33'h0_FFFF_FFFF);

  logic signed [ACC_BITS-1:0] quotient;
  logic [ACC_BITS-1:0]        unit;
  logic [4:0]                 shift;
  logic                       up;
  logic [31:0]                clamped;
  logic                       clamped_up;

  assign shift = sum_power ? {1'b0, power_shift} : eq_shift;
  assign quotient = sum >>> shift;
  assign unit = ACC_BITS'(1) << shift;
  assign up = (|(sum & (unit >> 1))) & ((|(sum & ((unit - ACC_BITS'(1)) >> 1))) | quotient[0]);

  always_comb begin
    if (sum_power) begin
      if (quotient >= HIGH_POWER) begin
        clamped = 32'hffff_ffff;
        clamped_up = 1'b0;
      end else begin
        clamped = quotient[31:0];
        clamped_up = up;
      end
    end else if (quotient >= HIGH) begin
      clamped = 32'h0000_7fff;
      clamped_up = 1'b0;
    end else if (quotient < LOW) begin
      clamped = 32'h0000_8000;
      clamped_up = 1'b0;
    end else begin
      clamped = quotient[31:0];
      clamped_up = up;
    end
  end

  logic [31:0] select_value;
  logic        select_up;
  logic [31:0] rounded;

  always_ff @(posedge select_clk) begin
    select_value <= clamped;
    select_up <= clamped_up;
  end

  assign rounded = select_value + 32'(select_up);

  // RESULTS
  // The equalized value is complete when its imaginary part is rounded, and the lane that owns
  // it loads it in the next cycle.
  logic [15:0] equalized_real;
  logic [15:0] equalized_imaginary;
  logic [1:0]  equalized_lane;
  logic        equalized_valid;

  always_ff @(posedge real_clk) begin
    if (rst) begin
      equalized_real <= '0;
    end else begin
      equalized_real <= rounded[15:0];
    end
  end

  always_ff @(posedge imaginary_clk) begin
    if (rst) begin
      equalized_imaginary <= '0;
      equalized_lane <= '0;
    end else begin
      equalized_imaginary <= rounded[15:0];
      equalized_lane <= select_lane;
    end
  end

  assign equalized = {equalized_imaginary, equalized_real};

  always_ff @(posedge control_clk) begin
    if (rst) begin
      equalized_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      equalized_valid <= select_valid & ~select_power & select_upper;
      power_valid <= select_valid & select_power;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_load
    assign equalized_load[lane] = equalized_valid & (equalized_lane == 2'(lane));
  end

  always_ff @(posedge power_clk) begin
    if (rst) begin
      power <= '0;
      power_overwrite <= 1'b0;
      power_final <= 1'b0;
    end else begin
      power <= rounded;
      power_overwrite <= select_overwrite;
      power_final <= select_final;
    end
  end

endmodule
