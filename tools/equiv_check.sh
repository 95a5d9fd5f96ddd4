#!/bin/bash
set -u

if [ $# -ne 2 ]; then
    echo "usage: $0 NETLIST NAME" >&2
    exit 5
fi
netlist=$1
name=$2

# WORKING FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its working folder,
# so it runs in the real folder with every input one folder below.
work=$(cd "$EQUIV_DIR" && pwd -P) || exit 5
mkdir -p "$work/in" "$work/out" || exit 5
log=$work/out/$name.log
job=$work/$name.yaml

# NETLIST COPY
remove_ports=()
for port in $EQUIV_REMOVED_PORTS; do remove_ports+=(--remove-port "$port"); done
python3 tools/equiv_netlist.py "$netlist" "$work/in/$name.v" "${remove_ports[@]}" --merge-gate-copies || exit 5

# JOB
quoted() {
    local joined=""
    for word in "$@"; do joined+="${joined:+, }'$word'"; done
    echo "$joined"
}
libraries=()
for library in $EQUIV_LIBS; do libraries+=("$(realpath "$library")") || exit 5; done
constants=""
for setting in $EQUIV_CONSTANTS; do constants+="${constants:+, }${setting%%=*}: ${setting#*=}"; done

cat > "$job" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$name.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$(quoted "${libraries[@]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $EQUIV_CLOCKS)]
control_rule: off
constants: {$constants}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
budget_rss_gb: $EQUIV_MEMORY_GB
report_json: out/$name.json
log_file: out/$name.eqcheck.log
JOB

# PROOF
# The outer limit only catches a run that overstays its own wall budget.
start=$SECONDS
(cd "$work" && timeout $((EQUIV_WALL_S + 120)) $EQUIV_TOOL --config "$name.yaml") > "$log" 2>&1
status=$?
elapsed=$((SECONDS - start))

# A pass needs the verdict line as well as exit 0, so a run that stopped early never counts.
verdict=$(grep -o "Verdict: [A-Z-]*" "$log" | tail -n 1 | cut -c 10-)
if [ $status -eq 0 ] && [ "$verdict" != EQUIVALENT ]; then
    status=5
fi
echo "equiv: $name ${verdict:-no verdict} (exit $status, $elapsed s, log $log)"
exit $status
