#!/bin/bash
set -u
cd "$(dirname "$0")/.."

lanes=${LANES:-4}
period=${PERIOD_NS:-8.474}
runs=${EVENT_RUNS:-"error_pairs access_time"}
seeds=${EVENT_SEEDS:-"1 2 3"}
build=${EVENT_BUILD:-build/event_bench}
patch_file=${EVENT_RTL_PATCH:-}
case $lanes in
  2|4) ;;
  *) echo "LANES is 2 or 4, not $lanes"
     exit 1 ;;
esac
work=$build/lanes$lanes
mkdir -p "$work"

# The kit's clock-gate cell reaches its clock only through specify-block
# delayed nets, which Verilator drops, so a functional latch model stands in.
cat > "$work/sg13g2_slgcp_1.sv" <<'EOF'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# revision cells and the reset bypass
cat > "$work/sg13g2_revision_cells.sv" <<'EOF'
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
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $work/sg13g2_slgcp_1.sv
  $work/sg13g2_revision_cells.sv"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -z "$rtl" ]; then
  echo "no RTL files in design.json"
  exit 1
fi

# A patch or the two-lane top is applied to a copy of the RTL
if [ -n "$patch_file" ] || [ "$lanes" = 2 ]; then
  source_copy=$work/src
  rm -rf "$source_copy"
  mkdir -p "$source_copy/rtl"
  cp $rtl "$source_copy/rtl/"
  if [ -n "$patch_file" ]; then
    if ! patch -d "$source_copy" -p1 --quiet --no-backup-if-mismatch < "$patch_file"; then
      echo "$patch_file does not apply to the RTL"
      exit 1
    fi
    echo "RTL patched with $patch_file"
  fi
  if [ "$lanes" = 2 ]; then
    sed -i 's/parameter int LANES = 4/parameter int LANES = 2/' "$source_copy/rtl/marsabit_shb.sv"
    if ! grep -q 'parameter int LANES = 2' "$source_copy/rtl/marsabit_shb.sv"; then
      echo "no LANES default to change in rtl/marsabit_shb.sv"
      exit 1
    fi
  fi
  rtl=$(for file in $rtl; do echo "$source_copy/$file"; done)
fi

# BUILD
obj=$work/obj
rm -rf "$obj"
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-MODDUP -DFUNCTIONAL --Mdir "$obj" \
  --top-module marsabit_shb_event_tb -o marsabit_shb_event_tb \
  $models $rtl tb/marsabit_shb_event_tb.sv > "$obj.log" 2>&1 \
&& make -C "$obj" -f Vmarsabit_shb_event_tb.mk -j 4 >> "$obj.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$obj/marsabit_shb_event_tb" ]; then
  tail -20 "$obj.log"
  echo "event bench does not build in $obj"
  exit 1
fi

# verdict LOG, STATUS: the last line ahead of the simulator's closing lines
verdict() {
  local line
  line=$(sed '/^- .*Verilog \$finish/,$d' "$1" | tail -1)
  if [ "$2" -ne 0 ] || [ "$line" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$1"; then
    echo "FAIL (exit $2, last line: $line)"
  else
    echo "BENCH PASS"
  fi
}

# RUNS
failed=0
count=0
for run in $runs; do
  for seed in $seeds; do
    log=$work/${run}_${period}ns_seed$seed.log
    count=$((count + 1))
    start=$(date +%s.%N)
    "$obj/marsabit_shb_event_tb" +test="$run" +seed="$seed" +period_ns="$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    result=$(verdict "$log" $status)
    [ "$result" = "BENCH PASS" ] || failed=$((failed + 1))
    printf '%-12s seed %-3s %s ns  %d lanes  %5.1f s  %s\n' "$run" "$seed" "$period" "$lanes" "$seconds" "$result"
    grep -h "CHECK FAILED" "$log" | head -3
    grep -h "^FIGURE" "$log"
  done
done

if [ $count -eq 0 ]; then
  echo "no runs given"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "$failed of $count runs failed"
  exit 1
fi
echo "all $count runs passed"
