#!/bin/bash
# Five worst endpoints of each mode, corner and check in a sign-off run's timing reports
set -u
out=${1:?give the sign-off run folder}
count=${2:-5}
status=0
for mode_folder in "$out"/timing/*/; do
  mode=$(basename "$mode_folder")
  for corner_folder in "$mode_folder"*/; do
    corner=$(basename "$corner_folder")
    for check in setup hold; do
      report=$corner_folder$check.rpt
      if [ ! -s "$report" ]; then
        echo "MISSING $report"
        status=1
        continue
      fi
      echo "$mode $corner $check"
      rows=$(awk '/^Startpoint:/ { start = $2 } /^Endpoint:/ { end = $2 }
                  /slack \((MET|VIOLATED)\)/ { printf "  %+8.3f  %s -> %s\n", $1, start, end }' "$report" | sort -g -k1 | head -n "$count")
      if [ -z "$rows" ]; then
        echo "  no slack line in $report"
        status=1
      fi
      echo "$rows"
    done
  done
done
[ -d "$out/timing" ] || { echo "no timing folder in $out"; status=1; }
exit $status
