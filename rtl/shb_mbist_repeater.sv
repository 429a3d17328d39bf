// Memory test repeater stage between the controller and one collar.
module shb_mbist_repeater (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // FROM THE CONTROLLER
  input  logic       command_enable,
  input  logic       command_read,
  input  logic       command_write,
  input  logic [8:0] command_word,
  input  logic [2:0] command_background,
  input  logic       command_inverse,
  input  logic       command_mask_element,
  input  logic       command_mask_select,
  output logic       result_fail,
  output logic [5:0] result_bit,

  // TO THE COLLAR
  output logic       collar_enable,
  output logic       collar_read,
  output logic       collar_write,
  output logic [8:0] collar_word,
  output logic [2:0] collar_background,
  output logic       collar_inverse,
  output logic       collar_mask_element,
  output logic       collar_mask_select,
  input  logic       collar_fail,
  input  logic [5:0] collar_bit
);

  // Both directions share one gate. The enable drops before the last results return, so a failure
  // keeps the gate open until it has passed and a pass has taken its place.
  logic stage_clk;

  shb_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (command_enable | collar_enable | collar_fail | result_fail | rst),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // FORWARD
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      collar_enable <= 1'b0;
      collar_read <= 1'b0;
      collar_write <= 1'b0;
      collar_word <= '0;
      collar_background <= '0;
      collar_inverse <= 1'b0;
      collar_mask_element <= 1'b0;
      collar_mask_select <= 1'b0;
    end else begin
      collar_enable <= command_enable;
      collar_read <= command_read;
      collar_write <= command_write;
      collar_word <= command_word;
      collar_background <= command_background;
      collar_inverse <= command_inverse;
      collar_mask_element <= command_mask_element;
      collar_mask_select <= command_mask_select;
    end
  end

  // RETURN
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      result_fail <= 1'b0;
      result_bit <= '0;
    end else begin
      result_fail <= collar_fail;
      result_bit <= collar_bit;
    end
  end

endmodule
