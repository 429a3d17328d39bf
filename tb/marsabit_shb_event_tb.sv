// Self-checking testbench of the framing-error event and the core access time
`timescale 1ns/1ps

module marsabit_shb_event_tb;

  // REGISTER MAP
  localparam logic [13:0] CTRL_ADDRESS        = 14'h0004;
  localparam logic [13:0] BIN_COUNT_ADDRESS   = 14'h000C;
  localparam logic [13:0] FRAME_COUNT_ADDRESS = 14'h001C;
  localparam logic [13:0] IRQ_STATUS_ADDRESS  = 14'h0080;
  localparam logic [13:0] IRQ_ENABLE_ADDRESS  = 14'h0084;

  localparam logic [31:0] ENABLE      = 32'h1;
  localparam logic [31:0] IRQ_ERROR   = 32'h2;
  localparam logic [31:0] IRQ_ALL     = 32'h7;
  localparam logic [31:0] BIN_COUNT_RESET = 32'd16;

  localparam real FABRIC_PERIOD  = 20.0;
  localparam real RESET_LENGTH   = 80.0;
  localparam real EVENT_LIMIT_NS = 140.0;   // from the word to the rise of irq_error
  localparam int  SETTLE_CYCLES  = 30;      // fabric_clk cycles from a burst to its IRQ_STATUS read
  localparam int  HANG_CYCLES    = 400;
  localparam real WATCHDOG_NS    = 2.0e6;

  // CLOCKS, RESETS AND PORTS
  logic        core_clk     = 1'b0;
  logic        fabric_clk   = 1'b0;
  logic        core_rst_n   = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic [31:0] spec_data    = '0;
  logic        spec_valid   = 1'b0;
  logic        spec_last    = 1'b0;
  logic        spec_ready;
  logic        ahb_sel      = 1'b0;
  logic [13:0] ahb_addr     = '0;
  logic [1:0]  ahb_trans    = '0;
  logic [2:0]  ahb_size     = 3'd2;
  logic        ahb_write    = 1'b0;
  logic        ahb_ready;
  logic [31:0] ahb_wdata    = '0;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic        irq_frame;
  logic        irq_error;
  logic [7:0]  scan_out;

  // single slave on the bus
  assign ahb_ready = ahb_readyout;

  marsabit_shb dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .spec_data    (spec_data),
    .spec_valid   (spec_valid),
    .spec_last    (spec_last),
    .spec_ready   (spec_ready),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_size     (ahb_size),
    .ahb_write    (ahb_write),
    .ahb_ready    (ahb_ready),
    .ahb_wdata    (ahb_wdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .irq_frame    (irq_frame),
    .irq_error    (irq_error),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // RUN STATE
  string  test_name = "";
  int     seed = 1;
  real    core_period = 8.474;
  real    fabric_offset = 0.0;
  int     access_bound = 6;           // fabric_clk cycles of a single core access
  int     back_to_back_bound = 8;     // the same, address phase taken as the previous one completes
  int     failures = 0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  bit     armed = 1'b0;               // outputs are judged once the power-up reset has acted

  // Helpers are compiled out of line to keep each process of the generated model short. Tasks that
  // drive the resets stay inline, since Verilator does not order the design's combinational logic
  // after a write made inside an out-of-line task.
  /*verilator lint_off IMPURE*/

  // REPORTING
  function automatic void fail(input string message);
    /*verilator no_inline_task*/
    failures++;
    if (failures <= 40)
      $display("%0.3f ns: CHECK FAILED: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    /*verilator no_inline_task*/
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    /*verilator no_inline_task*/
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d checks failed)", failures);
    $finish;
  endtask

  // CLOCK GENERATION
  bit clocks_running = 1'b0;

  task automatic read_plusargs();
    /*verilator no_inline_task*/
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.474;
    if (!$value$plusargs("access_bound=%d", access_bound))
      access_bound = 6;
    if (!$value$plusargs("back_to_back_bound=%d", back_to_back_bound))
      back_to_back_bound = 8;
    void'($urandom(seed));
    fabric_offset = 0.5 + 19.0 * ((seed * 0.618034) - $floor(seed * 0.618034));
  endtask

  initial begin
    wait (clocks_running);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_running);
    #(fabric_offset);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  // time since the latest rising edge of each clock
  function automatic real fabric_phase(input realtime moment);
    /*verilator no_inline_task*/
    real since;
    since = moment - fabric_offset - FABRIC_PERIOD / 2.0;
    return since - FABRIC_PERIOD * $floor(since / FABRIC_PERIOD + 1.0e-6);
  endfunction

  function automatic real core_phase(input realtime moment);
    /*verilator no_inline_task*/
    real since;
    since = moment - core_period / 2.0;
    return since - core_period * $floor(since / core_period + 1.0e-6);
  endfunction

  // WATCHDOG
  initial begin
    wait (clocks_running);
    #(WATCHDOG_NS);
    fail($sformatf("watchdog expired after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // AHB MASTER
  // The master drives and samples the bus at falling edges only. A queued request is driven as soon
  // as ahb_readyout is high with no data phase left open, so its address phase is taken at the edge
  // where the previous transfer completes.
  localparam int SLOTS = 64;

  logic        request_write   [SLOTS];
  logic [13:0] request_address [SLOTS];
  logic [31:0] request_data    [SLOTS];
  bit          request_checked [SLOTS];   // the read data must equal request_expect
  logic [31:0] request_expect  [SLOTS];
  bit          request_done    [SLOTS];
  logic        response_error  [SLOTS];
  logic [31:0] response_data   [SLOTS];
  longint      address_cycle   [SLOTS];   // fabric_clk edge that takes the address phase
  longint      done_cycle      [SLOTS];   // fabric_clk edge at which the transfer completes
  realtime     address_time    [SLOTS];

  int posted = 0;
  int started = 0;
  int address_slot = -1;
  int data_slot = -1;

  always @(negedge fabric_clk) begin : master
    if (fabric_rst_n !== 1'b1) begin
      address_slot = -1;
      data_slot = -1;
      ahb_sel = 1'b0;
      ahb_trans = 2'b00;
    end else begin
      if (address_slot >= 0) begin
        data_slot = address_slot;
        address_slot = -1;
        ahb_wdata = request_data[data_slot];
      end

      if (data_slot >= 0 && ahb_readyout === 1'b1) begin
        response_error[data_slot] = ahb_resp;
        response_data[data_slot] = ahb_rdata;
        done_cycle[data_slot] = fabric_cycle + 1;
        request_done[data_slot] = 1'b1;
        data_slot = -1;
      end

      if (ahb_readyout === 1'b1 && data_slot < 0 && started < posted) begin
        address_slot = started % SLOTS;
        started++;
        address_cycle[address_slot] = fabric_cycle + 1;
        address_time[address_slot] = $realtime + FABRIC_PERIOD / 2.0;
        ahb_sel = 1'b1;
        ahb_trans = 2'b10;
        ahb_addr = request_address[address_slot];
        ahb_write = request_write[address_slot];
        ahb_size = 3'd2;
      end else begin
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
      end
    end
  end

  task automatic post(input logic write, input logic [13:0] address, input logic [31:0] data,
                      input bit checked, input logic [31:0] expected, output int slot);
    /*verilator no_inline_task*/
    slot = posted % SLOTS;
    request_write[slot] = write;
    request_address[slot] = address;
    request_data[slot] = data;
    request_checked[slot] = checked;
    request_expect[slot] = expected;
    request_done[slot] = 1'b0;
    posted++;
  endtask

  function automatic string access_name(input int slot);
    /*verilator no_inline_task*/
    string kind;
    if (request_write[slot])
      kind = "write";
    else
      kind = "read";
    return $sformatf("%s of 0x%04h", kind, request_address[slot]);
  endfunction

  task automatic wait_done(input int slot);
    /*verilator no_inline_task*/
    int waited;
    waited = 0;
    while (!request_done[slot] && waited < HANG_CYCLES) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (!request_done[slot]) begin
      fail($sformatf("%s hangs for %0d fabric_clk cycles", access_name(slot), HANG_CYCLES));
      finish_run();
    end
  endtask

  // response and read data
  function automatic void check_response(input int slot, input string what);
    /*verilator no_inline_task*/
    string access;
    access = $sformatf("%s: %s", what, access_name(slot));
    if (response_error[slot] !== 1'b0)
      fail($sformatf("%s answered with HRESP %b", access, response_error[slot]));
    else if (request_checked[slot] && response_data[slot] !== request_expect[slot])
      fail($sformatf("%s returned 0x%08h, expected 0x%08h", access, response_data[slot],
                     request_expect[slot]));
  endfunction

  task automatic read_register(input logic [13:0] address, output logic [31:0] data);
    /*verilator no_inline_task*/
    int slot;
    post(1'b0, address, '0, 1'b0, '0, slot);
    wait_done(slot);
    check_response(slot, "register read");
    data = response_data[slot];
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] data);
    /*verilator no_inline_task*/
    int slot;
    post(1'b1, address, data, 1'b0, '0, slot);
    wait_done(slot);
    check_response(slot, "register write");
  endtask

  task automatic wait_core(input int cycles);
    /*verilator no_inline_task*/
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(input int cycles);
    /*verilator no_inline_task*/
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // SPECTRA STREAM
  // A pattern gives spec_valid and spec_last for consecutive core cycles. Each valid word must be
  // transferred at its own edge, so a word offered with spec_ready low is not offered again. Outside
  // valid words spec_last and spec_data take random values.
  localparam int PATTERN = 16;

  bit      pattern_valid [PATTERN];
  bit      pattern_last  [PATTERN];
  int      pattern_length = 0;
  int      pattern_index = -1;       // -1 while no pattern runs
  bit      pattern_start = 1'b0;
  bit      pattern_done = 1'b0;
  bit      word_taken [PATTERN];
  realtime word_time [PATTERN];      // rising edge that transferred the word
  int      transfer_index = -1;      // pattern word transferred at the coming rising edge

  always @(negedge core_clk) begin : stream
    transfer_index = -1;
    if (pattern_start) begin
      pattern_start = 1'b0;
      pattern_index = 0;
    end

    spec_data = $urandom;
    if (pattern_index >= 0 && pattern_index < pattern_length && pattern_valid[pattern_index]) begin
      spec_valid = 1'b1;
      spec_last = pattern_last[pattern_index];
      if (spec_ready === 1'b1)
        transfer_index = pattern_index;
    end else begin
      spec_valid = 1'b0;
      spec_last = 1'($urandom_range(1));
    end

    if (pattern_index >= pattern_length) begin
      pattern_index = -1;
      pattern_done = 1'b1;
    end else if (pattern_index >= 0) begin
      pattern_index++;
    end
  end

  always @(posedge core_clk)
    if (transfer_index >= 0) begin
      word_taken[transfer_index] = 1'b1;
      word_time[transfer_index] = $realtime;
    end

  // words of the pattern transferred at their edges
  task automatic send_pattern(output int taken);
    /*verilator no_inline_task*/
    for (int index = 0; index < PATTERN; index++)
      word_taken[index] = 1'b0;
    pattern_done = 1'b0;
    pattern_start = 1'b1;
    wait (pattern_done);
    taken = 0;
    for (int index = 0; index < pattern_length; index++)
      if (word_taken[index])
        taken++;
  endtask

  // ERROR INTERRUPT MONITOR
  int      error_rises = 0;
  realtime error_rise_times [$];
  logic    error_level = 1'b0;

  always @(irq_error) begin
    if (armed && irq_error === 1'b1 && error_level !== 1'b1) begin
      error_rises++;
      error_rise_times.push_back($realtime);
    end
    error_level = irq_error;
  end

  // RESETS
  // minimum length from power-up
  task automatic power_up();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    @(posedge fabric_clk);
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(posedge fabric_clk);
    armed = 1'b1;
  endtask

  // RUN: ERROR_PAIRS
  // Groups 0 to 5 are pairs of error words one to six core cycles apart, groups 6 to 11 bursts of
  // three to eight error words in consecutive cycles.
  localparam int GROUPS = 12;
  localparam int FIRST_BURST = 6;
  localparam int PHASE_BUCKETS = 10;   // 2 ns steps of the fabric_clk period

  int  groups_checked [GROUPS];
  int  groups_missed [GROUPS];
  real group_latency_min [GROUPS];
  real group_latency_max [GROUPS];
  int  group_phases [GROUPS][PHASE_BUCKETS];
  int  group_phases_missed [GROUPS][PHASE_BUCKETS];
  real latency_max = 0.0;
  logic [15:0] errors_expected = '0;
  logic [15:0] frames_expected = '0;

  function automatic string group_name(input int group);
    /*verilator no_inline_task*/
    return group < FIRST_BURST ? $sformatf("gap%0d", group + 1)
                               : $sformatf("burst%0d", group - FIRST_BURST + 3);
  endfunction

  function automatic int group_words(input int group);
    /*verilator no_inline_task*/
    return group < FIRST_BURST ? 2 : group - FIRST_BURST + 3;
  endfunction

  function automatic int group_trials(input int group);
    /*verilator no_inline_task*/
    return group < 2 ? 100 : 20;
  endfunction

  task automatic make_pattern(input int group);
    /*verilator no_inline_task*/
    pattern_length = group < FIRST_BURST ? group + 2 : group_words(group);
    for (int index = 0; index < PATTERN; index++) begin
      pattern_valid[index] = group >= FIRST_BURST || index == 0 || index == pattern_length - 1;
      pattern_last[index] = 1'b1;
    end
  endtask

  // end of the discard after the core reset
  task automatic resynchronize();
    /*verilator no_inline_task*/
    int taken;
    logic [31:0] count;
    logic [31:0] status;
    wait_core(8);
    pattern_length = 4;
    for (int index = 0; index < PATTERN; index++) begin
      pattern_valid[index] = 1'b1;
      pattern_last[index] = index == 3;
    end
    send_pattern(taken);
    if (taken != 4)
      fail($sformatf("%0d of 4 words taken to end the discard after the core reset", taken));
    wait_fabric(SETTLE_CYCLES);
    read_register(FRAME_COUNT_ADDRESS, count);
    read_register(IRQ_STATUS_ADDRESS, status);
    if (count !== 32'h0 || status !== 32'h0 || irq_error !== 1'b0)
      fail($sformatf("discarded words after the core reset: FRAME_COUNT 0x%08h, IRQ_STATUS 0x%08h, irq_error %b",
                     count, status, irq_error));
    errors_expected = count[31:16];
    frames_expected = count[15:0];
  endtask

  task automatic error_trial(input int group);
    /*verilator no_inline_task*/
    int taken;
    int rises_before;
    int bucket;
    int waited;
    bit event_seen;
    logic irq_at_read;
    logic [31:0] status;
    logic [31:0] count;
    real latency;
    string what;

    what = $sformatf("%s trial %0d", group_name(group), groups_checked[group]);
    make_pattern(group);

    // random fabric_clk phase
    wait_core($urandom_range(23));
    if (irq_error !== 1'b0)
      fail($sformatf("%s: irq_error %b before the first word", what, irq_error));
    rises_before = error_rises;
    send_pattern(taken);
    if (taken != group_words(group))
      fail($sformatf("%s: %0d of %0d words transferred at their edges", what, taken, group_words(group)));
    bucket = int'($floor(fabric_phase(word_time[0]) / (FABRIC_PERIOD / PHASE_BUCKETS)));
    if (bucket < 0 || bucket >= PHASE_BUCKETS)
      bucket = 0;
    group_phases[group][bucket]++;

    wait_fabric(SETTLE_CYCLES);
    read_register(IRQ_STATUS_ADDRESS, status);
    irq_at_read = irq_error;
    event_seen = status[1] === 1'b1 && irq_at_read === 1'b1 && error_rises > rises_before;
    if (!event_seen) begin
      groups_missed[group]++;
      group_phases_missed[group][bucket]++;
    end
    if (status[1] !== 1'b1)
      fail($sformatf("%s: IRQ_STATUS 0x%08h, ERROR not set", what, status));
    if (irq_at_read !== 1'b1)
      fail($sformatf("%s: irq_error %b %0d fabric_clk cycles after the last word", what, irq_at_read,
                     SETTLE_CYCLES));

    // first word to irq_error
    if (error_rises > rises_before) begin
      latency = error_rise_times[rises_before] - word_time[0];
      if (latency > latency_max)
        latency_max = latency;
      if (latency < group_latency_min[group])
        group_latency_min[group] = latency;
      if (latency > group_latency_max[group])
        group_latency_max[group] = latency;
      if (latency > EVENT_LIMIT_NS + 0.001)
        fail($sformatf("%s: irq_error rose %0.3f ns after the first word, later than %0.0f ns", what,
                       latency, EVENT_LIMIT_NS));
    end

    read_register(FRAME_COUNT_ADDRESS, count);
    errors_expected += 16'(group_words(group));
    if (count[31:16] !== errors_expected || count[15:0] !== frames_expected)
      fail($sformatf("%s: FRAME_COUNT 0x%08h, expected %0d errors and %0d frames", what, count,
                     errors_expected, frames_expected));
    errors_expected = count[31:16];

    write_register(IRQ_STATUS_ADDRESS, IRQ_ERROR);
    read_register(IRQ_STATUS_ADDRESS, status);
    if (status[1] !== 1'b0)
      fail($sformatf("%s: IRQ_STATUS 0x%08h after ERROR was cleared", what, status));
    waited = 0;
    while (irq_error !== 1'b0 && waited < 4) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (irq_error !== 1'b0)
      fail($sformatf("%s: irq_error %b after ERROR was cleared", what, irq_error));
    groups_checked[group]++;
  endtask

  task automatic run_group(input int group);
    /*verilator no_inline_task*/
    for (int trial = 0; trial < group_trials(group); trial++)
      error_trial(group);
  endtask

  task automatic report_groups();
    /*verilator no_inline_task*/
    int buckets_hit;
    string line;
    for (int group = 0; group < GROUPS; group++) begin
      buckets_hit = 0;
      line = "";
      for (int bucket = 0; bucket < PHASE_BUCKETS; bucket++) begin
        if (group_phases[group][bucket] > 0)
          buckets_hit++;
        line = $sformatf("%s %0d/%0d", line, group_phases_missed[group][bucket], group_phases[group][bucket]);
      end
      note($sformatf("%s: %0d of %0d trials checked, %0d without an event, latency %0.3f to %0.3f ns, first words in %0d of %0d 2 ns steps of the fabric_clk phase",
                     group_name(group), groups_checked[group], group_trials(group), groups_missed[group],
                     group_latency_min[group], group_latency_max[group], buckets_hit, PHASE_BUCKETS));
      if (groups_missed[group] > 0)
        note($sformatf("%s: missed of sent by first-word phase in 2 ns steps after a fabric_clk rise:%s",
                       group_name(group), line));
    end
    for (int group = 0; group < GROUPS; group++)
      $display("FIGURE missed_%s %0d", group_name(group), groups_missed[group]);
    $display("FIGURE error_latency_max_ns %0.3f", latency_max);
  endtask

  task automatic run_error_pairs();
    for (int group = 0; group < GROUPS; group++) begin
      groups_checked[group] = 0;
      groups_missed[group] = 0;
      group_latency_min[group] = 1.0e9;
      group_latency_max[group] = 0.0;
      for (int bucket = 0; bucket < PHASE_BUCKETS; bucket++) begin
        group_phases[group][bucket] = 0;
        group_phases_missed[group][bucket] = 0;
      end
    end
    power_up();
    resynchronize();
    write_register(IRQ_ENABLE_ADDRESS, IRQ_ERROR);
    write_register(IRQ_STATUS_ADDRESS, IRQ_ALL);

    // pairs one and two cycles apart with CTRL.ENABLE low, the rest with it high
    run_group(0);
    run_group(1);
    write_register(CTRL_ADDRESS, ENABLE);
    for (int group = 2; group < GROUPS; group++)
      run_group(group);
    report_groups();
  endtask

  // RUN: ACCESS_TIME
  // Each access is measured from the edge that takes its address phase to the edge at which it
  // completes, and binned by the core_clk phase at the address edge.
  localparam int MEASURED = 200;   // accesses of each kind
  localparam int CHAIN = 5;   // transfers queued at once, so that all but the first run back to back
  localparam int CORE_BUCKETS = 8;

  logic [31:0] bin_count_value = BIN_COUNT_RESET;
  int single_min = 1000;
  int single_max = 0;
  int chained_min = 1000;
  int chained_max = 0;
  int singles = 0;
  int chained = 0;
  int bucket_min [2][CORE_BUCKETS];
  int bucket_max [2][CORE_BUCKETS];

  // random core register access
  task automatic post_core_access(output int slot);
    /*verilator no_inline_task*/
    case ($urandom_range(3))
      0: post(1'b0, BIN_COUNT_ADDRESS, '0, 1'b1, bin_count_value, slot);
      1: begin
        bin_count_value = 32'($urandom_range(16, 1));
        post(1'b1, BIN_COUNT_ADDRESS, bin_count_value, 1'b0, '0, slot);
      end
      2: post(1'b0, FRAME_COUNT_ADDRESS, '0, 1'b1, 32'h0, slot);
      default: post(1'b1, FRAME_COUNT_ADDRESS, $urandom, 1'b0, '0, slot);
    endcase
  endtask

  function automatic void record_access(input int slot, input bit back_to_back);
    /*verilator no_inline_task*/
    int cycles;
    int bucket;
    cycles = int'(done_cycle[slot] - address_cycle[slot]);
    bucket = int'($floor(core_phase(address_time[slot]) / core_period * CORE_BUCKETS));
    if (bucket < 0 || bucket >= CORE_BUCKETS)
      bucket = 0;
    if (cycles < bucket_min[back_to_back][bucket])
      bucket_min[back_to_back][bucket] = cycles;
    if (cycles > bucket_max[back_to_back][bucket])
      bucket_max[back_to_back][bucket] = cycles;
    if (back_to_back) begin
      chained++;
      if (cycles < chained_min)
        chained_min = cycles;
      if (cycles > chained_max)
        chained_max = cycles;
    end else begin
      singles++;
      if (cycles < single_min)
        single_min = cycles;
      if (cycles > single_max)
        single_max = cycles;
    end
  endfunction

  task automatic single_access();
    /*verilator no_inline_task*/
    int slot;
    wait_fabric($urandom_range(12, 4));
    post_core_access(slot);
    wait_done(slot);
    check_response(slot, "single access");
    record_access(slot, 1'b0);
  endtask

  task automatic chained_accesses();
    /*verilator no_inline_task*/
    int slots [CHAIN];
    wait_fabric($urandom_range(12, 4));
    for (int index = 0; index < CHAIN; index++)
      post_core_access(slots[index]);
    for (int index = 0; index < CHAIN; index++) begin
      wait_done(slots[index]);
      check_response(slots[index], "back-to-back access");
    end
    for (int index = 1; index < CHAIN; index++)
      record_access(slots[index], 1'b1);
  endtask

  task automatic report_access_time();
    /*verilator no_inline_task*/
    string line;
    string kind_name;
    for (int kind = 0; kind < 2; kind++) begin
      line = "";
      for (int bucket = 0; bucket < CORE_BUCKETS; bucket++)
        line = $sformatf("%s %0d-%0d", line, bucket_min[kind][bucket], bucket_max[kind][bucket]);
      if (kind == 0)
        kind_name = "single";
      else
        kind_name = "back-to-back";
      note($sformatf("%s accesses in cycles by core_clk phase eighth at the address edge:%s", kind_name,
                     line));
    end
    note($sformatf("%0d single and %0d back-to-back core accesses measured", singles, chained));
    $display("FIGURE core_access_min_cycles %0d", single_min);
    $display("FIGURE core_access_max_cycles %0d", single_max);
    $display("FIGURE core_access_back_to_back_min_cycles %0d", chained_min);
    $display("FIGURE core_access_back_to_back_max_cycles %0d", chained_max);
    if (single_max > access_bound)
      fail($sformatf("a single core access took %0d fabric_clk cycles, bound %0d", single_max, access_bound));
    if (chained_max > back_to_back_bound)
      fail($sformatf("a back-to-back core access took %0d fabric_clk cycles, bound %0d", chained_max,
                     back_to_back_bound));
  endtask

  task automatic run_access_time();
    for (int kind = 0; kind < 2; kind++)
      for (int bucket = 0; bucket < CORE_BUCKETS; bucket++) begin
        bucket_min[kind][bucket] = 1000;
        bucket_max[kind][bucket] = 0;
      end
    power_up();
    wait_fabric(4);
    for (int access = 0; access < MEASURED; access++)
      single_access();
    for (int chain = 0; chain < MEASURED / (CHAIN - 1); chain++)
      chained_accesses();
    report_access_time();
  endtask

  // SEQUENCE
  // Every run is a process of its own. Sign-off's build moves a long function into a file of its
  // own, which does not compile once the bench has out-of-line tasks.
  bit run_started = 1'b0;

  task automatic end_run();
    /*verilator no_inline_task*/
    wait_fabric(10);
    note($sformatf("%0d core cycles, %0d fabric cycles", core_cycle, fabric_cycle));
    finish_run();
  endtask

  initial begin
    read_plusargs();
    clocks_running = 1'b1;
    note($sformatf("run %s, seed %0d, core period %0.3f ns, fabric offset %0.3f ns", test_name, seed,
                   core_period, fabric_offset));
    case (test_name)
      "error_pairs", "access_time":
        run_started = 1'b1;
      default: begin
        fail($sformatf("no run named '%s'", test_name));
        end_run();
      end
    endcase
  end

  initial begin
    wait (run_started);
    if (test_name == "error_pairs") begin
      run_error_pairs();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "access_time") begin
      run_access_time();
      end_run();
    end
  end

endmodule
