// Core-domain host registers and forwarding of host accesses to the shared SRAMs.
module shb_regs (
  input  logic        clk,
  input  logic        rst,

  // HOST REQUEST
  input  logic        core_request,
  input  logic        core_write,
  input  logic [13:2] core_address,
  input  logic [31:0] core_write_data,
  output logic        core_done,
  output logic [31:0] core_read_data,
  output logic        core_error,

  // SRAM ACCESS
  output logic        host_request,
  output logic [1:0]  host_target,
  output logic [8:0]  host_index,
  output logic        host_write,
  output logic [31:0] host_write_data,
  input  logic        host_done,
  input  logic [31:0] host_read_data,

  // SETTINGS
  output logic        cfg_enable,
  output logic        cfg_hold_en,
  output logic [4:0]  cfg_bin_count,
  output logic [79:0] cfg_bins,
  output logic [4:0]  cfg_proj_shift,
  output logic [4:0]  cfg_eq_shift,
  output logic [4:0]  cfg_steer_shift,
  output logic [3:0]  cfg_power_shift,
  output logic [8:0]  cfg_period,
  output logic        map_release,

  // STATUS
  input  logic        status_busy,
  input  logic        status_held,
  input  logic        status_full,
  input  logic        status_kept,      // a spectra half holds a kept frame
  input  logic        frame_done,
  input  logic        frame_error,

  // MEMORY TEST
  output logic        test_start,
  input  logic        test_busy,
  input  logic        test_done,
  input  logic [6:0]  test_fail,
  input  logic [2:0]  test_first,
  input  logic [62:0] record_word,
  input  logic [20:0] record_background,
  input  logic [41:0] record_bit,
  input  logic [20:0] record_element,

  // TEST
  input  logic        scan_en
);

  localparam logic [1:0] TARGET_MAP       = 2'd0;
  localparam logic [1:0] TARGET_MATRIX    = 2'd1;
  localparam logic [1:0] TARGET_EQUALIZER = 2'd2;

  localparam logic [5:0] OFFSET_ID           = 6'h00;
  localparam logic [5:0] OFFSET_CTRL         = 6'h01;
  localparam logic [5:0] OFFSET_STATUS       = 6'h02;
  localparam logic [5:0] OFFSET_BIN_COUNT    = 6'h03;
  localparam logic [5:0] OFFSET_SHIFTS       = 6'h04;
  localparam logic [5:0] OFFSET_PERIOD       = 6'h05;
  localparam logic [5:0] OFFSET_MAP_RELEASE  = 6'h06;
  localparam logic [5:0] OFFSET_FRAME_COUNT  = 6'h07;
  localparam logic [5:0] OFFSET_MBIST_CTRL   = 6'h30;
  localparam logic [5:0] OFFSET_MBIST_STATUS = 6'h31;

  localparam logic [31:0] ID_VALUE = 32'h53484220;  // bits 7:0 come from the revision cells

  // DECODE
  logic [5:0] offset;
  logic       register_region;
  logic       bin_register;
  logic       result_register;
  logic       map_region;
  logic       matrix_region;
  logic       equalizer_region;
  logic       sram_access;
  logic       testing;
  logic       host_access;

  assign offset = core_address[7:2];
  assign register_region = core_address[13:8] == 6'd0;
  assign bin_register = offset[5:4] == 2'b01;
  assign result_register = (offset[5:3] == 3'b111) & (offset[2:0] != 3'd7);
  assign map_region = core_address[13:11] == 3'b001;
  assign matrix_region = core_address[13:11] == 3'b010;
  assign equalizer_region = core_address[13:9] == 5'b01100;
  assign sram_access = (map_region & ~core_write) | matrix_region | equalizer_region;

  // The shared SRAMs are refused while the memory test runs, so the test never meets a stall
  assign testing = test_start | test_busy;
  assign host_access = sram_access & ~testing;

  // RANGE CHECKS
  logic [4:0] write_bin_count;
  logic [4:0] write_proj_shift;
  logic [4:0] write_eq_shift;
  logic [4:0] write_steer_shift;
  logic [4:0] write_power_shift;
  logic [8:0] write_period;
  logic       shifts_valid;
  logic       start_allowed;
  logic       value_valid;
  logic       known_register;
  logic       register_error;

  assign write_bin_count = core_write_data[4:0];
  assign write_proj_shift = core_write_data[4:0];
  assign write_eq_shift = core_write_data[12:8];
  assign write_steer_shift = core_write_data[20:16];
  assign write_power_shift = core_write_data[28:24];
  assign write_period = core_write_data[8:0];

  assign shifts_valid = (write_proj_shift >= 5'd8) & (write_proj_shift <= 5'd23)
                      & (write_eq_shift >= 5'd8) & (write_eq_shift <= 5'd23)
                      & (write_steer_shift >= 5'd8) & (write_steer_shift <= 5'd23)
                      & (write_power_shift <= 5'd15);

  // The test starts only with no frame in progress or kept, and ENABLE stays low while it runs
  assign start_allowed = ~cfg_enable & ~status_busy & ~status_kept & ~testing;

  always_comb begin
    case (offset)
      OFFSET_CTRL:        value_valid = ~(core_write_data[0] & testing);
      OFFSET_BIN_COUNT:   value_valid = (write_bin_count >= 5'd1) & (write_bin_count <= 5'd16);
      OFFSET_SHIFTS:      value_valid = shifts_valid;
      OFFSET_PERIOD:      value_valid = (write_period >= 9'd1) & (write_period <= 9'd256);
      OFFSET_MBIST_CTRL:  value_valid = ~core_write_data[0] | start_allowed;
      default:            value_valid = 1'b1;
    endcase
  end

  assign known_register = register_region & ((offset[5:3] == 3'b000) | bin_register | result_register
                                             | (offset == OFFSET_MBIST_CTRL) | (offset == OFFSET_MBIST_STATUS));
  assign register_error = ~known_register | (core_write & ~value_valid);

  // SETTINGS
  logic settings_clk;
  logic settings_write;

  assign settings_write = core_request & core_write & known_register & value_valid;

  shb_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    ((core_request & core_write & register_region) | rst),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_hold_en <= 1'b0;
      cfg_bin_count <= 5'd16;
      cfg_proj_shift <= 5'd15;
      cfg_eq_shift <= 5'd12;
      cfg_steer_shift <= 5'd15;
      cfg_power_shift <= 4'd8;
      cfg_period <= 9'd1;
      for (int slot = 0; slot < 16; slot++) begin
        cfg_bins[5 * slot +: 5] <= 5'(slot);
      end
    end else if (settings_write) begin
      if (offset == OFFSET_CTRL) begin
        cfg_enable <= core_write_data[0];
        cfg_hold_en <= core_write_data[1];
      end
      if (offset == OFFSET_BIN_COUNT) begin
        cfg_bin_count <= write_bin_count;
      end
      if (offset == OFFSET_SHIFTS) begin
        cfg_proj_shift <= write_proj_shift;
        cfg_eq_shift <= write_eq_shift;
        cfg_steer_shift <= write_steer_shift;
        cfg_power_shift <= write_power_shift[3:0];
      end
      if (offset == OFFSET_PERIOD) begin
        cfg_period <= write_period;
      end
      for (int slot = 0; slot < 16; slot++) begin
        if (bin_register && offset[3:0] == 4'(slot)) begin
          cfg_bins[5 * slot +: 5] <= core_write_data[4:0];
        end
      end
    end
  end

  // A test start releases a held map as a MAP_RELEASE write does
  logic start_write;

  assign start_write = settings_write & (offset == OFFSET_MBIST_CTRL) & core_write_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      map_release <= 1'b0;
      test_start <= 1'b0;
    end else begin
      map_release <= (settings_write & (offset == OFFSET_MAP_RELEASE)) | start_write;
      test_start <= start_write;
    end
  end

  // FRAME COUNTERS
  logic        counter_clk;
  logic [15:0] frame_count;
  logic [15:0] error_count;

  shb_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (frame_done | frame_error | rst),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      frame_count <= 16'd0;
      error_count <= 16'd0;
    end else begin
      if (frame_done) begin
        frame_count <= frame_count + 16'd1;
      end
      if (frame_error) begin
        error_count <= error_count + 16'd1;
      end
    end
  end

  // REVISION
  logic [7:0] revision;

  shb_revision #(
    .VALUE (ID_VALUE[7:0])
  ) u_revision (
    .revision (revision)
  );

  // REGISTER READ
  logic [31:0] register_value;
  logic [31:0] result_value [8];

  for (genvar sram = 0; sram < 8; sram++) begin : g_result
    if (sram < 7) begin : g_sram
      assign result_value[sram] = {5'd0, record_element[3 * sram +: 3], 2'd0, record_bit[6 * sram +: 6],
                                   1'b0, record_background[3 * sram +: 3], 3'd0, record_word[9 * sram +: 9]};
    end else begin : g_none
      assign result_value[sram] = 32'd0;
    end
  end

  always_comb begin
    case (offset)
      OFFSET_ID:           register_value = {ID_VALUE[31:8], revision};
      OFFSET_CTRL:         register_value = {30'd0, cfg_hold_en, cfg_enable};
      OFFSET_STATUS:       register_value = {29'd0, status_full, status_held, status_busy};
      OFFSET_BIN_COUNT:    register_value = {27'd0, cfg_bin_count};
      OFFSET_SHIFTS:       register_value = {4'd0, cfg_power_shift, 3'd0, cfg_steer_shift, 3'd0, cfg_eq_shift, 3'd0, cfg_proj_shift};
      OFFSET_PERIOD:       register_value = {23'd0, cfg_period};
      OFFSET_FRAME_COUNT:  register_value = {error_count, frame_count};
      OFFSET_MBIST_STATUS: register_value = {13'd0, test_first, 1'b0, test_fail, 6'd0, test_done, test_busy};
      default:             register_value = bin_register ? {27'd0, cfg_bins[5 * offset[3:0] +: 5]}
                                            : result_register ? result_value[offset[2:0]] : 32'd0;
    endcase
  end

  // REGISTER RESPONSE
  logic        response_clk;
  logic        register_done;
  logic [31:0] register_read_data;
  logic        register_read_error;

  shb_clock_gate u_response_gate (
    .clk       (clk),
    .enable    ((core_request & ~host_access) | rst),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      register_read_data <= 32'd0;
      register_read_error <= 1'b0;
    end else begin
      register_read_data <= core_write ? 32'd0 : register_value;
      register_read_error <= register_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      register_done <= 1'b0;
    end else begin
      register_done <= core_request & ~host_access;
    end
  end

  // SRAM REQUEST
  logic sram_clk;
  logic sram_request;
  logic host_pending;

  assign sram_request = core_request & host_access;

  shb_clock_gate u_sram_gate (
    .clk       (clk),
    .enable    (sram_request | rst),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  always_ff @(posedge sram_clk) begin
    if (rst) begin
      host_target <= TARGET_MAP;
      host_index <= 9'd0;
      host_write <= 1'b0;
      host_write_data <= 32'd0;
    end else begin
      host_write <= core_write;
      host_write_data <= core_write_data;
      if (map_region) begin
        host_target <= TARGET_MAP;
        host_index <= core_address[10:2];
      end else if (matrix_region) begin
        host_target <= TARGET_MATRIX;
        host_index <= core_address[10:2];
      end else begin
        host_target <= TARGET_EQUALIZER;
        host_index <= {2'd0, core_address[8:2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_request <= 1'b0;
      host_pending <= 1'b0;
    end else begin
      host_request <= sram_request;
      if (sram_request) begin
        host_pending <= 1'b1;
      end else if (host_done) begin
        host_pending <= 1'b0;
      end
    end
  end

  // SRAM RESPONSE
  logic [31:0] map_float;

  shb_to_float u_to_float (
    .value  (host_read_data),
    .result (map_float)
  );

  assign core_done = register_done | (host_pending & host_done);
  assign core_error = register_done & register_read_error;

  always_comb begin
    if (register_done) begin
      core_read_data = register_read_data;
    end else if (host_target == TARGET_MAP) begin
      core_read_data = map_float;
    end else begin
      core_read_data = host_read_data;
    end
  end

endmodule
