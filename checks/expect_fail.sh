#!/bin/sh
set -u
log=$1 figure=$2
shift 2
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep -E "^CHECK " "$log"
if [ $status -eq 0 ]; then
    echo "$(basename "$log" .log): the check passed a bad input" >&2
    exit 1
fi
# A crash or a missing input must not count as the expected failure.
if ! grep -qE "^CHECK $figure .* FAIL$" "$log"; then
    tail -n 20 "$log"
    echo "$(basename "$log" .log): exit $status without CHECK $figure FAIL, see $log" >&2
    exit 1
fi
echo "$(basename "$log" .log): failed on the bad input, as it must"
