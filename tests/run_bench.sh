#!/bin/bash
set -u
cd "$(dirname "$0")/.."

lanes=${LANES:-4}
period=${PERIOD_NS:-8.474}
# Seeds of each run; the first seed's log keeps the run's own name
seeds=${BENCH_SEEDS:-1}
case $lanes in
  4) build=${BENCH_BUILD:-build/bench}
     cases=tests/cases ;;
  2) build=${BENCH_BUILD:-build/bench_lanes2}
     cases=tests/cases_lanes2 ;;
  *) echo "LANES is 2 or 4, not $lanes"
     exit 1 ;;
esac
mkdir -p "$build"

# The kit's clock-gate cell reaches its clock only through specify-block
# delayed nets, which Verilator drops, so a functional latch model stands in.
cat > "$build/sg13g2_slgcp_1.sv" <<'EOF'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# The functions of the revision cells and the reset bypass
cat > "$build/sg13g2_revision_cells.sv" <<'EOF'
module sg13g2_tiehi (output logic L_HI);
  assign L_HI = 1'b1;
endmodule
module sg13g2_tielo (output logic L_LO);
  assign L_LO = 1'b0;
endmodule
module sg13g2_buf_1 (output logic X, input logic A);
  assign X = A;
endmodule
module sg13g2_mux2_1 (output logic X, input logic A0, input logic A1, input logic S);
  assign X = S ? A1 : A0;
endmodule
EOF

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $build/sg13g2_slgcp_1.sv
  $build/sg13g2_revision_cells.sv"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the two-lane build runs on a copy of the top with the other default
if [ "$lanes" = 2 ]; then
  mkdir -p "$build/src"
  sed 's/parameter int LANES = 4/parameter int LANES = 2/' rtl/marsabit_shb.sv > "$build/src/marsabit_shb.sv"
  if ! grep -q 'parameter int LANES = 2' "$build/src/marsabit_shb.sv"; then
    echo "no LANES default to change in rtl/marsabit_shb.sv"
    exit 1
  fi
  rtl=${rtl/rtl\/marsabit_shb.sv/$build/src/marsabit_shb.sv}
fi

# build OBJ, CORE: the bench on the given SRAM core model, with tracing for activity files
build_bench() {
  verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-MODDUP -DFUNCTIONAL --Mdir "$1" \
    --top-module marsabit_shb_tb -o marsabit_shb_tb \
    $2 $macros $rtl tb/marsabit_shb_mbist.sv tb/marsabit_shb_tb.sv tb/marsabit_shb_rules.sv \
    tb/marsabit_shb_power_rules.sv \
    > "$1.log" 2>&1 \
  && make -C "$1" -f Vmarsabit_shb_tb.mk -j 4 >> "$1.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$1.log"
    echo "bench does not build in $1"
    exit 1
  fi
}

# verdict LOG, STATUS: the last line before the simulator's own closing lines
verdict() {
  local line
  line=$(sed '/^- .*Verilog \$finish/,$d' "$1" | tail -1)
  if [ "$2" -ne 0 ] || [ "$line" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$1"; then
    echo "FAIL (exit $2, last line: $line)"
  else
    echo "BENCH PASS"
  fi
}

runs=${BENCH_RUNS:-"workload bins planewave saturation framing collide hold reset_core reset_fabric reset_sweep irq xcheck mbist_collide mbist_reset mbist_power"}
fault_runs=${BENCH_FAULT_RUNS-"mbist_faults"}
first_seed=${seeds%% *}
failed=0
count=0

# bench_runs OBJ, RUNS
bench_runs() {
  local run seed log name start status seconds result
  for run in $2; do
    for seed in $seeds; do
      log="$build/$run.log"
      name=$run
      if [ "$seed" != "$first_seed" ]; then
        log="$build/$run.seed$seed.log"
        name="$run/$seed"
      fi
      count=$((count + 1))
      start=$(date +%s.%N)
      "$1/marsabit_shb_tb" +test="$run" +seed="$seed" +period_ns=$period +cases=$cases +lanes=$lanes +pins > "$log" 2>&1
      status=$?
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      result=$(verdict "$log" $status)
      [ "$result" = "BENCH PASS" ] || failed=$((failed + 1))
      printf '%-14s %6.1f s  %s\n' "$name" "$seconds" "$result"
      grep -h "CHECK FAILED" "$log" | head -3
      grep -h "^FIGURE" "$log"
    done
  done
}

if [ -n "$runs" ]; then
  build_bench "$build/obj" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  bench_runs "$build/obj" "$runs"
fi

# FAULT RUNS
# A second build takes the fault model in place of the kit's SRAM core. The fault run must also
# fail on a case with a wrong prediction and on one with a fault that the prediction leaves out.
if [ -n "$fault_runs" ]; then
  build_bench "$build/fault" tb/marsabit_shb_sram_fault.sv
  bench_runs "$build/fault" "$fault_runs"

  negative=$build/negative
  rm -rf "$negative"
  python3 tests/make_cases.py --negative "$negative"
  for case_name in wrong_prediction unpredicted_fault; do
    log="$build/mbist_faults.$case_name.log"
    count=$((count + 1))
    "$build/fault/marsabit_shb_tb" +test=mbist_faults +seed=1 +period_ns=$period +cases="$negative/$case_name" \
      +lanes=$lanes +pins > "$log" 2>&1
    status=$?
    case $case_name in
      wrong_prediction)  expected="MBIST_RESULT\[6\] (u_map) 0x[0-9a-f]*, predicted" ;;
      unpredicted_fault) expected="MBIST_STATUS 0x[0-9a-f]* at DONE, predicted" ;;
    esac
    if [ "$(verdict "$log" $status)" = "BENCH PASS" ] || ! grep -q "CHECK FAILED: .*$expected" "$log"; then
      printf '%-14s %s\n' "$case_name" "PASSED, but must fail on: $expected"
      failed=$((failed + 1))
    else
      printf '%-14s %s\n' "$case_name" "failed as it must"
      grep -h "CHECK FAILED: .*$expected" "$log" | head -1
    fi
  done
fi

if [ $failed -ne 0 ]; then
  echo "$failed of $count runs failed"
  exit 1
fi
echo "all runs passed"
