// Spherical-harmonic beamformer of the acoustic-camera SoC.
module marsabit_shb #(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  // SPECTRA STREAM
  input  logic [31:0] spec_data,
  input  logic        spec_valid,
  input  logic        spec_last,
  output logic        spec_ready,

  // AHB-LITE
  input  logic        ahb_sel,
  input  logic [13:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_write,
  input  logic        ahb_ready,
  input  logic [31:0] ahb_wdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  // INTERRUPTS
  output logic        irq_frame,
  output logic        irq_error,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // CORE RESET
  logic rst;
  logic rst_ready;

  shb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_ready (rst_ready)
  );

  // HOST INTERFACE
  logic        fabric_start;
  logic        fabric_write;
  logic [13:2] fabric_address;
  logic [31:0] fabric_write_data;
  logic        fabric_done;
  logic [31:0] fabric_read_data;
  logic        fabric_error;
  logic        fabric_idle;
  logic        fabric_core_reset;
  logic        fabric_frame_event;
  logic        fabric_error_event;
  logic        core_request;
  logic        core_write;
  logic [13:2] core_address;
  logic [31:0] core_write_data;
  logic        core_done;
  logic [31:0] core_read_data;
  logic        core_error;

  shb_ahb_slave u_ahb (
    .clk                (fabric_clk),
    .rst_n              (fabric_rst_n),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_size           (ahb_size),
    .ahb_write          (ahb_write),
    .ahb_ready          (ahb_ready),
    .ahb_wdata          (ahb_wdata),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .ahb_rdata          (ahb_rdata),
    .irq_frame          (irq_frame),
    .irq_error          (irq_error),
    .fabric_start       (fabric_start),
    .fabric_write       (fabric_write),
    .fabric_address     (fabric_address),
    .fabric_write_data  (fabric_write_data),
    .fabric_done        (fabric_done),
    .fabric_read_data   (fabric_read_data),
    .fabric_error       (fabric_error),
    .fabric_idle        (fabric_idle),
    .fabric_core_reset  (fabric_core_reset),
    .fabric_frame_event (fabric_frame_event),
    .fabric_error_event (fabric_error_event)
  );

  logic period_end;
  logic frame_error;

  shb_cdc u_cdc (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .core_clk           (core_clk),
    .core_rst           (rst),
    .fabric_start       (fabric_start),
    .fabric_write       (fabric_write),
    .fabric_address     (fabric_address),
    .fabric_write_data  (fabric_write_data),
    .fabric_done        (fabric_done),
    .fabric_read_data   (fabric_read_data),
    .fabric_error       (fabric_error),
    .fabric_idle        (fabric_idle),
    .fabric_core_reset  (fabric_core_reset),
    .fabric_frame_event (fabric_frame_event),
    .fabric_error_event (fabric_error_event),
    .core_request       (core_request),
    .core_write         (core_write),
    .core_address       (core_address),
    .core_write_data    (core_write_data),
    .core_done          (core_done),
    .core_read_data     (core_read_data),
    .core_error         (core_error),
    .core_frame_done    (period_end),
    .core_frame_error   (frame_error),
    .scan_en            (scan_en)
  );

  logic        host_request;
  logic [1:0]  host_target;
  logic [8:0]  host_index;
  logic        host_write;
  logic [31:0] host_write_data;
  logic        host_done;
  logic [31:0] host_read_data;
  logic        cfg_enable;
  logic        cfg_hold_en;
  logic [4:0]  cfg_bin_count;
  logic [79:0] cfg_bins;
  logic [4:0]  cfg_proj_shift;
  logic [4:0]  cfg_eq_shift;
  logic [4:0]  cfg_steer_shift;
  logic [3:0]  cfg_power_shift;
  logic [8:0]  cfg_period;
  logic        map_release;
  logic        status_busy;
  logic        status_held;
  logic        status_full;
  logic        status_kept;
  logic        frame_end;
  logic        test_start;
  logic        test_busy;
  logic        test_done;
  logic [6:0]  test_fail;
  logic [2:0]  test_first;
  logic [62:0] record_word;
  logic [20:0] record_background;
  logic [41:0] record_bit;
  logic [20:0] record_element;

  shb_regs u_regs (
    .clk               (core_clk),
    .rst               (rst),
    .core_request      (core_request),
    .core_write        (core_write),
    .core_address      (core_address),
    .core_write_data   (core_write_data),
    .core_done         (core_done),
    .core_read_data    (core_read_data),
    .core_error        (core_error),
    .host_request      (host_request),
    .host_target       (host_target),
    .host_index        (host_index),
    .host_write        (host_write),
    .host_write_data   (host_write_data),
    .host_done         (host_done),
    .host_read_data    (host_read_data),
    .cfg_enable        (cfg_enable),
    .cfg_hold_en       (cfg_hold_en),
    .cfg_bin_count     (cfg_bin_count),
    .cfg_bins          (cfg_bins),
    .cfg_proj_shift    (cfg_proj_shift),
    .cfg_eq_shift      (cfg_eq_shift),
    .cfg_steer_shift   (cfg_steer_shift),
    .cfg_power_shift   (cfg_power_shift),
    .cfg_period        (cfg_period),
    .map_release       (map_release),
    .status_busy       (status_busy),
    .status_held       (status_held),
    .status_full       (status_full),
    .status_kept       (status_kept),
    .frame_done        (frame_end),
    .frame_error       (frame_error),
    .test_start        (test_start),
    .test_busy         (test_busy),
    .test_done         (test_done),
    .test_fail         (test_fail),
    .test_first        (test_first),
    .record_word       (record_word),
    .record_background (record_background),
    .record_bit        (record_bit),
    .record_element    (record_element),
    .scan_en           (scan_en)
  );

  // MEMORY TEST
  // One command register in the hub feeds a repeater for each SRAM, numbered 0 u_spec_a,
  // 1 u_spec_b, 2 u_matrix, 3 u_equalizer, 4 u_coef_0, 5 u_coef_1 and 6 u_map.
  localparam int SRAMS = 7;

  logic               test_enable;
  logic               test_read;
  logic               test_write;
  logic [8:0]         test_word;
  logic [2:0]         test_background;
  logic               test_inverse;
  logic               test_mask_element;
  logic               test_mask_select;
  logic [SRAMS-1:0]   repeater_fail;
  logic [6*SRAMS-1:0] repeater_bit;
  logic [SRAMS-1:0]   collar_enable;
  logic [SRAMS-1:0]   collar_read;
  logic [SRAMS-1:0]   collar_write;
  logic [8:0]         collar_word [SRAMS];
  logic [2:0]         collar_background [SRAMS];
  logic [SRAMS-1:0]   collar_inverse;
  logic [SRAMS-1:0]   collar_mask_element;
  logic [SRAMS-1:0]   collar_mask_select;
  logic [SRAMS-1:0]   collar_fail;
  logic [5:0]         collar_bit [SRAMS];

  shb_mbist_controller #(.SRAMS(SRAMS)) u_mbist (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .start                (test_start),
    .busy                 (test_busy),
    .done                 (test_done),
    .fail                 (test_fail),
    .first                (test_first),
    .record_word          (record_word),
    .record_background    (record_background),
    .record_bit           (record_bit),
    .record_element       (record_element),
    .command_enable       (test_enable),
    .command_read         (test_read),
    .command_write        (test_write),
    .command_word         (test_word),
    .command_background   (test_background),
    .command_inverse      (test_inverse),
    .command_mask_element (test_mask_element),
    .command_mask_select  (test_mask_select),
    .result_fail          (repeater_fail),
    .result_bit           (repeater_bit)
  );

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_repeater
    shb_mbist_repeater u_repeater (
      .clk                  (core_clk),
      .rst                  (rst),
      .scan_en              (scan_en),
      .command_enable       (test_enable),
      .command_read         (test_read),
      .command_write        (test_write),
      .command_word         (test_word),
      .command_background   (test_background),
      .command_inverse      (test_inverse),
      .command_mask_element (test_mask_element),
      .command_mask_select  (test_mask_select),
      .result_fail          (repeater_fail[sram]),
      .result_bit           (repeater_bit[6 * sram +: 6]),
      .collar_enable        (collar_enable[sram]),
      .collar_read          (collar_read[sram]),
      .collar_write         (collar_write[sram]),
      .collar_word          (collar_word[sram]),
      .collar_background    (collar_background[sram]),
      .collar_inverse       (collar_inverse[sram]),
      .collar_mask_element  (collar_mask_element[sram]),
      .collar_mask_select   (collar_mask_select[sram]),
      .collar_fail          (collar_fail[sram]),
      .collar_bit           (collar_bit[sram])
    );
  end

  // SPECTRA BUFFER
  logic        stall;
  logic        frame_available;
  logic        take;
  logic        release_half;
  logic        spectra_read;
  logic [8:0]  spectra_address;
  logic        sample_odd;
  logic [31:0] sample;
  logic        spec_a_select;
  logic        spec_a_write;
  logic [9:0]  spec_a_address;
  logic [63:0] spec_a_read_data;
  logic        spec_b_select;
  logic        spec_b_write;
  logic [9:0]  spec_b_address;
  logic [63:0] spec_b_read_data;
  logic [63:0] spec_write_data;

  shb_stream_in u_stream_in (
    .clk              (core_clk),
    .rst              (rst),
    .rst_ready        (rst_ready),
    .stall            (stall),
    .scan_en          (scan_en),
    .spec_data        (spec_data),
    .spec_valid       (spec_valid),
    .spec_last        (spec_last),
    .spec_ready       (spec_ready),
    .enable           (cfg_enable),
    .frame_error      (frame_error),
    .test_start       (test_start),
    .test_busy        (test_busy),
    .frame_available  (frame_available),
    .full             (status_full),
    .kept             (status_kept),
    .take             (take),
    .release_half     (release_half),
    .read             (spectra_read),
    .read_address     (spectra_address),
    .sample_odd       (sample_odd),
    .sample           (sample),
    .spec_a_select    (spec_a_select),
    .spec_a_write     (spec_a_write),
    .spec_a_address   (spec_a_address),
    .spec_a_read_data (spec_a_read_data),
    .spec_b_select    (spec_b_select),
    .spec_b_write     (spec_b_write),
    .spec_b_address   (spec_b_address),
    .spec_b_read_data (spec_b_read_data),
    .spec_write_data  (spec_write_data)
  );

  shb_sram_512x64 u_spec_a (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .select            (spec_a_select),
    .write             (spec_a_write),
    .address           (spec_a_address),
    .write_data        (spec_write_data),
    .write_mask        ({64{1'b1}}),
    .read_data         (spec_a_read_data),
    .test_enable       (collar_enable[0]),
    .test_read         (collar_read[0]),
    .test_write        (collar_write[0]),
    .test_word         (collar_word[0]),
    .test_background   (collar_background[0]),
    .test_inverse      (collar_inverse[0]),
    .test_mask_element (collar_mask_element[0]),
    .test_mask_select  (collar_mask_select[0]),
    .test_fail         (collar_fail[0]),
    .test_bit          (collar_bit[0])
  );

  shb_sram_512x64 u_spec_b (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .select            (spec_b_select),
    .write             (spec_b_write),
    .address           (spec_b_address),
    .write_data        (spec_write_data),
    .write_mask        ({64{1'b1}}),
    .read_data         (spec_b_read_data),
    .test_enable       (collar_enable[1]),
    .test_read         (collar_read[1]),
    .test_write        (collar_write[1]),
    .test_word         (collar_word[1]),
    .test_background   (collar_background[1]),
    .test_inverse      (collar_inverse[1]),
    .test_mask_element (collar_mask_element[1]),
    .test_mask_select  (collar_mask_select[1]),
    .test_fail         (collar_fail[1]),
    .test_bit          (collar_bit[1])
  );

  // SEQUENCER
  logic               matrix_read;
  logic [8:0]         matrix_address;
  logic [15:0]        matrix_word;
  logic               equalizer_read;
  logic [5:0]         equalizer_address;
  logic [63:0]        equalizer_word;
  logic               frame_start;
  logic               map_done;
  logic               harmonics_start;
  logic               harmonics_ready;
  logic               advance;
  logic signed [15:0] harmonic;
  logic signed [15:0] broadcast;
  logic [LANES-1:0]   staging_load;
  logic               operand_load;
  logic               steer_next;
  logic               file_read_next;
  logic [3:0]         file_slot_next;
  logic               step_valid;
  logic [1:0]         step_accumulator;
  logic               step_first;
  logic               step_last;
  logic [4:0]         round_shift_next;
  logic               bank_read;
  logic               bank_half;
  logic [1:0]         coef_select;
  logic               coef_write;
  logic [6:0]         coef_address;
  logic [63:0]        coef_write_mask;
  logic               command_valid;
  logic               command_power;
  logic [2:0]         command_step;
  logic [1:0]         command_lane;
  logic               command_high;
  logic               command_active;
  logic               command_overwrite;
  logic               command_final;
  logic [4:0]         eq_shift;
  logic [3:0]         power_shift;

  shb_sequencer #(.LANES(LANES)) u_sequencer (
    .clk               (core_clk),
    .rst               (rst),
    .stall             (stall),
    .scan_en           (scan_en),
    .cfg_hold_en       (cfg_hold_en),
    .cfg_bin_count     (cfg_bin_count),
    .cfg_bins          (cfg_bins),
    .cfg_proj_shift    (cfg_proj_shift),
    .cfg_eq_shift      (cfg_eq_shift),
    .cfg_steer_shift   (cfg_steer_shift),
    .cfg_power_shift   (cfg_power_shift),
    .cfg_period        (cfg_period),
    .map_release       (map_release),
    .period_restart    (test_start),
    .status_busy       (status_busy),
    .status_held       (status_held),
    .frame_end         (frame_end),
    .period_end        (period_end),
    .frame_available   (frame_available),
    .take              (take),
    .release_half      (release_half),
    .spectra_read      (spectra_read),
    .spectra_address   (spectra_address),
    .sample_odd        (sample_odd),
    .matrix_read       (matrix_read),
    .matrix_address    (matrix_address),
    .matrix_word       (matrix_word),
    .equalizer_read    (equalizer_read),
    .equalizer_address (equalizer_address),
    .frame_start       (frame_start),
    .map_done          (map_done),
    .harmonics_start   (harmonics_start),
    .harmonics_ready   (harmonics_ready),
    .advance           (advance),
    .harmonic          (harmonic),
    .broadcast         (broadcast),
    .staging_load      (staging_load),
    .operand_load      (operand_load),
    .steer_next        (steer_next),
    .file_read_next    (file_read_next),
    .file_slot_next    (file_slot_next),
    .step_valid        (step_valid),
    .step_accumulator  (step_accumulator),
    .step_first        (step_first),
    .step_last         (step_last),
    .round_shift_next  (round_shift_next),
    .bank_read         (bank_read),
    .bank_half         (bank_half),
    .coef_select       (coef_select),
    .coef_write        (coef_write),
    .coef_address      (coef_address),
    .coef_write_mask   (coef_write_mask),
    .command_valid     (command_valid),
    .command_power     (command_power),
    .command_step      (command_step),
    .command_lane      (command_lane),
    .command_high      (command_high),
    .command_active    (command_active),
    .command_overwrite (command_overwrite),
    .command_final     (command_final),
    .eq_shift          (eq_shift),
    .power_shift       (power_shift)
  );

  shb_harmonics u_harmonics (
    .clk      (core_clk),
    .rst      (rst),
    .hold     (stall),
    .start    (harmonics_start),
    .ready    (harmonics_ready),
    .advance  (advance),
    .harmonic (harmonic),
    .scan_en  (scan_en)
  );

  // LANES AND COEFFICIENT BANKS
  logic [63:0]          bank_read_data [2];
  logic [63:0]          bank_write_data [2];
  logic [LANES*32-1:0]  coefficients;
  logic [LANES*32-1:0]  results;
  logic [31:0]          equalized;
  logic [LANES-1:0]     equalized_load;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    shb_lane #(
      .LANES (LANES),
      .INDEX (lane)
    ) u_lane (
      .clk              (core_clk),
      .rst              (rst),
      .stall            (stall),
      .scan_en          (scan_en),
      .broadcast        (broadcast),
      .sample           (sample),
      .staging_load     (staging_load[lane]),
      .operand_load     (operand_load),
      .steer_next       (steer_next),
      .file_read_next   (file_read_next),
      .file_slot_next   (file_slot_next),
      .step_valid       (step_valid),
      .step_accumulator (step_accumulator),
      .step_first       (step_first),
      .step_last        (step_last),
      .round_shift_next (round_shift_next),
      .bank_read_data   (bank_read_data[lane * 2 / LANES]),
      .bank_read        (bank_read),
      .bank_half        (bank_half),
      .coefficient      (coefficients[32 * lane +: 32]),
      .equalized        (equalized),
      .equalized_load   (equalized_load[lane]),
      .result           (results[32 * lane +: 32])
    );
  end

  // Four lanes keep two lanes to a bank, two lanes one lane in both halves of its own bank
  if (LANES == 4) begin : g_pairs
    assign bank_write_data[0] = results[63:0];
    assign bank_write_data[1] = results[127:64];
  end else begin : g_singles
    assign bank_write_data[0] = {results[31:0], results[31:0]};
    assign bank_write_data[1] = {results[63:32], results[63:32]};
  end

  shb_sram_64x64 u_coef_0 (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .select            (coef_select[0]),
    .write             (coef_write),
    .address           (coef_address),
    .write_data        (bank_write_data[0]),
    .write_mask        (coef_write_mask),
    .read_data         (bank_read_data[0]),
    .test_enable       (collar_enable[4]),
    .test_read         (collar_read[4]),
    .test_write        (collar_write[4]),
    .test_word         (collar_word[4]),
    .test_background   (collar_background[4]),
    .test_inverse      (collar_inverse[4]),
    .test_mask_element (collar_mask_element[4]),
    .test_mask_select  (collar_mask_select[4]),
    .test_fail         (collar_fail[4]),
    .test_bit          (collar_bit[4])
  );

  shb_sram_64x64 u_coef_1 (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .select            (coef_select[1]),
    .write             (coef_write),
    .address           (coef_address),
    .write_data        (bank_write_data[1]),
    .write_mask        (coef_write_mask),
    .read_data         (bank_read_data[1]),
    .test_enable       (collar_enable[5]),
    .test_read         (collar_read[5]),
    .test_write        (collar_write[5]),
    .test_word         (collar_word[5]),
    .test_background   (collar_background[5]),
    .test_inverse      (collar_inverse[5]),
    .test_mask_element (collar_mask_element[5]),
    .test_mask_select  (collar_mask_select[5]),
    .test_fail         (collar_fail[5]),
    .test_bit          (collar_bit[5])
  );

  // POST UNIT
  logic [31:0] power;
  logic        power_valid;
  logic        power_overwrite;
  logic        power_final;

  shb_post #(.LANES(LANES)) u_post (
    .clk               (core_clk),
    .rst               (rst),
    .stall             (stall),
    .scan_en           (scan_en),
    .command_valid     (command_valid),
    .command_power     (command_power),
    .command_step      (command_step),
    .command_lane      (command_lane),
    .command_high      (command_high),
    .command_active    (command_active),
    .command_overwrite (command_overwrite),
    .command_final     (command_final),
    .eq_shift          (eq_shift),
    .power_shift       (power_shift),
    .coefficients      (coefficients),
    .beams             (results),
    .equalizer         (equalizer_word),
    .equalized         (equalized),
    .equalized_load    (equalized_load),
    .power             (power),
    .power_valid       (power_valid),
    .power_overwrite   (power_overwrite),
    .power_final       (power_final)
  );

  // MAP PORT AND SHARED MEMORIES
  logic        map_sram_select;
  logic        map_sram_write;
  logic [9:0]  map_sram_address;
  logic [31:0] map_sram_write_data;
  logic [31:0] map_sram_read_data;
  logic        matrix_sram_select;
  logic        matrix_sram_write;
  logic [9:0]  matrix_sram_address;
  logic [15:0] matrix_sram_write_data;
  logic [15:0] matrix_sram_read_data;
  logic        equalizer_sram_select;
  logic        equalizer_sram_write;
  logic [6:0]  equalizer_sram_address;
  logic [63:0] equalizer_sram_write_data;
  logic [63:0] equalizer_sram_write_mask;
  logic [63:0] equalizer_sram_read_data;

  shb_map_port u_map_port (
    .clk                       (core_clk),
    .rst                       (rst),
    .scan_en                   (scan_en),
    .stall_q                   (stall),
    .host_request              (host_request),
    .host_target               (host_target),
    .host_index                (host_index),
    .host_write                (host_write),
    .host_write_data           (host_write_data),
    .host_done                 (host_done),
    .host_read_data            (host_read_data),
    .matrix_read               (matrix_read),
    .matrix_address            (matrix_address),
    .matrix_word               (matrix_word),
    .equalizer_read            (equalizer_read),
    .equalizer_address         (equalizer_address),
    .equalizer_word            (equalizer_word),
    .frame_start               (frame_start),
    .power_valid               (power_valid),
    .power                     (power),
    .power_overwrite           (power_overwrite),
    .power_final               (power_final),
    .map_done                  (map_done),
    .map_sram_select           (map_sram_select),
    .map_sram_write            (map_sram_write),
    .map_sram_address          (map_sram_address),
    .map_sram_write_data       (map_sram_write_data),
    .map_sram_read_data        (map_sram_read_data),
    .matrix_sram_select        (matrix_sram_select),
    .matrix_sram_write         (matrix_sram_write),
    .matrix_sram_address       (matrix_sram_address),
    .matrix_sram_write_data    (matrix_sram_write_data),
    .matrix_sram_read_data     (matrix_sram_read_data),
    .equalizer_sram_select     (equalizer_sram_select),
    .equalizer_sram_write      (equalizer_sram_write),
    .equalizer_sram_address    (equalizer_sram_address),
    .equalizer_sram_write_data (equalizer_sram_write_data),
    .equalizer_sram_write_mask (equalizer_sram_write_mask),
    .equalizer_sram_read_data  (equalizer_sram_read_data)
  );

  shb_sram_512x32 u_map (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .select            (map_sram_select),
    .write             (map_sram_write),
    .address           (map_sram_address),
    .write_data        (map_sram_write_data),
    .write_mask        ({32{1'b1}}),
    .read_data         (map_sram_read_data),
    .test_enable       (collar_enable[6]),
    .test_read         (collar_read[6]),
    .test_write        (collar_write[6]),
    .test_word         (collar_word[6]),
    .test_background   (collar_background[6]),
    .test_inverse      (collar_inverse[6]),
    .test_mask_element (collar_mask_element[6]),
    .test_mask_select  (collar_mask_select[6]),
    .test_fail         (collar_fail[6]),
    .test_bit          (collar_bit[6])
  );

  shb_sram_512x16 u_matrix (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .select            (matrix_sram_select),
    .write             (matrix_sram_write),
    .address           (matrix_sram_address),
    .write_data        (matrix_sram_write_data),
    .write_mask        ({16{1'b1}}),
    .read_data         (matrix_sram_read_data),
    .test_enable       (collar_enable[2]),
    .test_read         (collar_read[2]),
    .test_write        (collar_write[2]),
    .test_word         (collar_word[2]),
    .test_background   (collar_background[2]),
    .test_inverse      (collar_inverse[2]),
    .test_mask_element (collar_mask_element[2]),
    .test_mask_select  (collar_mask_select[2]),
    .test_fail         (collar_fail[2]),
    .test_bit          (collar_bit[2])
  );

  shb_sram_64x64 u_equalizer (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .select            (equalizer_sram_select),
    .write             (equalizer_sram_write),
    .address           (equalizer_sram_address),
    .write_data        (equalizer_sram_write_data),
    .write_mask        (equalizer_sram_write_mask),
    .read_data         (equalizer_sram_read_data),
    .test_enable       (collar_enable[3]),
    .test_read         (collar_read[3]),
    .test_write        (collar_write[3]),
    .test_word         (collar_word[3]),
    .test_background   (collar_background[3]),
    .test_inverse      (collar_inverse[3]),
    .test_mask_element (collar_mask_element[3]),
    .test_mask_select  (collar_mask_select[3]),
    .test_fail         (collar_fail[3]),
    .test_bit          (collar_bit[3])
  );

endmodule
