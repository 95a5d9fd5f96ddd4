#!/bin/sh
set -u
log=$1
shift
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep -E "^(CHECK|note:)" "$log"
if [ $status -ne 0 ]; then
    tail -n 20 "$log" | grep -vE "^(CHECK|note:)"
    echo "$(basename "$log" .log): FAIL (exit $status), see $log" >&2
    exit 1
fi
# A run that reports no figure has not checked anything.
if ! grep -qE "^CHECK " "$log"; then
    echo "$(basename "$log" .log): FAIL, no figures in $log" >&2
    exit 1
fi
if grep -qE "^CHECK .* FAIL$" "$log"; then
    echo "$(basename "$log" .log): FAIL" >&2
    exit 1
fi
echo "$(basename "$log" .log): PASS"
