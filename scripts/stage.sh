#!/bin/sh
# Usage: stage.sh NAME RESULT LOG INPUT... -- COMMAND...
# Runs COMMAND unless the sha256 of the inputs' contents and of the command
# equals the one stamped by the last good run and RESULT still exists.
set -u
name=$1 result=$2 log=$3
shift 3
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
[ $# -gt 0 ] || { echo "stage.sh: no command for $name" >&2; exit 2; }
shift

stamps=$(dirname "$log")/stamps
mkdir -p "$stamps"
stamp=$stamps/$name.sha256

for input in $inputs; do
    [ -e "$input" ] || { echo "$name: missing input $input" >&2; exit 1; }
done
digest=$( {
    for input in $inputs; do
        if [ -d "$input" ]; then
            find "$input" -type f | LC_ALL=C sort | xargs sha256sum
        else
            sha256sum "$input"
        fi
    done
    echo "$*"
} | sha256sum | cut -d' ' -f1 )

if [ -e "$result" ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    # The stamp's date says when the result was last found current, for checks that compare dates.
    touch "$stamp"
    echo "$name: inputs unchanged, kept $result"
    exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log"
    echo "$name: FAILED after $(( $(date +%s) - start )) s, see $log" >&2
    exit 1
fi

# Constraints that match nothing show only as warnings, so they fail the stage here.
if grep -E "(WARNING|Warning).*(not found|matches nothing|SDC-002)" "$log" > "$log.unmatched"; then
    cat "$log.unmatched"
    echo "$name: FAILED, a constraint matches nothing, see $log" >&2
    exit 1
fi
rm -f "$log.unmatched"

[ -e "$result" ] || { echo "$name: FAILED, no $result" >&2; exit 1; }
echo "$digest" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
