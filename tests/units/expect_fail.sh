#!/bin/sh
set -u
log=$1 seconds=$2 pattern=$3
shift 3
name=$(basename "$log" .log)
mkdir -p "$(dirname "$log")"
timeout "$seconds" "$@" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    echo "$name: no end after $seconds s, which is not the failure sought, see $log"
    exit 1
fi
if [ $status -eq 0 ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "$name: the bench passed a bad input, see $log"
    exit 1
fi
# A compile error or a crash must not count as the failure sought.
if ! grep -qE "$pattern" "$log"; then
    tail -n 12 "$log"
    echo "$name: exit $status without '$pattern', see $log"
    exit 1
fi
grep -E "$pattern" "$log" | head -n 1
echo "$name: failed on the bad input, as it must"
