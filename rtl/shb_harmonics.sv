// Real spherical harmonics of the steering grid, one value per advance.
module shb_harmonics
  import shb_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               hold,
  input  logic               start,
  output logic               ready,
  input  logic               advance,
  output logic signed [15:0] harmonic,
  input  logic               scan_en
);

  // RECURSION STEPS
  // Step j writes Legendre slot j (Q10, Q11, Q20, Q21, Q22, Q30, Q31, Q32, Q33).
  // Sources index the list {Q00, slot 0 .. slot 8} of the row being computed.
  // Tables have 16 entries so that every step count reads a defined value.
  localparam int STEPS = 9;

  localparam logic signed [15:0] STEP_K1 [16] = '{
    0: D0, 1: S1, 2: A20, 3: D1, 4: S2, 5: A30, 6: A31, 7: D2, 8: S3, default: 16'sd0
  };
  localparam logic signed [15:0] STEP_K2 [16] = '{2: -B20, 5: -B30, 6: -B31, default: 16'sd0};  // negated, added to k1 * u
  localparam logic [15:0]        STEP_SINE = 16'b0000_0001_0001_0010;  // steps 1, 4 and 8 take SIN_T
  localparam logic [3:0]         STEP_SOURCE [16] = '{
    2: 4'd1, 3: 4'd2, 4: 4'd2, 5: 4'd3, 6: 4'd4, 7: 4'd5, 8: 4'd5, default: 4'd0
  };
  localparam logic [3:0]         STEP_PARTNER [16] = '{5: 4'd1, 6: 4'd2, default: 4'd0};

  // OUTPUT ORDER
  // Harmonic n = l*l + l + m takes Q from the same list and T from |m| and the sign of m.
  localparam logic [3:0]  INDEX_SOURCE [16] = '{0, 2, 1, 2, 5, 4, 3, 4, 5, 9, 8, 7, 6, 7, 8, 9};
  localparam logic [1:0]  INDEX_ORDER [16] = '{0, 1, 0, 1, 2, 1, 0, 1, 2, 3, 2, 1, 0, 1, 2, 3};
  localparam logic [15:0] INDEX_SINE = 16'b0000_1110_0011_0010;  // n = 1, 4, 5, 9, 10, 11
  localparam logic signed [15:0] ZONAL = 16'sd16384;

  // ROUNDING
  function automatic logic signed [15:0] round_saturate(input logic signed [33:0] value, input int shift);
    logic signed [33:0] quotient;
    logic               half;
    logic               sticky;
    quotient = value >>> shift;
    half = value[shift - 1];
    sticky = (value & ((34'sd1 <<< (shift - 1)) - 34'sd1)) != 34'sd0;
    if (half && (sticky || quotient[0])) begin
      quotient = quotient + 34'sd1;
    end
    if (quotient > 34'sd32767) begin
      return 16'sh7fff;
    end
    if (quotient < -34'sd32768) begin
      return -16'sh8000;
    end
    return quotient[15:0];
  endfunction

  // CONTROL
  logic        priming;
  logic        product_valid;
  logic [12:0] fetch_position;  // row, column, index of the next value to fetch
  logic        engine_busy;
  logic [3:0]  engine_row;
  logic [3:0]  engine_step;
  logic [1:0]  engine_phase;

  logic take;
  logic prime_load;
  logic fetch_load;
  logic engine_trigger;
  logic engine_last;

  assign take = advance & ready;
  assign prime_load = priming & ~engine_busy;
  assign fetch_load = take | prime_load;

  // The first fetch of a row frees the bank of the row before, which takes the row after
  assign engine_trigger = fetch_load & (fetch_position[8:0] == 9'd0);
  assign engine_last = (engine_step == 4'(STEPS)) & (engine_phase == 2'd1);

  // CLOCK GATES
  logic control_clk;
  logic fetch_clk;
  logic engine_control_clk;
  logic engine_clk;
  logic operand_clk;
  logic product_clk;
  logic harmonic_clk;

  shb_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (~hold | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  shb_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (((fetch_load | start) & ~hold) | rst),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  shb_clock_gate u_engine_control_gate (
    .clk       (clk),
    .enable    (((engine_busy | engine_trigger | start) & ~hold) | rst),
    .scan_en   (scan_en),
    .gated_clk (engine_control_clk)
  );

  shb_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    ((engine_busy & ~hold) | rst),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  shb_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    ((fetch_load & ~hold) | rst),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  shb_clock_gate u_product_gate (
    .clk       (clk),
    .enable    ((take & ~hold) | rst),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  shb_clock_gate u_harmonic_gate (
    .clk       (clk),
    .enable    ((product_valid & ~hold) | rst),
    .scan_en   (scan_en),
    .gated_clk (harmonic_clk)
  );

  // SEQUENCE STATE
  always_ff @(posedge control_clk) begin
    if (rst) begin
      ready <= 1'b0;
      priming <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      product_valid <= take;
      if (start) begin
        ready <= 1'b0;
        priming <= 1'b1;
      end else if (prime_load) begin
        ready <= 1'b1;
        priming <= 1'b0;
      end
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (rst || start) begin
      fetch_position <= '0;
    end else begin
      fetch_position <= fetch_position + 13'd1;
    end
  end

  // ENGINE SEQUENCE
  // A step takes three cycles and overlaps the next one. Phase 0 loads x or s and the
  // source, phase 1 the negated second term and phase 2 the first constant with MUL15.
  // The product formed in phase 0 adds the second term, and step j is written back in
  // phase 1 of step j + 1. This is safe because no step reads the step just before it.
  always_ff @(posedge engine_control_clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
      engine_row <= '0;
      engine_step <= '0;
      engine_phase <= '0;
    end else if (start || engine_trigger) begin
      engine_busy <= 1'b1;
      engine_row <= start ? 4'd0 : fetch_position[12:9] + 4'd1;
      engine_step <= '0;
      engine_phase <= '0;
    end else if (engine_last) begin
      engine_busy <= 1'b0;
    end else if (engine_phase == 2'd2) begin
      engine_step <= engine_step + 4'd1;
      engine_phase <= 2'd0;
    end else begin
      engine_phase <= engine_phase + 2'd1;
    end
  end

  // LEGENDRE BANKS
  // Row e lives in bank e mod 2, so the fetch and the engine each select by their own row.
  logic signed [15:0] legendre [2][STEPS];
  logic signed [15:0] engine_result;
  logic signed [15:0] bank_write_data;
  logic               bank_write;

  assign bank_write = engine_busy & (engine_phase == 2'd1) & (engine_step != 4'd0);
  assign bank_write_data = rst ? 16'sd0 : engine_result;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slot = 0; slot < STEPS; slot++) begin : g_slot
      logic               slot_clk;
      logic               slot_write;
      logic signed [15:0] stored;

      assign slot_write = bank_write & (engine_row[0] == 1'(bank)) & (engine_step == 4'(slot + 1));

      shb_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    ((slot_write & ~hold) | rst),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= bank_write_data;
      end

      assign legendre[bank][slot] = stored;
    end
  end

  // ENGINE OPERANDS
  logic signed [15:0] engine_values [16];
  logic signed [15:0] engine_a;
  logic signed [15:0] engine_b;
  logic signed [31:0] engine_product;
  logic signed [15:0] row_cosine;
  logic signed [15:0] row_sine;
  logic signed [15:0] mul15_result;

  always_comb begin
    engine_values = '{default: 16'sd0};
    engine_values[0] = Q00;
    for (int slot = 0; slot < STEPS; slot++) begin
      engine_values[slot + 1] = legendre[engine_row[0]][slot];
    end
  end

  assign row_cosine = COS_T[engine_row];
  assign row_sine = SIN_T[engine_row];
  assign mul15_result = round_saturate(34'(engine_product), 15);
  assign engine_result = round_saturate(34'(engine_product), 13);

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      engine_a <= '0;
      engine_b <= '0;
      engine_product <= '0;
    end else begin
      engine_product <= engine_a * engine_b + ((engine_phase == 2'd0) ? engine_product : 32'sd0);
      case (engine_phase)
        2'd0: begin
          engine_a <= STEP_SINE[engine_step] ? row_sine : row_cosine;
          engine_b <= engine_values[STEP_SOURCE[engine_step]];
        end
        2'd1: begin
          engine_a <= STEP_K2[engine_step];
          engine_b <= engine_values[STEP_PARTNER[engine_step]];
        end
        default: begin
          engine_a <= STEP_K1[engine_step];
          engine_b <= mul15_result;
        end
      endcase
    end
  end

  // FETCH
  logic [3:0]         fetch_index;
  logic [4:0]         fetch_column;
  logic               fetch_bank;
  logic signed [15:0] fetch_values [16];
  logic [4:0]         azimuth_index;
  logic signed [15:0] legendre_operand;
  logic signed [15:0] azimuth_operand;

  assign fetch_index = fetch_position[3:0];
  assign fetch_column = fetch_position[8:4];
  assign fetch_bank = fetch_position[9];

  always_comb begin
    fetch_values = '{default: 16'sd0};
    fetch_values[0] = Q00;
    for (int slot = 0; slot < STEPS; slot++) begin
      fetch_values[slot + 1] = legendre[fetch_bank][slot];
    end
  end

  // The sine of m * phi is the cosine a quarter turn (8 columns) earlier
  assign azimuth_index = 5'(INDEX_ORDER[fetch_index] * fetch_column) - (INDEX_SINE[fetch_index] ? 5'd8 : 5'd0);

  always_ff @(posedge operand_clk) begin
    if (rst) begin
      legendre_operand <= '0;
      azimuth_operand <= '0;
    end else begin
      legendre_operand <= fetch_values[INDEX_SOURCE[fetch_index]];
      azimuth_operand <= (INDEX_ORDER[fetch_index] == 0) ? ZONAL : AZ[azimuth_index];
    end
  end

  // OUTPUT MULTIPLY AND ROUND
  logic signed [31:0] product;

  always_ff @(posedge product_clk) begin
    if (rst) begin
      product <= '0;
    end else begin
      product <= legendre_operand * azimuth_operand;
    end
  end

  always_ff @(posedge harmonic_clk) begin
    if (rst) begin
      harmonic <= '0;
    end else begin
      harmonic <= round_saturate(34'(product), 14);
    end
  end

endmodule
