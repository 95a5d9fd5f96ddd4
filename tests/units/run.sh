#!/bin/sh
set -u
log=$1 seconds=$2
shift 2
name=$(basename "$log" .log)
mkdir -p "$(dirname "$log")"
start=$(date +%s.%N)
timeout "$seconds" "$@" > "$log" 2>&1
status=$?
took=$(awk -v start="$start" -v end="$(date +%s.%N)" "BEGIN {printf \"%.1f\", end - start}")
grep -E "^BENCH FAIL" "$log" | head -n 12
if [ $status -eq 124 ]; then
    echo "$name: FAIL, no end after $seconds s, see $log"
    exit 1
fi
if [ $status -ne 0 ]; then
    tail -n 8 "$log"
    echo "$name: FAIL (exit $status), see $log"
    exit 1
fi
# A bench that fails still ends with exit 0, so its own PASS line decides.
if grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    echo "$name: FAIL, no BENCH PASS in $log"
    exit 1
fi
echo "$name: PASS ($took s)"
