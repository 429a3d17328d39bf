// Memory test controller: March C- schedule, command register and failure records.
module shb_mbist_controller #(
  parameter int SRAMS = 7
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // HOST
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic [SRAMS-1:0]     fail,
  output logic [2:0]           first,
  output logic [9*SRAMS-1:0]   record_word,
  output logic [3*SRAMS-1:0]   record_background,
  output logic [6*SRAMS-1:0]   record_bit,
  output logic [3*SRAMS-1:0]   record_element,

  // COMMAND TO THE REPEATERS
  output logic                 command_enable,
  output logic                 command_read,
  output logic                 command_write,
  output logic [8:0]           command_word,
  output logic [2:0]           command_background,
  output logic                 command_inverse,
  output logic                 command_mask_element,
  output logic                 command_mask_select,

  // RESULTS FROM THE REPEATERS
  input  logic [SRAMS-1:0]     result_fail,
  input  logic [6*SRAMS-1:0]   result_bit
);

  localparam int RESULT_DELAY = 7;   // command register to the result register
  localparam int DRAIN_LAST = 8;     // eight commands without an operation follow the last one

  typedef enum logic [1:0] {
    IDLE,
    ENTRY,
    RUN,
    DRAIN
  } state_t;

  // CLOCK GATE
  logic run_clk;

  shb_clock_gate u_run_gate (
    .clk       (clk),
    .enable    (start | busy | rst),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  // SCHEDULE
  // The position names the next operation: background, element, word and the step within the
  // word. Elements 1 to 4 take a read and a write at each word, the mask element six operations.
  state_t     state;
  logic [2:0] background;
  logic [2:0] element;
  logic [8:0] word;
  logic [2:0] step;
  logic [3:0] drain_count;

  logic last_step;
  logic down;
  logic last_word;
  logic last_element;
  logic finish;
  logic release_port;   // the macros leave the BIST port while the last results return

  always_comb begin
    case (element)
      3'd0, 3'd5: last_step = 1'b1;
      3'd6:       last_step = step == 3'd5;
      default:    last_step = step == 3'd1;
    endcase
  end

  assign down = (element == 3'd3) | (element == 3'd4);
  assign last_word = down ? (word == 9'd0) : (word == 9'd511);
  assign last_element = element == 3'd6;
  assign finish = (state == DRAIN) & (drain_count == 4'(DRAIN_LAST));
  assign release_port = (state == DRAIN) & (drain_count != '0);

  always_ff @(posedge run_clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      background <= '0;
      element <= '0;
      word <= '0;
      step <= '0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTRY;
            busy <= 1'b1;
            done <= 1'b0;
            background <= '0;
            element <= '0;
            word <= '0;
            step <= '0;
          end
        end

        ENTRY: begin
          state <= RUN;
        end

        RUN: begin
          if (!last_step) begin
            step <= step + 3'd1;
          end else begin
            step <= '0;
            if (!last_word) begin
              word <= down ? word - 9'd1 : word + 9'd1;
            end else if (last_element) begin
              state <= DRAIN;
              drain_count <= '0;
            end else if (element == 3'd5 && background != 3'd6) begin
              background <= background + 3'd1;
              element <= '0;
              word <= '0;
            end else begin
              element <= element + 3'd1;
              word <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end
          end
        end

        default: begin
          drain_count <= drain_count + 4'd1;
          if (finish) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // COMMAND REGISTER
  // Reads of a word come first. Elements 2 and 4 read the inverse and write the background back.
  logic run;
  logic read;
  logic inverse;
  logic mask_select;

  assign run = state == RUN;

  always_comb begin
    case (element)
      3'd0: begin
        read = 1'b0;
        inverse = 1'b0;
        mask_select = 1'b0;
      end
      3'd5: begin
        read = 1'b1;
        inverse = 1'b0;
        mask_select = 1'b0;
      end
      3'd6: begin
        read = step[0];
        inverse = (step == 3'd0) | (step == 3'd2) | (step == 3'd3);
        mask_select = (step != 3'd0) & (step != 3'd3);
      end
      default: begin
        read = step == 3'd0;
        inverse = step[0] ^ ~element[0];
        mask_select = 1'b0;
      end
    endcase
  end

  logic [2:0] command_element;

  always_ff @(posedge run_clk) begin
    if (rst) begin
      command_enable <= 1'b0;
      command_read <= 1'b0;
      command_write <= 1'b0;
      command_word <= '0;
      command_background <= '0;
      command_element <= '0;
      command_inverse <= 1'b0;
      command_mask_element <= 1'b0;
      command_mask_select <= 1'b0;
    end else begin
      command_enable <= ((state != IDLE) | start) & ~release_port;
      command_read <= run & read;
      command_write <= run & ~read;
      command_word <= word;
      command_background <= background;
      command_element <= element;
      command_inverse <= inverse;
      command_mask_element <= last_element;
      command_mask_select <= mask_select;
    end
  end

  // OPERATION DELAY LINE
  // Keeps word, element and background of each operation until its result returns.
  logic [8:0] delay_word [RESULT_DELAY];
  logic [2:0] delay_background [RESULT_DELAY];
  logic [2:0] delay_element [RESULT_DELAY];

  always_ff @(posedge run_clk) begin
    if (rst) begin
      for (int stage = 0; stage < RESULT_DELAY; stage++) begin
        delay_word[stage] <= '0;
        delay_background[stage] <= '0;
        delay_element[stage] <= '0;
      end
    end else begin
      delay_word[0] <= command_word;
      delay_background[0] <= command_background;
      delay_element[0] <= command_element;
      for (int stage = 1; stage < RESULT_DELAY; stage++) begin
        delay_word[stage] <= delay_word[stage - 1];
        delay_background[stage] <= delay_background[stage - 1];
        delay_element[stage] <= delay_element[stage - 1];
      end
    end
  end

  // RESULT REGISTER
  logic [SRAMS-1:0]   returned_fail;
  logic [6*SRAMS-1:0] returned_bit;

  always_ff @(posedge run_clk) begin
    if (rst) begin
      returned_fail <= '0;
      returned_bit <= '0;
    end else begin
      returned_fail <= result_fail;
      returned_bit <= result_bit;
    end
  end

  // STATUS
  // FIRST takes the lowest-numbered SRAM of the earliest cycle with a failure.
  logic [SRAMS-1:0] new_fail;
  logic [2:0]       new_first;

  assign new_fail = returned_fail & ~fail;

  always_comb begin
    new_first = '0;
    for (int sram = SRAMS - 1; sram >= 0; sram--) begin
      if (returned_fail[sram]) begin
        new_first = 3'(sram);
      end
    end
  end

  always_ff @(posedge run_clk) begin
    if (rst) begin
      fail <= '0;
      first <= '0;
    end else if (start) begin
      fail <= '0;
      first <= '0;
    end else begin
      fail <= fail | returned_fail;
      if (fail == '0 && returned_fail != '0) begin
        first <= new_first;
      end
    end
  end

  // FAILURE RECORDS
  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_record
    logic       record_clk;
    logic [8:0] failed_word;
    logic [2:0] failed_background;
    logic [5:0] failed_bit;
    logic [2:0] failed_element;

    shb_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (new_fail[sram] | start | rst),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (rst || start) begin
        failed_word <= '0;
        failed_background <= '0;
        failed_bit <= '0;
        failed_element <= '0;
      end else begin
        failed_word <= delay_word[RESULT_DELAY - 1];
        failed_background <= delay_background[RESULT_DELAY - 1];
        failed_bit <= returned_bit[6 * sram +: 6];
        failed_element <= delay_element[RESULT_DELAY - 1];
      end
    end

    assign record_word[9 * sram +: 9] = failed_word;
    assign record_background[3 * sram +: 3] = failed_background;
    assign record_bit[6 * sram +: 6] = failed_bit;
    assign record_element[3 * sram +: 3] = failed_element;
  end

endmodule
