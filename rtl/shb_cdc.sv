// Host request handshake and event crossings between the fabric and core clocks.
module shb_cdc (
  // CLOCKS AND RESETS
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst,

  // FABRIC SIDE
  input  logic        fabric_start,
  input  logic        fabric_write,
  input  logic [13:2] fabric_address,
  input  logic [31:0] fabric_write_data,
  output logic        fabric_done,
  output logic [31:0] fabric_read_data,
  output logic        fabric_error,
  output logic        fabric_idle,
  output logic        fabric_core_reset,
  output logic        fabric_frame_event,
  output logic        fabric_error_event,

  // CORE SIDE
  output logic        core_request,
  output logic        core_write,
  output logic [13:2] core_address,
  output logic [31:0] core_write_data,
  input  logic        core_done,
  input  logic [31:0] core_read_data,
  input  logic        core_error,
  input  logic        core_frame_done,
  input  logic        core_frame_error,

  // TEST
  input  logic        scan_en
);

  // PAYLOAD
  logic        payload_clk;
  logic        payload_write;
  logic [13:2] payload_address;
  logic [31:0] payload_write_data;

  shb_clock_gate u_payload_gate (
    .clk       (fabric_clk),
    .enable    (fabric_start),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  // No reset, so that a fabric reset cannot change a word that the core is sampling
  always_ff @(posedge payload_clk) begin
    payload_write <= fabric_write;
    payload_address <= fabric_address;
    payload_write_data <= fabric_write_data;
  end

  assign core_write = payload_write;
  assign core_address = payload_address;
  assign core_write_data = payload_write_data;

  // REQUEST, FABRIC SIDE
  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic [31:0] response_data;
  logic        response_error;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
    end else if (fabric_start) begin
      request <= 1'b1;
    end else if (fabric_done) begin
      request <= 1'b0;
    end
  end

  shb_sync #(.STAGES(2)) u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  shb_sync #(.STAGES(2)) u_core_reset_sync (
    .clk (fabric_clk),
    .d   (core_rst),
    .q   (fabric_core_reset)
  );

  // A pending request is abandoned on the core reset flag, but the acknowledge wins a tie
  assign fabric_done = request & (acknowledge_seen | fabric_core_reset);
  assign fabric_error = ~acknowledge_seen | response_error;
  assign fabric_read_data = response_data;
  assign fabric_idle = ~request & ~acknowledge_seen;

  // REQUEST, CORE SIDE
  logic request_seen;
  logic armed;          // request seen low since the core reset
  logic busy;
  logic request_lost;   // request dropped by a fabric reset while busy
  logic response_load;
  logic response_clk;

  shb_sync #(.STAGES(2)) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign core_request = request_seen & armed & ~busy & ~acknowledge;

  // An access whose request was dropped meanwhile is finished without an acknowledge.
  // Otherwise a request raised after the fabric reset would take the old response.
  assign response_load = core_done & busy & request_seen & ~request_lost & ~core_rst;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      armed <= 1'b0;
      busy <= 1'b0;
      request_lost <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end

      if (core_request) begin
        busy <= 1'b1;
      end else if (core_done) begin
        busy <= 1'b0;
      end

      if (core_request) begin
        request_lost <= 1'b0;
      end else if (busy && !request_seen) begin
        request_lost <= 1'b1;
      end

      if (response_load) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // RESPONSE
  shb_clock_gate u_response_gate (
    .clk       (core_clk),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  // No reset, so that a core reset cannot change a word that the fabric is sampling
  always_ff @(posedge response_clk) begin
    response_data <= core_read_data;
    response_error <= core_error;
  end

  // EVENT TOGGLES, CORE SIDE
  // Framing errors can come in every cycle, and two flips of a toggle within one fabric_clk period
  // can both fall between its edges and cancel. The error toggle therefore flips at most once in
  // ERROR_SPACING core cycles, which is longer than a fabric_clk period at either grade, and the
  // errors that come meanwhile share one later flip. Frame-done events are a frame apart.
  localparam int ERROR_SPACING = 4;

  logic       frame_toggle;
  logic       error_toggle;
  logic [1:0] error_wait;      // cycles before the error toggle may flip again
  logic       error_pending;   // an error waits for its flip
  logic       error_flip;

  assign error_flip = (core_frame_error | error_pending) & (error_wait == 2'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      frame_toggle <= 1'b0;
      error_toggle <= 1'b0;
      error_wait <= 2'd0;
      error_pending <= 1'b0;
    end else begin
      if (core_frame_done) begin
        frame_toggle <= ~frame_toggle;
      end

      if (error_flip) begin
        error_toggle <= ~error_toggle;
        error_wait <= 2'(ERROR_SPACING - 1);
      end else if (error_wait != 2'd0) begin
        error_wait <= error_wait - 2'd1;
      end

      if (error_flip) begin
        error_pending <= 1'b0;
      end else if (core_frame_error) begin
        error_pending <= 1'b1;
      end
    end
  end

  // EVENT TOGGLES, FABRIC SIDE
  logic       frame_toggle_seen;
  logic       error_toggle_seen;
  logic       frame_previous;
  logic       error_previous;
  logic [1:0] settle_count;
  logic       realign;

  // One stage more than the core reset flag, so that the clearing of a toggle by a
  // core reset always arrives after the flag has risen
  shb_sync #(.STAGES(3)) u_frame_sync (
    .clk (fabric_clk),
    .d   (frame_toggle),
    .q   (frame_toggle_seen)
  );

  shb_sync #(.STAGES(3)) u_error_sync (
    .clk (fabric_clk),
    .d   (error_toggle),
    .q   (error_toggle_seen)
  );

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      settle_count <= 2'd3;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  // Realign without an event during a core reset and for three cycles after a fabric reset
  assign realign = fabric_core_reset | (settle_count != 2'd0);

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      frame_previous <= 1'b0;
      error_previous <= 1'b0;
    end else begin
      frame_previous <= frame_toggle_seen;
      error_previous <= error_toggle_seen;
    end
  end

  assign fabric_frame_event = (frame_toggle_seen ^ frame_previous) & ~realign;
  assign fabric_error_event = (error_toggle_seen ^ error_previous) & ~realign;

endmodule
