// Memory test collar at the pin edge of one SRAM macro.
module shb_mbist_collar #(
  parameter int WORDS = 512,
  parameter int WIDTH = 64
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       test_mode,

  // COMMAND FROM THE REPEATER
  input  logic                       command_enable,
  input  logic                       command_read,
  input  logic                       command_write,
  input  logic [8:0]                 command_word,
  input  logic [2:0]                 command_background,
  input  logic                       command_inverse,
  input  logic                       command_mask_element,
  input  logic                       command_mask_select,

  // RESULT TO THE REPEATER
  output logic                       result_fail,
  output logic [5:0]                 result_bit,

  // BIST PORT OF THE MACRO
  output logic                       bist_enable,
  output logic                       bist_select,
  output logic                       bist_write,
  output logic                       bist_read,
  output logic [$clog2(WORDS)-1:0]   bist_address,
  output logic [WIDTH-1:0]           bist_write_data,
  output logic [WIDTH-1:0]           bist_write_mask,
  input  logic [WIDTH-1:0]           read_data
);

  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int GROUPS = (WIDTH + 7) / 8;

  // Backgrounds 1 to 3 follow the low three bits of the bit index and backgrounds 4 to 6 the high
  // three, so every data and expected bit is the XOR of two of 16 shared terms.
  function automatic logic [7:0] low_terms(input logic [2:0] background);
    case (background)
      3'd1:    return 8'hAA;
      3'd2:    return 8'hCC;
      3'd3:    return 8'hF0;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] high_terms(input logic [2:0] background);
    case (background)
      3'd4:    return 8'hAA;
      3'd5:    return 8'hCC;
      3'd6:    return 8'hF0;
      default: return 8'h00;
    endcase
  endfunction

  // Lowest set bit by a tree of pairs, so that the depth grows with the log of the width
  function automatic logic [5:0] lowest_bit(input logic [63:0] bits);
    logic [63:0] found;
    logic [5:0]  index [64];

    found = bits;
    for (int position = 0; position < 64; position++) begin
      index[position] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int pair = 0; pair < (32 >> level); pair++) begin
        index[pair] = found[2 * pair] ? index[2 * pair] : (index[2 * pair + 1] | 6'(1 << level));
        found[pair] = found[2 * pair] | found[2 * pair + 1];
      end
    end
    return index[0];
  endfunction

  // COMMAND REGISTER
  logic                    in_range;
  logic                    command_clk;
  logic                    enable;
  logic                    select;
  logic                    read;
  logic                    write;
  logic [ADDRESS_BITS-1:0] address;
  logic [2:0]              background;
  logic                    inverse;
  logic                    mask_element;
  logic                    mask_select;
  logic [7:0]              data_low;      // pin terms, registered so that only buffers drive the pin edge
  logic [GROUPS-1:0]       data_high;
  logic [1:0]              mask_even_odd;

  // One address counter serves every SRAM, so a 64-word macro sits out words 64 to 511
  if (WORDS == 512) begin : g_full
    assign in_range = 1'b1;
  end else begin : g_part
    assign in_range = command_word[8:ADDRESS_BITS] == '0;
  end

  logic       access_read;   // the macro makes the read in this cycle
  logic       check;         // the capture register holds the read
  logic [7:0] command_high;

  assign command_high = high_terms(command_background);

  // The gate stays open after the enable drops until the last read's result has loaded
  shb_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_enable | enable | access_read | check | result_fail | rst),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  // The register drives the macro pins, so it takes the reset.
  always_ff @(posedge command_clk) begin
    if (rst) begin
      select <= 1'b0;
      read <= 1'b0;
      write <= 1'b0;
      address <= '0;
      background <= '0;
      inverse <= 1'b0;
      mask_element <= 1'b0;
      mask_select <= 1'b0;
      data_low <= '0;
      data_high <= '0;
      mask_even_odd <= '0;
    end else begin
      select <= (command_read | command_write) & in_range;
      read <= command_read & in_range;
      write <= command_write;
      address <= command_word[ADDRESS_BITS-1:0];
      background <= command_background;
      inverse <= command_inverse;
      mask_element <= command_mask_element;
      mask_select <= command_mask_select;
      data_low <= low_terms(command_background) ^ {8{command_inverse}};
      data_high <= command_high[GROUPS-1:0];
      mask_even_odd[0] <= ~command_mask_element | command_mask_select;
      mask_even_odd[1] <= ~command_mask_element | ~command_mask_select;
    end
  end

  // PORT SELECT
  // In test mode the select holds at every capture pulse, since a change right after a macro's edge
  // would fall inside the hold time of the pins that it selects, where no timing arc looks.
  always_ff @(posedge command_clk) begin
    if (test_mode) begin
      enable <= enable;
    end else if (rst) begin
      enable <= 1'b0;
    end else begin
      enable <= command_enable;
    end
  end

  // MACRO PINS
  // The macro takes its BIST port in shift with the enable low, whatever the functional pins do.
  for (genvar index = 0; index < WIDTH; index++) begin : g_pin
    assign bist_write_data[index] = data_low[index % 8] ^ data_high[index / 8];
    assign bist_write_mask[index] = mask_even_odd[index % 2];
  end

  assign bist_enable = enable | scan_en;
  assign bist_select = select & ~scan_en;
  assign bist_write = write;
  assign bist_read = read;
  assign bist_address = address;

  // EXPECTED VALUE PIPELINE
  // A read in the mask element expects the background with the mask pattern flipped in. The terms
  // of the expected word are registered, so that the compare starts from flops.
  logic [2:0]        access_background;
  logic              access_inverse;
  logic              access_flip;
  logic [7:0]        access_low;
  logic [7:0]        access_high;
  logic [7:0]        check_low;
  logic [GROUPS-1:0] check_high;

  assign access_low = low_terms(access_background) ^ {8{access_inverse}} ^ (8'hAA & {8{access_flip}});
  assign access_high = high_terms(access_background);

  always_ff @(posedge command_clk) begin
    if (rst) begin
      access_read <= 1'b0;
      access_background <= '0;
      access_inverse <= 1'b0;
      access_flip <= 1'b0;
      check <= 1'b0;
      check_low <= '0;
      check_high <= '0;
    end else begin
      access_read <= read;
      access_background <= background;
      access_inverse <= inverse;
      access_flip <= mask_element & mask_select;
      check <= access_read;
      check_low <= access_low;
      check_high <= access_high[GROUPS-1:0];
    end
  end

  // CAPTURE
  // Straight on the macro output, like the functional read-data registers, since the read takes
  // most of the cycle.
  logic             capture_clk;
  logic [WIDTH-1:0] capture;

  shb_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (access_read | rst),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= read_data;
  end

  // COMPARE
  logic [WIDTH-1:0] mismatch;

  for (genvar index = 0; index < WIDTH; index++) begin : g_compare
    assign mismatch[index] = capture[index] ^ check_low[index % 8] ^ check_high[index / 8];
  end

  always_ff @(posedge command_clk) begin
    if (rst) begin
      result_fail <= 1'b0;
      result_bit <= '0;
    end else begin
      result_fail <= check & (|mismatch);
      result_bit <= lowest_bit(64'(mismatch)) & {6{check}};
    end
  end

endmodule
