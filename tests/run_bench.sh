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

# The revision cells' functions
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
EOF

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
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

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-MODDUP -DFUNCTIONAL -j 4 --Mdir "$build/obj" \
  --top-module marsabit_shb_tb -o marsabit_shb_tb \
  $models $rtl tb/marsabit_shb_tb.sv tb/marsabit_shb_rules.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "bench does not build"
  exit 1
fi

runs=${BENCH_RUNS:-"workload bins planewave saturation framing collide hold reset_core reset_fabric reset_sweep irq xcheck"}
first_seed=${seeds%% *}
failed=0
count=0
for run in $runs; do
  for seed in $seeds; do
    log="$build/$run.log"
    name=$run
    if [ "$seed" != "$first_seed" ]; then
      log="$build/$run.seed$seed.log"
      name="$run/$seed"
    fi
    count=$((count + 1))
    start=$(date +%s.%N)
    "$build/obj/marsabit_shb_tb" +test="$run" +seed="$seed" +period_ns=$period +cases=$cases +lanes=$lanes > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)

    # the simulator's own closing lines follow $finish
    verdict=$(sed '/^- .*Verilog \$finish/,$d' "$log" | tail -1)
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
      verdict="FAIL (exit $status, last line: $verdict)"
      failed=$((failed + 1))
    fi
    printf '%-14s %6.1f s  %s\n' "$name" "$seconds" "$verdict"
    grep -h "CHECK FAILED" "$log" | head -3
    grep -h "^FIGURE" "$log"
  done
done

if [ $failed -ne 0 ]; then
  echo "$failed of $count runs failed"
  exit 1
fi
echo "all runs passed"
