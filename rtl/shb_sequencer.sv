// Frame sequencer: working settings, phase control and the pipeline SRAM addresses.
module shb_sequencer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               scan_en,

  // SETTINGS AND STATUS
  input  logic               cfg_hold_en,
  input  logic [4:0]         cfg_bin_count,
  input  logic [79:0]        cfg_bins,
  input  logic [4:0]         cfg_proj_shift,
  input  logic [4:0]         cfg_eq_shift,
  input  logic [4:0]         cfg_steer_shift,
  input  logic [3:0]         cfg_power_shift,
  input  logic [8:0]         cfg_period,
  input  logic               map_release,
  input  logic               period_restart,   // the memory test starts
  output logic               status_busy,
  output logic               status_held,
  output logic               frame_end,        // a frame is complete
  output logic               period_end,       // the last map write of a period is made

  // STREAM INPUT
  input  logic               frame_available,
  output logic               take,
  output logic               release_half,
  output logic               spectra_read,
  output logic [8:0]         spectra_address,
  output logic               sample_odd,

  // SHARED MEMORIES AND MAP
  output logic               matrix_read,
  output logic [8:0]         matrix_address,
  input  logic [15:0]        matrix_word,
  output logic               equalizer_read,
  output logic [5:0]         equalizer_address,
  output logic               frame_start,
  input  logic               map_done,

  // HARMONIC GENERATOR
  output logic               harmonics_start,
  input  logic               harmonics_ready,
  output logic               advance,
  input  logic signed [15:0] harmonic,

  // LANES
  output logic signed [15:0] broadcast,
  output logic [LANES-1:0]   staging_load,
  output logic               operand_load,
  output logic               steer_next,     // loaded by every lane's own copy
  output logic               file_read_next, // loaded by every lane's own copy
  output logic [3:0]         file_slot_next,
  output logic               step_valid,
  output logic [1:0]         step_accumulator,
  output logic               step_first,
  output logic               step_last,
  output logic [4:0]         round_shift_next,
  output logic               bank_read,
  output logic               bank_half,

  // COEFFICIENT BANKS
  output logic [1:0]         coef_select,      // gated by the stall
  output logic               coef_write,
  output logic [6:0]         coef_address,
  output logic [63:0]        coef_write_mask,

  // POST UNIT
  output logic               command_valid,
  output logic               command_power,
  output logic [2:0]         command_step,
  output logic [1:0]         command_lane,
  output logic               command_high,
  output logic               command_active,
  output logic               command_overwrite,
  output logic               command_final,
  output logic [4:0]         eq_shift,
  output logic [3:0]         power_shift
);

  localparam int LANE_BITS = (LANES == 4) ? 2 : 1;
  localparam int ITEMS = 4 * LANES;                  // equalized coefficients of a quad
  localparam int EQUALIZE_LAST = 4 * ITEMS + 7;      // count of the last coefficient write
  localparam int POWER_STEPS = 2 * LANES;
  localparam int RESULT_DELAY = 7;                   // pin stage to the lane result register
  localparam int TOKEN_LAST = RESULT_DELAY - 1;

  typedef enum logic [2:0] {
    IDLE,
    PROJECT,
    EQUALIZE,
    WAIT,
    STEER,
    DRAIN
  } phase_t;

  // CLOCK GATES
  logic control_clk;
  logic settings_clk;
  logic hold_clk;

  logic   settings_load;
  logic   period_done;
  phase_t phase;

  assign settings_load = (phase == IDLE) & frame_available;

  shb_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (~stall | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  shb_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    ((settings_load & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  // A release from the host must not be lost in a stall cycle, so the hold flag has its own gate.
  shb_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    ((period_done & ~stall) | map_release | rst),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  // WORKING SETTINGS
  logic       hold_en;
  logic [4:0] bin_count;
  logic [4:0] bin_list [16];
  logic [4:0] steer_shift;
  logic [8:0] period;
  logic [3:0] groups;

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      hold_en <= 1'b0;
      bin_count <= 5'd16;
      eq_shift <= 5'd12;
      steer_shift <= 5'd15;
      power_shift <= 4'd8;
      period <= 9'd1;
      groups <= 4'(16 / LANES);
      for (int slot = 0; slot < 16; slot++) begin
        bin_list[slot] <= 5'(slot);
      end
    end else begin
      hold_en <= cfg_hold_en;
      bin_count <= cfg_bin_count;
      eq_shift <= cfg_eq_shift;
      steer_shift <= cfg_steer_shift;
      power_shift <= cfg_power_shift;
      period <= cfg_period;
      groups <= 4'((cfg_bin_count + 5'(LANES - 1)) >> LANE_BITS);
      for (int slot = 0; slot < 16; slot++) begin
        bin_list[slot] <= cfg_bins[5 * slot +: 5];
      end
    end
  end

  // Slot of a lane in a group
  function automatic logic [3:0] slot_of(input logic [2:0] group, input logic [1:0] lane);
    if (LANES == 4) begin
      return {group[1:0], lane};
    end
    return {group, lane[0]};
  endfunction

  // FRAME CONTROL
  logic [16:0] count;
  logic [8:0]  frame_index;
  logic        first_frame;
  logic        steer;
  logic [4:0]  round_shift;
  logic        equalized;        // the last quad of the frame is equalized
  logic        steer_issue;
  logic        steer_final;
  logic [12:0] project_total;
  logic [16:0] steer_total;

  assign project_total = {groups, 9'd0};
  assign steer_total = {groups, 13'd0};
  assign steer_issue = phase == STEER;
  assign steer_final = count == steer_total - 17'd1;
  assign period_done = (phase == DRAIN) & map_done & (frame_index + 9'd1 >= period);

  // MODE FLAGS
  // The steering flag and the rounding shift change only at the start of projection and of steering.
  // Every lane keeps its own copy of both, loaded from these next values, so that no mode flag crosses
  // the die in the cycle in which it selects. The shift follows the phase: the projection shift
  // taken at the frame start, then the steering shift.
  always_comb begin
    steer_next = steer;
    round_shift_next = round_shift;
    if (phase == IDLE && frame_available) begin
      steer_next = 1'b0;
      round_shift_next = cfg_proj_shift;
    end else if (phase == WAIT && harmonics_ready && !status_held) begin
      steer_next = 1'b1;
      round_shift_next = steer_shift;
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      phase <= IDLE;
      count <= '0;
      frame_index <= '0;
      first_frame <= 1'b1;
      steer <= 1'b0;
      round_shift <= 5'd15;
      take <= 1'b0;
      release_half <= 1'b0;
      frame_start <= 1'b0;
      harmonics_start <= 1'b0;
    end else begin
      steer <= steer_next;
      round_shift <= round_shift_next;
      take <= 1'b0;
      release_half <= 1'b0;
      frame_start <= 1'b0;
      harmonics_start <= 1'b0;

      case (phase)
        IDLE: begin
          if (frame_available) begin
            phase <= PROJECT;
            count <= '0;
            take <= 1'b1;
            frame_start <= 1'b1;
            harmonics_start <= 1'b1;
            first_frame <= frame_index == 9'd0;
          end
        end
        PROJECT: begin
          count <= count + 17'd1;
          if (count[12:0] == project_total + 13'd3) begin
            phase <= EQUALIZE;
            release_half <= 1'b1;
          end
        end
        EQUALIZE: begin
          if (equalized) begin
            phase <= WAIT;
          end
        end
        WAIT: begin
          if (harmonics_ready && !status_held) begin
            phase <= STEER;
            count <= '0;
          end
        end
        STEER: begin
          count <= count + 17'd1;
          if (steer_final) begin
            phase <= DRAIN;
          end
        end
        default: begin
          if (map_done) begin
            phase <= IDLE;
            if (frame_index + 9'd1 >= period) begin
              frame_index <= '0;
            end else begin
              frame_index <= frame_index + 9'd1;
            end
          end
        end
      endcase

      // A test starts only while the sequencer is idle, so this never meets a frame's count
      if (period_restart) begin
        frame_index <= '0;
      end
    end
  end

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      status_held <= 1'b0;
    end else if (period_done & ~stall) begin
      status_held <= hold_en;
    end else begin
      status_held <= 1'b0;
    end
  end

  // Events go to the host side, which does not stall, so each is a single-cycle pulse.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_busy <= 1'b0;
      frame_end <= 1'b0;
      period_end <= 1'b0;
    end else begin
      status_busy <= phase != IDLE;
      frame_end <= (phase == DRAIN) & map_done & ~stall;
      period_end <= period_done & ~stall;
    end
  end

  // PROJECTION ISSUE
  // The spectra read of each lane runs one channel (four cycles) ahead of the matrix read.
  logic        spectra_issue;
  logic        matrix_issue;
  logic [11:0] matrix_position;
  logic [3:0]  spectra_slot;
  logic [4:0]  spectra_bin;

  assign spectra_issue = (phase == PROJECT) & (count[12:0] < project_total) & ({1'b0, count[1:0]} < 3'(LANES));
  assign matrix_issue = (phase == PROJECT) & (count[12:0] >= 13'd4);
  assign matrix_position = count[11:0] - 12'd4;
  assign spectra_slot = slot_of(count[11:9], count[1:0]);
  assign spectra_bin = bin_list[spectra_slot];

  // LANE STEPS
  logic       step0_valid;
  logic [1:0] step0_accumulator;
  logic       step0_first;
  logic       step0_last;
  logic       step0_operand;
  logic       step0_file;
  logic [3:0] step0_harmonic;
  logic       step1_valid;
  logic [1:0] step1_accumulator;
  logic       step1_first;
  logic       step1_last;
  logic       step1_operand;
  logic       step1_file;
  logic [3:0] step1_harmonic;
  logic       spectra1_valid;
  logic [1:0] spectra1_lane;
  logic       spectra1_odd;
  logic       spectra0_valid;
  logic [1:0] spectra0_lane;
  logic       spectra0_odd;
  logic       spectra2_valid;
  logic [1:0] spectra2_lane;

  // STEERING ISSUE
  // The harmonic taken by an advance is in the harmonic register two cycles later, as the
  // coefficient read of the same step is in the bank read-data register. The count holds the
  // group in bits 15:13, the direction in bits 12:4 and the harmonic in bits 3:0, so every group
  // starts at direction 0. Only direction 0 reads the banks, and the lanes keep its words in their
  // coefficient files for the other 511 directions.
  logic       steer_valid;
  logic [2:0] steer_group;
  logic [3:0] steer_harmonic;
  logic       steer_file;
  logic       steer_last;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      advance <= 1'b0;
      steer_valid <= 1'b0;
      steer_group <= '0;
      steer_harmonic <= '0;
      steer_file <= 1'b0;
      steer_last <= 1'b0;
    end else begin
      advance <= steer_valid;
      steer_valid <= steer_issue;
      steer_group <= count[15:13];
      steer_harmonic <= count[3:0];
      steer_file <= count[12:4] != 9'd0;
      steer_last <= steer_final;
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      spectra_read <= 1'b0;
      spectra_address <= '0;
      spectra0_valid <= 1'b0;
      spectra0_lane <= '0;
      spectra0_odd <= 1'b0;
      spectra1_valid <= 1'b0;
      spectra1_lane <= '0;
      spectra1_odd <= 1'b0;
      spectra2_valid <= 1'b0;
      spectra2_lane <= '0;
      sample_odd <= 1'b0;
      matrix_read <= 1'b0;
      matrix_address <= '0;
      step0_valid <= 1'b0;
      step0_accumulator <= '0;
      step0_first <= 1'b0;
      step0_last <= 1'b0;
      step0_operand <= 1'b0;
      step0_file <= 1'b0;
      step0_harmonic <= '0;
      step1_valid <= 1'b0;
      step1_accumulator <= '0;
      step1_first <= 1'b0;
      step1_last <= 1'b0;
      step1_operand <= 1'b0;
      step1_file <= 1'b0;
      step1_harmonic <= '0;
      step_valid <= 1'b0;
      step_accumulator <= '0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      operand_load <= 1'b0;
    end else begin
      spectra_read <= spectra_issue;
      spectra_address <= {count[6:2], spectra_bin[4:1]};
      spectra0_valid <= spectra_issue;
      spectra0_lane <= count[1:0];
      spectra0_odd <= spectra_bin[0];
      spectra1_valid <= spectra0_valid;
      spectra1_lane <= spectra0_lane;
      spectra1_odd <= spectra0_odd;
      spectra2_valid <= spectra1_valid;
      spectra2_lane <= spectra1_lane;
      sample_odd <= spectra1_odd;

      matrix_read <= matrix_issue;
      matrix_address <= {matrix_position[8:7], matrix_position[1:0], matrix_position[6:2]};

      if (matrix_issue) begin
        step0_valid <= 1'b1;
        step0_accumulator <= matrix_position[1:0];
        step0_first <= matrix_position[6:2] == 5'd0;
        step0_last <= matrix_position[6:2] == 5'd31;
        step0_operand <= matrix_position[1:0] == 2'd0;
        step0_file <= 1'b0;
        step0_harmonic <= '0;
      end else begin
        step0_valid <= steer_valid;
        step0_accumulator <= 2'd0;
        step0_first <= steer_harmonic == 4'd0;
        step0_last <= steer_harmonic == 4'd15;
        step0_operand <= steer_valid;
        step0_file <= steer_file;
        step0_harmonic <= steer_harmonic;
      end

      step1_valid <= step0_valid;
      step1_accumulator <= step0_accumulator;
      step1_first <= step0_first;
      step1_last <= step0_last;
      step1_operand <= step0_operand;
      step1_file <= step0_file;
      step1_harmonic <= step0_harmonic;
      step_valid <= step1_valid;
      step_accumulator <= step1_accumulator;
      step_first <= step1_first;
      step_last <= step1_last;
      operand_load <= step1_operand;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_staging
    assign staging_load[lane] = spectra2_valid & (spectra2_lane == 2'(lane));
  end

  assign broadcast = steer ? harmonic : signed'(matrix_word);
  assign file_read_next = step1_file;
  assign file_slot_next = step1_harmonic;

  // COEFFICIENT WRITES OF A QUAD
  // Each lane's result register holds the rounded coefficient seven cycles after the pin
  // stage of its last matrix read, and the write pins are loaded one cycle before.
  logic [2:0] finished_group;
  logic [1:0] finished_quad;
  logic [TOKEN_LAST:0] write_valid;
  logic [1:0] write_harmonic [TOKEN_LAST+1];

  always_ff @(posedge control_clk) begin
    if (rst) begin
      finished_group <= '0;
      finished_quad <= '0;
      write_valid <= '0;
      for (int stage = 0; stage <= TOKEN_LAST; stage++) begin
        write_harmonic[stage] <= '0;
      end
    end else begin
      if (matrix_issue && matrix_position[6:0] == 7'b11111_00) begin
        finished_group <= matrix_position[11:9];
        finished_quad <= matrix_position[8:7];
      end
      write_valid <= {write_valid[TOKEN_LAST-1:0], matrix_issue & (matrix_position[6:2] == 5'd31)};
      write_harmonic[0] <= matrix_position[1:0];
      for (int stage = 1; stage <= TOKEN_LAST; stage++) begin
        write_harmonic[stage] <= write_harmonic[stage - 1];
      end
    end
  end

  // EQUALIZATION OF A QUAD
  // Item k reads its coefficient and equalizer entry at count 4k, feeds the post unit at counts
  // 4k + 2 to 4k + 5 and writes back at count 4k + 11.
  logic       equalize_active;
  logic [6:0] equalize_count;
  logic [2:0] equalize_group;
  logic [1:0] equalize_quad;
  logic       equalize_start;

  assign equalize_start = write_valid[TOKEN_LAST] & (write_harmonic[TOKEN_LAST] == 2'd3);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      equalize_active <= 1'b0;
      equalize_count <= '0;
      equalize_group <= '0;
      equalize_quad <= '0;
      equalized <= 1'b0;
    end else begin
      if (phase == IDLE) begin
        equalized <= 1'b0;
      end
      if (equalize_start) begin
        equalize_active <= 1'b1;
        equalize_count <= '0;
        equalize_group <= finished_group;
        equalize_quad <= finished_quad;
      end else if (equalize_active) begin
        equalize_count <= equalize_count + 7'd1;
        if (equalize_count == 7'(EQUALIZE_LAST)) begin
          equalize_active <= 1'b0;
          if (equalize_group == 3'(groups - 4'd1) && equalize_quad == 2'd3) begin
            equalized <= 1'b1;
          end
        end
      end
    end
  end

  // Read item, write item and post command item at the current count
  logic [4:0] read_item;
  logic [4:0] write_item;
  logic [4:0] command_item;
  logic [1:0] command_item_step;
  logic       read_now;
  logic       write_now;
  logic       command_now;

  assign read_item = equalize_count[6:2];
  assign write_item = equalize_count[6:2] - 5'd2;
  assign command_item = equalize_count[1] ? equalize_count[6:2] : equalize_count[6:2] - 5'd1;
  assign command_item_step = equalize_count[1:0] - 2'd2;
  assign read_now = equalize_active & (equalize_count[1:0] == 2'd0) & (read_item < 5'(ITEMS));
  assign write_now = equalize_active & (equalize_count[1:0] == 2'd3) & (equalize_count[6:2] >= 5'd2)
                     & (write_item < 5'(ITEMS));
  assign command_now = equalize_active & (command_item < 5'(ITEMS))
                       & (equalize_count[1] | (equalize_count[6:2] != 5'd0));

  // Item k is harmonic k / LANES of the quad for lane k mod LANES
  function automatic logic [1:0] item_lane(input logic [4:0] item);
    return 2'(item[LANE_BITS-1:0]);
  endfunction

  function automatic logic [3:0] item_harmonic(input logic [1:0] quad, input logic [4:0] item);
    return {quad, 2'(item >> LANE_BITS)};
  endfunction

  function automatic logic [1:0] harmonic_order(input logic [3:0] n);
    if (n == 4'd0) begin
      return 2'd0;
    end
    if (n < 4'd4) begin
      return 2'd1;
    end
    if (n < 4'd9) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // Coefficient word of group g and harmonic n
  function automatic logic [5:0] coef_word(input logic [2:0] group, input logic [3:0] n);
    if (LANES == 4) begin
      return {group[1:0], n};
    end
    return {group[2:1], n};
  endfunction

  logic [3:0] read_harmonic;
  logic [1:0] read_lane;
  logic [4:0] read_bin;
  logic [1:0] read_order;
  logic [3:0] write_item_harmonic;
  logic [1:0] write_lane;
  logic [3:0] command_harmonic;

  assign read_harmonic = item_harmonic(equalize_quad, read_item);
  assign read_lane = item_lane(read_item);
  assign read_bin = bin_list[slot_of(equalize_group, read_lane)];
  assign read_order = harmonic_order(read_harmonic);
  assign write_item_harmonic = item_harmonic(equalize_quad, write_item);
  assign write_lane = item_lane(write_item);
  assign command_harmonic = item_harmonic(equalize_quad, command_item);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      equalizer_read <= 1'b0;
      equalizer_address <= '0;
    end else begin
      equalizer_read <= read_now;
      equalizer_address <= {read_bin, read_order[1]};
    end
  end

  // COEFFICIENT BANK PINS
  // Pin registers take the reset as data.
  logic [1:0] coef_selected;
  logic [5:0] coef_word_pin;
  logic [1:0] coef_upper_lower;
  logic       bank_half_pin;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      coef_selected <= '0;
      coef_write <= 1'b0;
      coef_word_pin <= '0;
      coef_upper_lower <= '0;
      bank_half_pin <= 1'b0;
      bank_read <= 1'b0;
      bank_half <= 1'b0;
    end else begin
      bank_read <= (|coef_selected) & ~coef_write;
      bank_half <= bank_half_pin;
      if (write_valid[TOKEN_LAST]) begin
        coef_selected <= 2'b11;
        coef_write <= 1'b1;
        coef_word_pin <= coef_word(finished_group, {finished_quad, write_harmonic[TOKEN_LAST]});
        if (LANES == 4) begin
          coef_upper_lower <= 2'b11;
        end else begin
          coef_upper_lower <= finished_group[0] ? 2'b10 : 2'b01;
        end
      end else if (write_now) begin
        coef_write <= 1'b1;
        coef_word_pin <= coef_word(equalize_group, write_item_harmonic);
        if (LANES == 4) begin
          coef_selected <= write_lane[1] ? 2'b10 : 2'b01;
          coef_upper_lower <= write_lane[0] ? 2'b10 : 2'b01;
        end else begin
          coef_selected <= write_lane[0] ? 2'b10 : 2'b01;
          coef_upper_lower <= equalize_group[0] ? 2'b10 : 2'b01;
        end
      end else if (read_now) begin
        coef_selected <= 2'b11;
        coef_write <= 1'b0;
        coef_word_pin <= coef_word(equalize_group, read_harmonic);
        bank_half_pin <= equalize_group[0];
      end else if (steer_valid && !steer_file) begin
        coef_selected <= 2'b11;
        coef_write <= 1'b0;
        coef_word_pin <= coef_word(steer_group, steer_harmonic);
        bank_half_pin <= steer_group[0];
      end else begin
        coef_selected <= '0;
        coef_write <= 1'b0;
      end
    end
  end

  assign coef_select = coef_selected & {2{~stall}};
  assign coef_address = {1'b0, coef_word_pin};
  assign coef_write_mask = {{32{coef_upper_lower[1]}}, {32{coef_upper_lower[0]}}};

  // Projection writes and equalization share the bank pins but never the same cycle
  always_ff @(posedge clk) begin
    if (!rst && !stall) begin
      assert (!(write_valid[TOKEN_LAST] && (write_now || read_now)))
        else $error("shb_sequencer: coefficient write of a quad meets equalization");
    end
  end

  // POWER STEPS
  // A lane's beam is in its result register seven cycles after the pin stage of harmonic 15.
  logic [TOKEN_LAST:0] power_valid;
  logic [2:0] power_group [TOKEN_LAST+1];
  logic [TOKEN_LAST:0] power_final;
  logic       power_running;
  logic [2:0] power_count;
  logic [2:0] running_group;
  logic       running_final;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      power_valid <= '0;
      power_final <= '0;
      for (int stage = 0; stage <= TOKEN_LAST; stage++) begin
        power_group[stage] <= '0;
      end
    end else begin
      power_valid <= {power_valid[TOKEN_LAST-1:0], steer_valid & (steer_harmonic == 4'd15)};
      power_final <= {power_final[TOKEN_LAST-1:0], steer_last};
      power_group[0] <= steer_group;
      for (int stage = 1; stage <= TOKEN_LAST; stage++) begin
        power_group[stage] <= power_group[stage - 1];
      end
    end
  end

  // POST COMMANDS
  logic [2:0] next_step;
  logic [2:0] next_group;
  logic [3:0] next_slot;

  assign next_step = power_valid[TOKEN_LAST] ? 3'd0 : power_count;
  assign next_group = power_valid[TOKEN_LAST] ? power_group[TOKEN_LAST] : running_group;
  assign next_slot = slot_of(next_group, next_step[2:1]);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      power_running <= 1'b0;
      power_count <= '0;
      running_group <= '0;
      running_final <= 1'b0;
      command_valid <= 1'b0;
      command_power <= 1'b0;
      command_step <= '0;
      command_lane <= '0;
      command_high <= 1'b0;
      command_active <= 1'b0;
      command_overwrite <= 1'b0;
      command_final <= 1'b0;
    end else begin
      if (power_valid[TOKEN_LAST]) begin
        power_running <= 1'b1;
        power_count <= 3'd1;
        running_group <= power_group[TOKEN_LAST];
        running_final <= power_final[TOKEN_LAST];
      end else if (power_running) begin
        power_count <= power_count + 3'd1;
        if (power_count == 3'(POWER_STEPS - 1)) begin
          power_running <= 1'b0;
        end
      end

      if (power_valid[TOKEN_LAST] || power_running) begin
        command_valid <= 1'b1;
        command_power <= 1'b1;
        command_step <= next_step;
        command_lane <= '0;
        command_high <= 1'b0;
        command_active <= {1'b0, next_slot} < bin_count;
        command_overwrite <= first_frame & (next_group == 3'd0);
        command_final <= power_valid[TOKEN_LAST] ? power_final[TOKEN_LAST] : running_final;
      end else begin
        command_valid <= command_now;
        command_power <= 1'b0;
        command_step <= {1'b0, command_item_step};
        command_lane <= item_lane(command_item);
        command_high <= harmonic_order(command_harmonic)[0];
        command_active <= 1'b1;
        command_overwrite <= 1'b0;
        command_final <= 1'b0;
      end
    end
  end

endmodule
