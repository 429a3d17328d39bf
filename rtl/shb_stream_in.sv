// Spectra stream input, framing check and the ping-pong spectra buffer.
module shb_stream_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ready,      // rst from its own last stage
  input  logic        stall,
  input  logic        scan_en,

  // STREAM
  input  logic [31:0] spec_data,
  input  logic        spec_valid,
  input  logic        spec_last,
  output logic        spec_ready,
  input  logic        enable,
  output logic        frame_error,
  input  logic        test_start,
  input  logic        test_busy,

  // FRAME HAND-OFF
  output logic        frame_available,
  output logic        full,
  output logic        kept,           // a half holds a frame
  input  logic        take,
  input  logic        release_half,

  // PROJECTION READS
  input  logic        read,
  input  logic [8:0]  read_address,
  input  logic        sample_odd,
  output logic [31:0] sample,

  // SPECTRA MACROS
  output logic        spec_a_select,
  output logic        spec_a_write,
  output logic [9:0]  spec_a_address,
  input  logic [63:0] spec_a_read_data,
  output logic        spec_b_select,
  output logic        spec_b_write,
  output logic [9:0]  spec_b_address,
  input  logic [63:0] spec_b_read_data,
  output logic [63:0] spec_write_data
);

  // STATE
  logic       ready;
  logic       discarding;
  logic [9:0] word;
  logic [1:0] filled;
  logic       fill_half;
  logic       project_half;
  logic       projecting;
  logic       write;
  logic       write_half;
  logic [8:0] write_address;
  logic       read_done;

  logic accept;
  logic last_word;
  logic keep;
  logic odd_accept;
  logic even_accept;

  // The reset term keeps the first cycle of a reset from taking a word that the reset then drops
  assign spec_ready = ready & ~stall & ~rst_ready;
  assign accept = spec_valid & spec_ready;
  assign last_word = word == 10'd1023;
  assign keep = accept & ~discarding & last_word & spec_last & enable;
  assign odd_accept = accept & ~discarding & word[0];
  assign even_accept = accept & ~discarding & ~word[0];

  assign frame_available = filled[project_half] & ~projecting;
  assign full = filled[0] & filled[1];
  assign kept = filled[0] | filled[1];

  // CLOCK GATES
  logic state_clk;
  logic low_clk;
  logic high_clk;
  logic read_a_clk;
  logic read_b_clk;

  shb_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (~stall | rst),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  shb_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (even_accept | rst),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  shb_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (odd_accept | rst),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  shb_clock_gate u_read_a_gate (
    .clk       (clk),
    .enable    ((read_done & ~project_half & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (read_a_clk)
  );

  shb_clock_gate u_read_b_gate (
    .clk       (clk),
    .enable    ((read_done & project_half & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (read_b_clk)
  );

  // FRAMING
  logic [1:0] filled_next;

  always_comb begin
    filled_next = filled;
    if (keep) begin
      filled_next[fill_half] = 1'b1;
    end
    if (release_half) begin
      filled_next[project_half] = 1'b0;
    end
  end

  always_ff @(posedge state_clk) begin
    if (rst) begin
      ready <= 1'b0;
      discarding <= 1'b1;
      word <= '0;
      filled <= '0;
      fill_half <= 1'b0;
      project_half <= 1'b0;
      projecting <= 1'b0;
      write <= 1'b0;
      read_done <= 1'b0;
    end else if (test_start || test_busy) begin
      // Words are dropped from the start pulse on, as after a reset. The last write of the stream
      // then reaches its macro two edges before the collar raises A_BIST_EN.
      ready <= ~(filled_next[0] & filled_next[1]);
      discarding <= 1'b1;
      word <= '0;
      filled <= filled_next;
      write <= 1'b0;
      read_done <= read;
    end else begin
      ready <= ~(filled_next[0] & filled_next[1]);
      filled <= filled_next;
      write <= odd_accept;
      read_done <= read;

      if (keep) begin
        fill_half <= ~fill_half;
      end

      if (take) begin
        projecting <= 1'b1;
      end else if (release_half) begin
        projecting <= 1'b0;
        project_half <= ~project_half;
      end

      if (accept) begin
        if (discarding) begin
          if (spec_last) begin
            discarding <= 1'b0;
          end
        end else if (last_word) begin
          word <= '0;
          if (!spec_last) begin
            discarding <= 1'b1;
          end
        end else if (spec_last) begin
          word <= '0;
        end else begin
          word <= word + 10'd1;
        end
      end
    end
  end

  // FRAMING ERROR
  // The event is an ungated register, since a gated one would stretch the pulse across a stall
  // cycle and count it twice. A word is never accepted in a stall cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= accept & ~discarding & (last_word ^ spec_last);
    end
  end

  // PACKING
  // Both halves of the write register drive the macro data pins, so they take the reset.
  logic [31:0] even_word;
  logic [31:0] odd_word;

  always_ff @(posedge low_clk) begin
    if (rst) begin
      even_word <= '0;
    end else begin
      even_word <= spec_data;
    end
  end

  always_ff @(posedge high_clk) begin
    if (rst) begin
      odd_word <= '0;
      write_address <= '0;
      write_half <= 1'b0;
    end else begin
      odd_word <= spec_data;
      write_address <= {word[9:5], word[4:1]};
      write_half <= fill_half;
    end
  end

  // MACRO PINS
  assign spec_write_data = {odd_word, even_word};
  assign spec_a_write = write & ~write_half;
  assign spec_b_write = write & write_half;
  assign spec_a_select = (spec_a_write | (read & ~project_half)) & ~stall;
  assign spec_b_select = (spec_b_write | (read & project_half)) & ~stall;
  assign spec_a_address = {1'b0, spec_a_write ? write_address : read_address};
  assign spec_b_address = {1'b0, spec_b_write ? write_address : read_address};

  // READ DATA
  logic [63:0] read_a;
  logic [63:0] read_b;
  logic [63:0] read_word;

  always_ff @(posedge read_a_clk) begin
    read_a <= spec_a_read_data;
  end

  always_ff @(posedge read_b_clk) begin
    read_b <= spec_b_read_data;
  end

  assign read_word = project_half ? read_b : read_a;
  assign sample = sample_odd ? read_word[63:32] : read_word[31:0];

endmodule
