#!/bin/bash
set -u

if [ $# -ne 2 ]; then
    echo "usage: $0 design|bad WORK" >&2
    exit 2
fi
case=$1
work=$2
here=tests/mutants/proof
budget=${PROOF_BUDGET_S:-600}
case $case in
    design) bad=0 ;;
    bad) bad=1 ;;
    *) echo "row_index: unknown case $case" >&2; exit 2 ;;
esac
mkdir -p "$work" || exit 2
work=$(cd "$work" && pwd -P)

# MODEL
readout=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("'"${DESIGN_JSON:-design.json}"'"))["files"] if f.endswith("rbp_readout.v")))')
[ -n "$readout" ] || { echo "row_index: the design lists no rbp_readout.v" >&2; exit 2; }
yosys -q -l "$work/row_index_$case.yosys.log" -p "read_verilog -sv -noassert $readout; \
    read_verilog -sv $here/row_index_side.sv; chparam -set BAD $bad row_index_side; hierarchy -check -top row_index_side; \
    proc; flatten; opt_clean; async2sync; opt -fast; techmap; opt -fast; dffunmap; techmap; aigmap; opt_clean; \
    select -assert-count 1 t:\$assert; setundef -undriven -anyseq; \
    write_aiger -zinit $work/row_index_$case.aig" > /dev/null 2>&1 \
    || { echo "row_index $case: FAIL, the model was not built (log $work/row_index_$case.yosys.log)"; exit 1; }

# PROOF
start=$SECONDS
timeout $((budget + 60)) yosys-abc -c "read_aiger $work/row_index_$case.aig; &get; &scl; &put; print_stats; pdr -T $budget" \
    > "$work/row_index_$case.pdr.log" 2>&1
elapsed=$((SECONDS - start))
latches=$(grep -o 'lat = *[0-9]*' "$work/row_index_$case.pdr.log" | tail -n 1 | tr -dc 0-9)
if grep -q "Property proved" "$work/row_index_$case.pdr.log"; then
    echo "row_index $case: PROVED ($latches latches, $elapsed s)"
    exit 0
fi
frame=$(grep -o 'asserted in frame [0-9]*' "$work/row_index_$case.pdr.log" | tr -dc 0-9)
if [ -n "$frame" ]; then
    echo "row_index $case: FAIL, the guarantee breaks in cycle $frame ($elapsed s)"
else
    echo "row_index $case: FAIL, no answer ($elapsed s)"
fi
exit 1
