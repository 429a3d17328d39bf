// Rules of the lanes' coefficient files and the steering reads, checked at the kit's gate cells and the coefficient SRAM pins.
`timescale 1ns/1ps

// These probes are bound next to those of the clock-gating rules and keep their own list, so that
// either file can run without the other.
package marsabit_shb_power_rules_pkg;

  localparam int PROBES = 1024;

  int    probe_count = 0;
  string probe_name [PROBES];
  logic  probe_value [PROBES];  // sampled at the rising edge of the probe's clock

  function automatic int add_probe(string name);
    if (probe_count == PROBES)
      return -1;
    probe_name[probe_count] = name;
    probe_count++;
    return probe_count - 1;
  endfunction

endpackage

// PROBES
module marsabit_shb_power_gate_probe (
  input logic CLK,
  input logic GATE
);

  int slot = -1;

  initial slot = marsabit_shb_power_rules_pkg::add_probe($sformatf("%m"));

  always @(posedge CLK)
    if (slot >= 0)
      marsabit_shb_power_rules_pkg::probe_value[slot] = GATE;

endmodule

module marsabit_shb_power_sram_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  int slot = -1;

  initial slot = marsabit_shb_power_rules_pkg::add_probe({$sformatf("%m"), ".read"});

  always @(posedge A_CLK)
    if (slot >= 0)
      marsabit_shb_power_rules_pkg::probe_value[slot] = A_MEN & A_REN & ~A_WEN;

endmodule

// CHECKER
module marsabit_shb_power_rules (
  input logic core_clk
);

  import marsabit_shb_power_rules_pkg::*;

  localparam int LANES_MAX = 4;
  localparam int SLOTS = 16;
  localparam int GROUP_TAKES = 512 * 16;  // harmonic values of one steered group
  localparam int GROUP_READS = 16;        // bank words of one group
  localparam int GROUP_ADDS = 512;        // map additions of one group
  localparam int MESSAGES = 5;            // printed per rule

  typedef enum int {
    RULE_SLOT_CYCLE,
    RULE_SLOT_SINGLE,
    RULE_SLOT_GROUP,
    RULE_STEER_READ,
    RULE_FRAME_READS,
    RULE_BANK_REGISTER,
    RULE_SETUP
  } rule_t;

  string dut_path;
  int    lanes;
  bit    resolved = 1'b0;
  bit    usable = 1'b0;
  bit    armed = 1'b0;
  int    failures = 0;
  int    rule_failures [RULE_SETUP + 1];

  // Reset is taken, as in the clock-gating rules, from four gates that exclude each other outside it
  int reset_slot [4];
  int request_slot;
  int settings_slot;
  int take_slot;
  int add_slot;
  int read_slot [2];
  int operand_slot [LANES_MAX];
  int bank_slot [LANES_MAX];
  int file_slot [LANES_MAX][SLOTS];

  bit request_before = 1'b0;
  bit read_before [2];
  bit frame_open = 1'b0;
  int frame_count = 0;
  int frame_takes;
  int frame_adds;
  int frame_reads [2];      // from the frame's first take on
  int steering_reads [2];   // the same, up to its last take
  int file_loads [LANES_MAX][SLOTS];

  // REPORTING
  function automatic string rule_text(rule_t rule);
    case (rule)
      RULE_SLOT_CYCLE:    return "file slot outside an operand load";
      RULE_SLOT_SINGLE:   return "one file slot at a time";
      RULE_SLOT_GROUP:    return "each file slot once per group";
      RULE_STEER_READ:    return "steering reads in direction 0 only";
      RULE_FRAME_READS:   return "16 steering reads per group in a frame";
      RULE_BANK_REGISTER: return "bank register loads after a read";
      default:            return "probes";
    endcase
  endfunction

  function automatic void report(rule_t rule, string message);
    failures++;
    rule_failures[rule]++;
    if (rule_failures[rule] <= MESSAGES)
      $error("power rule (%s): %s", rule_text(rule), message);
  endfunction

  // NAME RESOLUTION
  function automatic int find(string name);
    string path;
    path = {dut_path, ".", name};
    for (int index = 0; index < probe_count; index++)
      if (probe_name[index] == path)
        return index;
    report(RULE_SETUP, $sformatf("no probe at %s", path));
    return -1;
  endfunction

  function automatic int gate(string name);
    return find({name, ".u_cell.u_power_probe"});
  endfunction

  function automatic string lane_path(int lane);
    return $sformatf("g_lane[%0d].u_lane", lane);
  endfunction

  function automatic void resolve(string own);
    dut_path = own;
    for (int index = own.len() - 1; index > 0; index--)
      if (own[index] == ".") begin
        dut_path = own.substr(0, index - 1);
        break;
      end
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 4;
    if (lanes != 2 && lanes != 4) begin
      report(RULE_SETUP, $sformatf("+lanes=%0d is neither 2 nor 4", lanes));
      return;
    end

    reset_slot[0] = gate("u_stream_in.u_read_a_gate");
    reset_slot[1] = gate("u_stream_in.u_read_b_gate");
    reset_slot[2] = gate("u_post.u_real_gate");
    reset_slot[3] = gate("u_post.u_imaginary_gate");
    request_slot = gate("u_map_port.u_request_gate");
    settings_slot = gate("u_sequencer.u_settings_gate");
    take_slot = gate("u_harmonics.u_product_gate");
    add_slot = gate("u_map_port.u_sum_gate");
    read_slot[0] = find("u_coef_0.u_macro.u_power_probe.read");
    read_slot[1] = find("u_coef_1.u_macro.u_power_probe.read");
    for (int lane = 0; lane < lanes; lane++) begin
      operand_slot[lane] = gate({lane_path(lane), ".u_operand_gate"});
      bank_slot[lane] = gate({lane_path(lane), ".u_bank_gate"});
      for (int slot = 0; slot < SLOTS; slot++)
        file_slot[lane][slot] = gate($sformatf("%s.u_file.g_slot[%0d].u_file_gate", lane_path(lane), slot));
    end

    usable = failures == 0;
  endfunction

  // STATE
  function automatic void clear_frame();
    frame_takes = 0;
    frame_adds = 0;
    for (int bank = 0; bank < 2; bank++) begin
      frame_reads[bank] = 0;
      steering_reads[bank] = 0;
    end
  endfunction

  function automatic void clear_slots();
    for (int lane = 0; lane < LANES_MAX; lane++)
      for (int slot = 0; slot < SLOTS; slot++)
        file_loads[lane][slot] = 0;
  endfunction

  // A frame ends when the next one takes its settings, after its last map write
  function automatic void close_frame();
    int groups;
    groups = frame_adds / GROUP_ADDS;
    if (frame_adds % GROUP_ADDS != 0)
      report(RULE_FRAME_READS, $sformatf("frame %0d: %0d map additions are not whole groups of %0d",
                                         frame_count, frame_adds, GROUP_ADDS));
    else if (frame_takes != groups * GROUP_TAKES)
      report(RULE_FRAME_READS, $sformatf("frame %0d: %0d harmonic values for %0d groups, expected %0d",
                                         frame_count, frame_takes, groups, groups * GROUP_TAKES));
    for (int bank = 0; bank < 2; bank++)
      if (steering_reads[bank] != groups * GROUP_READS)
        report(RULE_FRAME_READS, $sformatf("frame %0d: u_coef_%0d read %0d times in steering for %0d groups, expected %0d",
                                           frame_count, bank, steering_reads[bank], groups,
                                           groups * GROUP_READS));
  endfunction

  // CHECKS
  // The probes sample at the rising edge, so the cycle that it ends is judged at the falling edge.
  function automatic void check();
    bit   reset;
    bit   stall;
    bit   take;
    bit   read [2];
    bit   expected;
    int   position;
    int   opened;
    int   bank;
    logic value;

    reset = 1'b1;
    for (int index = 0; index < 4; index++)
      reset &= probe_value[reset_slot[index]] === 1'b1;
    if (reset) begin
      armed = 1'b1;
      request_before = 1'b0;
      read_before = '{1'b0, 1'b0};
      frame_open = 1'b0;
      clear_frame();
      clear_slots();
      return;
    end
    if (!armed)
      return;

    // stall cycles
    stall = request_before;
    request_before = probe_value[request_slot] === 1'b1;

    for (int index = 0; index < 2; index++) begin
      read[index] = probe_value[read_slot[index]] === 1'b1;
      if (probe_value[read_slot[index]] !== 1'b0 && !read[index])
        report(RULE_STEER_READ, $sformatf("u_coef_%0d read enable unknown", index));
    end
    take = probe_value[take_slot] === 1'b1;

    // file slots
    for (int lane = 0; lane < lanes; lane++) begin
      opened = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        value = probe_value[file_slot[lane][slot]];
        if (value === 1'b1) begin
          opened++;
          file_loads[lane][slot]++;
          if (stall)
            report(RULE_SLOT_CYCLE, $sformatf("%s slot %0d loads in a stall cycle", lane_path(lane), slot));
          else if (probe_value[operand_slot[lane]] !== 1'b1)
            report(RULE_SLOT_CYCLE, $sformatf("%s slot %0d loads, but u_operand_gate does not",
                                              lane_path(lane), slot));
        end else if (value !== 1'b0) begin
          report(RULE_SLOT_CYCLE, $sformatf("%s slot %0d gate enable unknown", lane_path(lane), slot));
        end
      end
      if (opened > 1)
        report(RULE_SLOT_SINGLE, $sformatf("%0d slots of %s load together", opened, lane_path(lane)));
    end

    // bank read-data registers, in the first non-stalled cycle after a read of their bank
    for (int lane = 0; lane < lanes; lane++) begin
      bank = lane * 2 / lanes;
      expected = !stall && read_before[bank];
      value = probe_value[bank_slot[lane]];
      if (value !== expected)
        report(RULE_BANK_REGISTER, $sformatf("%s u_bank_gate is %b, u_coef_%0d read in the last non-stalled cycle: %b",
                                             lane_path(lane), value, bank, read_before[bank]));
    end
    if (!stall)
      read_before = read;

    // frames
    if (probe_value[settings_slot] === 1'b1) begin
      if (frame_open)
        close_frame();
      frame_open = 1'b1;
      frame_count++;
      clear_frame();
    end
    if (probe_value[add_slot] === 1'b1)
      frame_adds++;

    // steering reads, counted from the first harmonic value of the frame
    if (take || frame_takes > 0)
      for (int index = 0; index < 2; index++)
        frame_reads[index] += int'(read[index]);
    if (take) begin
      if (!frame_open) begin
        report(RULE_STEER_READ, "harmonic value taken outside a frame");
      end else begin
        position = frame_takes % GROUP_TAKES;
        for (int index = 0; index < 2; index++)
          if (read[index] != (position < GROUP_READS))
            report(RULE_STEER_READ, $sformatf("frame %0d group %0d direction %0d harmonic %0d: u_coef_%0d read %b",
                                              frame_count, frame_takes / GROUP_TAKES, position / 16,
                                              position % 16, index, read[index]));
        frame_takes++;
        steering_reads = frame_reads;

        // end of a group
        if (position == GROUP_TAKES - 1) begin
          for (int lane = 0; lane < lanes; lane++)
            for (int slot = 0; slot < SLOTS; slot++)
              if (file_loads[lane][slot] != 1)
                report(RULE_SLOT_GROUP, $sformatf("frame %0d group %0d: %s slot %0d loaded %0d times",
                                                  frame_count, frame_takes / GROUP_TAKES - 1,
                                                  lane_path(lane), slot, file_loads[lane][slot]));
          clear_slots();
        end
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (!resolved) begin
      resolved = 1'b1;
      resolve($sformatf("%m"));
    end
    if (usable)
      check();
  end

endmodule

// ATTACHMENT
bind sg13g2_slgcp_1 marsabit_shb_power_gate_probe u_power_probe (.CLK(CLK), .GATE(GATE));
bind RM_IHPSG13_1P_64x64_c2_bm_bist marsabit_shb_power_sram_probe u_power_probe (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_REN (A_REN)
);
bind marsabit_shb marsabit_shb_power_rules u_power_rules (.core_clk(core_clk));
