// Steering coefficients of one lane, one slot per harmonic.
module shb_coefficient_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        write,
  input  logic [3:0]  slot,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] contents [16];

  // SLOTS
  for (genvar n = 0; n < 16; n++) begin : g_slot
    logic        slot_clk;
    logic [31:0] word;

    shb_clock_gate u_file_gate (
      .clk       (clk),
      .enable    ((write & (slot == 4'(n)) & ~stall) | rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= write_data;
    end

    assign contents[n] = word;
  end

  // READ
  assign read_data = contents[slot];

endmodule
