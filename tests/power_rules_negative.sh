#!/bin/bash
# Each copy of the RTL breaks one enable of the coefficient file or the coefficient reads by one
# substitution. The workload run must fail on each, and a power rule must be what stops it. The last
# copy is the mutant that sign-off's bench lets survive: every direction reads the banks, which no
# port shows.
set -u
cd "$(dirname "$0")/.."
build=${NEGATIVE_BUILD:-build/power_rules_negative}
lanes=${LANES:-4}
case $build in
  /*) ;;
  *) build=$PWD/$build ;;
esac

declare -A file change
file[slot_stall]=rtl/shb_coefficient_file.sv
change[slot_stall]="s/(write \& (slot == 4'(n)) \& ~stall) | rst/(write \& (slot == 4'(n))) | rst/"
file[slot_pair]=rtl/shb_coefficient_file.sv
change[slot_pair]="s/(slot == 4'(n))/(slot[3:1] == 3'(n \/ 2))/"
file[slot_every_direction]=rtl/shb_lane.sv
change[slot_every_direction]="s/assign file_write = operand_load \& steer \& ~file_read;/assign file_write = operand_load \& steer;/"
file[read_every_direction]=rtl/shb_sequencer.sv
change[read_every_direction]="s/end else if (steer_valid \&\& !steer_file) begin/end else if (steer_valid) begin/"
file[read_in_stall]=rtl/shb_sequencer.sv
change[read_in_stall]="s/assign coef_select = coef_selected \& {2{~stall}};/assign coef_select = coef_selected;/"
file[bank_register_steering]=rtl/shb_lane.sv
change[bank_register_steering]="s/\.enable    ((bank_read \& ~stall) | rst)/.enable    (((bank_read | steer) \& ~stall) | rst)/"
file[bank_every_direction]=rtl/shb_sequencer.sv
change[bank_every_direction]="s/steer_file <= count\[12:4\] != 9'd0;/steer_file <= 1'b0;/"

status=0
for mutant in slot_stall slot_pair slot_every_direction read_every_direction read_in_stall bank_register_steering \
    bank_every_direction; do
  src=$build/$mutant/src
  rm -rf "$src"
  mkdir -p "$src"
  cp -r rtl tb tests design.json "$src"/
  sed -i "${change[$mutant]}" "$src/${file[$mutant]}"
  if cmp -s "${file[$mutant]}" "$src/${file[$mutant]}"; then
    echo "$mutant: the substitution changed nothing in ${file[$mutant]}"
    status=1
    continue
  fi

  run=$build/$mutant/lanes$lanes
  (cd "$src" && LANES=$lanes BENCH_BUILD=$run BENCH_RUNS=workload BENCH_FAULT_RUNS= tests/run_bench.sh) > "$run.out" 2>&1
  verdict=$?
  message=$(grep -m1 -h "power rule" "$run/workload.log" 2>/dev/null)
  if [ $verdict -eq 0 ] || [ -z "$message" ]; then
    echo "$mutant: the workload run did not fail on a power rule (exit $verdict)"
    status=1
  else
    echo "$mutant: $message"
  fi
done
exit $status
