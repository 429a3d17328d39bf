// Map integration, host access to the shared SRAMs and the stall register.
module shb_map_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        stall_q,

  // HOST
  input  logic        host_request,
  input  logic [1:0]  host_target,
  input  logic [8:0]  host_index,
  input  logic        host_write,
  input  logic [31:0] host_write_data,
  output logic        host_done,
  output logic [31:0] host_read_data,

  // PIPELINE READS
  input  logic        matrix_read,
  input  logic [8:0]  matrix_address,
  output logic [15:0] matrix_word,
  input  logic        equalizer_read,
  input  logic [5:0]  equalizer_address,
  output logic [63:0] equalizer_word,

  // INTEGRATION
  input  logic        frame_start,
  input  logic        power_valid,
  input  logic [31:0] power,
  input  logic        power_overwrite,
  input  logic        power_final,
  output logic        map_done,

  // MAP MACRO
  output logic        map_sram_select,
  output logic        map_sram_write,
  output logic [9:0]  map_sram_address,
  output logic [31:0] map_sram_write_data,
  input  logic [31:0] map_sram_read_data,

  // MATRIX MACRO
  output logic        matrix_sram_select,
  output logic        matrix_sram_write,
  output logic [9:0]  matrix_sram_address,
  output logic [15:0] matrix_sram_write_data,
  input  logic [15:0] matrix_sram_read_data,

  // EQUALIZER MACRO
  output logic        equalizer_sram_select,
  output logic        equalizer_sram_write,
  output logic [6:0]  equalizer_sram_address,
  output logic [63:0] equalizer_sram_write_data,
  output logic [63:0] equalizer_sram_write_mask,
  input  logic [63:0] equalizer_sram_read_data
);

  localparam logic [1:0] TARGET_MAP = 2'd0;
  localparam logic [1:0] TARGET_MATRIX = 2'd1;
  localparam logic [1:0] TARGET_EQUALIZER = 2'd2;

  // HOST REQUEST
  logic [1:0]  target;
  logic [8:0]  index;
  logic        write;
  logic [31:0] write_data;
  logic        map_phase;
  logic        matrix_phase;
  logic        equalizer_phase;
  logic        host_map;
  logic        host_matrix;
  logic        host_equalizer;
  logic        request_clk;

  shb_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (host_request | rst),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  // The payload drives SRAM pins in the stall cycle, so it takes the reset.
  always_ff @(posedge request_clk) begin
    if (rst) begin
      target <= '0;
      index <= '0;
      write <= 1'b0;
      write_data <= '0;
    end else begin
      target <= host_target;
      index <= host_index;
      write <= host_write;
      write_data <= host_write_data;
    end
  end

  assign host_map = stall_q & (target == TARGET_MAP);
  assign host_matrix = stall_q & (target == TARGET_MATRIX);
  assign host_equalizer = stall_q & (target == TARGET_EQUALIZER);

  // Stall, host phase and response flops keep running through a stall.
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
      map_phase <= 1'b0;
      matrix_phase <= 1'b0;
      equalizer_phase <= 1'b0;
      host_done <= 1'b0;
    end else begin
      stall_q <= host_request;
      map_phase <= host_map;
      matrix_phase <= host_matrix;
      equalizer_phase <= host_equalizer;
      host_done <= map_phase | matrix_phase | equalizer_phase;
    end
  end

  // Host accesses are at least 9 cycles apart, so the phase and done flops are idle at a stall.
  always_ff @(posedge clk) begin
    if (!rst && stall_q) begin
      assert (!(map_phase || matrix_phase || equalizer_phase || host_done))
        else $error("shb_map_port: two stall edges within two cycles");
    end
  end

  // PIPELINE CONTROL
  logic control_clk;

  shb_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (~stall_q | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  logic       map_read;
  logic       map_write;
  logic       map_pending;
  logic       matrix_pending;
  logic       equalizer_pending;
  logic       add;
  logic       map_final;
  logic       write_final;
  logic [8:0] direction;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      map_read <= 1'b0;
      map_write <= 1'b0;
      map_pending <= 1'b0;
      matrix_pending <= 1'b0;
      equalizer_pending <= 1'b0;
      add <= 1'b0;
      map_done <= 1'b0;
      direction <= '0;
    end else begin
      map_read <= power_valid;
      map_pending <= map_read;
      add <= map_pending;
      map_write <= add;
      map_done <= map_write & write_final;
      matrix_pending <= matrix_read;
      equalizer_pending <= equalizer_read;
      if (frame_start) begin
        direction <= '0;
      end else if (power_valid) begin
        direction <= direction + 9'd1;
      end
    end
  end

  // READ DATA AND HOLD REGISTERS
  // In the cycle after a stall edge the read-data register takes the host word and the pipeline
  // is given the hold register, which loaded the pipeline word at the stall edge. The flag stays
  // set until the next pipeline read reaches the read-data register, so a word that is still in
  // use keeps its value. With the flag set, the SRAM output is the host word, and the hold
  // register loads at a stall edge only when a pipeline read completes there.
  logic map_load;
  logic map_hold_load;
  logic map_flag;
  logic matrix_load;
  logic matrix_hold_load;
  logic matrix_flag;
  logic equalizer_load;
  logic equalizer_hold_load;
  logic equalizer_flag;

  assign map_load = (map_pending & ~stall_q) | map_phase;
  assign map_hold_load = (map_pending & ~stall_q & ~map_phase) | (host_map & (map_pending | ~map_flag));
  assign matrix_load = (matrix_pending & ~stall_q) | matrix_phase;
  assign matrix_hold_load = (matrix_pending & ~stall_q & ~matrix_phase) | (host_matrix & (matrix_pending | ~matrix_flag));
  assign equalizer_load = (equalizer_pending & ~stall_q) | equalizer_phase;
  assign equalizer_hold_load = (equalizer_pending & ~stall_q & ~equalizer_phase) | (host_equalizer & (equalizer_pending | ~equalizer_flag));

  always_ff @(posedge clk) begin
    if (rst) begin
      map_flag <= 1'b0;
      matrix_flag <= 1'b0;
      equalizer_flag <= 1'b0;
    end else begin
      if (map_phase) begin
        map_flag <= 1'b1;
      end else if (map_load) begin
        map_flag <= 1'b0;
      end
      if (matrix_phase) begin
        matrix_flag <= 1'b1;
      end else if (matrix_load) begin
        matrix_flag <= 1'b0;
      end
      if (equalizer_phase) begin
        equalizer_flag <= 1'b1;
      end else if (equalizer_load) begin
        equalizer_flag <= 1'b0;
      end
    end
  end

  logic map_read_clk;
  logic map_hold_clk;
  logic matrix_read_clk;
  logic matrix_hold_clk;
  logic equalizer_read_clk;
  logic equalizer_hold_clk;

  shb_clock_gate u_map_read_gate (
    .clk       (clk),
    .enable    (map_load | rst),
    .scan_en   (scan_en),
    .gated_clk (map_read_clk)
  );

  shb_clock_gate u_map_hold_gate (
    .clk       (clk),
    .enable    (map_hold_load | rst),
    .scan_en   (scan_en),
    .gated_clk (map_hold_clk)
  );

  shb_clock_gate u_matrix_read_gate (
    .clk       (clk),
    .enable    (matrix_load | rst),
    .scan_en   (scan_en),
    .gated_clk (matrix_read_clk)
  );

  shb_clock_gate u_matrix_hold_gate (
    .clk       (clk),
    .enable    (matrix_hold_load | rst),
    .scan_en   (scan_en),
    .gated_clk (matrix_hold_clk)
  );

  shb_clock_gate u_equalizer_read_gate (
    .clk       (clk),
    .enable    (equalizer_load | rst),
    .scan_en   (scan_en),
    .gated_clk (equalizer_read_clk)
  );

  shb_clock_gate u_equalizer_hold_gate (
    .clk       (clk),
    .enable    (equalizer_hold_load | rst),
    .scan_en   (scan_en),
    .gated_clk (equalizer_hold_clk)
  );

  logic [31:0] map_read_data;
  logic [31:0] map_hold;
  logic [15:0] matrix_read_data;
  logic [15:0] matrix_hold;
  logic [63:0] equalizer_read_data;
  logic [63:0] equalizer_hold;

  always_ff @(posedge map_read_clk) begin
    map_read_data <= map_sram_read_data;
  end

  always_ff @(posedge map_hold_clk) begin
    map_hold <= map_sram_read_data;
  end

  always_ff @(posedge matrix_read_clk) begin
    matrix_read_data <= matrix_sram_read_data;
  end

  always_ff @(posedge matrix_hold_clk) begin
    matrix_hold <= matrix_sram_read_data;
  end

  always_ff @(posedge equalizer_read_clk) begin
    equalizer_read_data <= equalizer_sram_read_data;
  end

  always_ff @(posedge equalizer_hold_clk) begin
    equalizer_hold <= equalizer_sram_read_data;
  end

  assign matrix_word = matrix_flag ? matrix_hold : matrix_read_data;
  assign equalizer_word = equalizer_flag ? equalizer_hold : equalizer_read_data;

  // HOST RESPONSE
  always_comb begin
    case (target)
      TARGET_MAP: host_read_data = map_read_data;
      TARGET_MATRIX: host_read_data = {16'd0, matrix_read_data};
      default: host_read_data = index[0] ? equalizer_read_data[63:32] : equalizer_read_data[31:0];
    endcase
  end

  // MAP READ-MODIFY-WRITE
  logic        entry_clk;
  logic        sum_clk;
  logic [31:0] increment;
  logic        overwrite;
  logic [31:0] map_value;
  logic [32:0] total;

  shb_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    ((power_valid & ~stall_q) | rst),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  shb_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    ((add & ~stall_q) | rst),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // The map address and data registers drive the macro pins, so they take the reset.
  logic [8:0]  map_address;
  logic [31:0] map_data;

  always_ff @(posedge entry_clk) begin
    if (rst) begin
      map_address <= '0;
      increment <= '0;
      overwrite <= 1'b0;
      map_final <= 1'b0;
    end else begin
      map_address <= direction;
      increment <= power;
      overwrite <= power_overwrite;
      map_final <= power_final;
    end
  end

  assign map_value = map_flag ? map_hold : map_read_data;
  assign total = {1'b0, map_value} + {1'b0, increment};

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      map_data <= '0;
      write_final <= 1'b0;
    end else begin
      write_final <= map_final;
      if (overwrite) begin
        map_data <= increment;
      end else if (total[32]) begin
        map_data <= 32'hffff_ffff;
      end else begin
        map_data <= total[31:0];
      end
    end
  end

  // MACRO PINS
  assign map_sram_select = host_map | ((map_read | map_write) & ~stall_q);
  assign map_sram_write = ~host_map & map_write;
  assign map_sram_address = {1'b0, host_map ? index : map_address};
  assign map_sram_write_data = map_data;

  assign matrix_sram_select = host_matrix | (matrix_read & ~stall_q);
  assign matrix_sram_write = host_matrix & write;
  assign matrix_sram_address = {1'b0, host_matrix ? index : matrix_address};
  assign matrix_sram_write_data = write_data[15:0];

  assign equalizer_sram_select = host_equalizer | (equalizer_read & ~stall_q);
  assign equalizer_sram_write = host_equalizer & write;
  assign equalizer_sram_address = {1'b0, host_equalizer ? index[6:1] : equalizer_address};
  assign equalizer_sram_write_data = {write_data, write_data};
  assign equalizer_sram_write_mask = index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

endmodule
