#!/bin/bash
# The error_pairs run on release 2.1's crossing must fail, with events missed at gaps 1 and 2
set -u
cd "$(dirname "$0")/.."

build=${EVENT_NEGATIVE_BUILD:-build/event_negative}
lanes=${LANES:-4}
period=${PERIOD_NS:-8.474}
log=$build/lanes$lanes/error_pairs_${period}ns_seed1.log
mkdir -p "$build"
rm -f "$log"

EVENT_BUILD=$build EVENT_RTL_PATCH=tests/negative/error_event_release_2.1.patch EVENT_RUNS=error_pairs \
  EVENT_SEEDS=1 LANES=$lanes PERIOD_NS=$period tests/run_event_bench.sh > "$build.out" 2>&1
status=$?
cat "$build.out"

# A missing log or FIGURE line counts as a pass of the release 2.1 crossing, and so fails here
if [ ! -s "$log" ]; then
  echo "no log of the error_pairs run in $build"
  exit 1
fi
gap1=$(sed -n 's/^FIGURE missed_gap1 \([0-9]*\)$/\1/p' "$log")
gap2=$(sed -n 's/^FIGURE missed_gap2 \([0-9]*\)$/\1/p' "$log")
if [ $status -eq 0 ] || ! grep -q "^BENCH FAIL" "$log" || grep -q "^BENCH PASS" "$log"; then
  echo "error_pairs passed on release 2.1's crossing"
  exit 1
fi
if [ -z "$gap1" ] || [ -z "$gap2" ] || [ "$gap1" -eq 0 ] || [ "$gap2" -eq 0 ]; then
  echo "error_pairs failed, but not with events missed at gaps 1 and 2 (${gap1:-none} and ${gap2:-none})"
  exit 1
fi
echo "error_pairs failed as it must on release 2.1's crossing: $gap1 of 100 pairs missed at gap 1, $gap2 at gap 2"
