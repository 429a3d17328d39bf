#!/bin/bash
set -u

if (( $# == 0 || $# % 2 != 0 )); then
    echo "usage: ci_steps.sh NAME COMMAND [NAME COMMAND ...]" >&2
    exit 2
fi

passed=0
failed=0
results=()

# STEPS
while (( $# > 0 )); do
    name=$1
    command=$2
    shift 2

    echo "=== $name: $command"
    start=$(date +%s.%N)
    bash -c "$command" < /dev/null
    status=$?
    seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')

    if (( status == 0 )); then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    line="$verdict $name ($seconds s)"
    (( status == 0 )) || line="$line exit $status"
    echo "$line"
    results+=("$line")
done

# SUMMARY
echo
printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
(( failed == 0 ))
