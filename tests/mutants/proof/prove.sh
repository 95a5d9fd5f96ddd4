#!/bin/bash
set -u

if [ $# -ne 3 ]; then
    echo "usage: $0 ingest|readout|sorter MUTANT WORK" >&2
    exit 2
fi
side=$1
mutant=$2
work=$3
here=tests/mutants/proof
budget=${PROOF_BUDGET_S:-1200}
mkdir -p "$work" || exit 2
work=$(cd "$work" && pwd -P)
log=$work/$side.log
: > "$log"

run() {
    "$@" >> "$log" 2>&1 || { echo "proof $side $mutant: FAIL, step '$1' stopped (log $log)"; exit 1; }
}

# CUTS
# A cut replaces the signal at an instance pin by an input of the top
# (cut_NAME), which the side's wrapper drives. For an output pin the top's
# wire of that name loses its driver, for an input pin only that instance
# sees the new value.
config_cuts="out:u_config_crossing:cfg_valid:cfg_valid:1 out:u_config_crossing:cfg_enable:cfg_enable:1
    out:u_config_crossing:cfg_tile_size:cfg_tile_size:12 out:u_config_crossing:cfg_offset_mask:cfg_offset_mask:27"
case $side in
    ingest)
        cuts="out:u_reset_sync:rst_out_n:rst_n:1 out:u_sorter:plan_taken:plan_taken:1
            out:u_readout:row_read:row_read:1 out:u_readout:read_done:read_done:1
            out:u_readout:read_done_half:read_done_half:1 $config_cuts"
        observed="u_ingest.accept:accept u_ingest.row_write:row_write u_ingest.row_last:row_last"
        run python3 $here/../make_mutant.py "$mutant" "$work/mutant" --suffix _mutant
        extra="$work/mutant/rbp_ingest.v"
        asserts=2
        ;;
    readout)
        cuts="out:u_reset_sync:rst_out_n:rst_n:1 in:u_readout:tile_end:tile_end:1
            in:u_readout:tile_end_half:tile_end_half:1 in:u_readout:tile_end_row:tile_end_row:8
            in:u_readout:window_credit:window_credit:1 $config_cuts"
        observed="u_readout.row_valid:row_valid u_readout.row_tile_first:row_tile_first
            u_readout.waiting:waiting u_readout.active:active u_readout.read_enable:read_enable
            u_readout.read_address:read_address u_readout.last_row:last_row u_readout.read_valid:read_valid
            u_readout.read_tile_first:read_tile_first u_readout.lookup_valid:lookup_valid
            u_readout.lookup_tile_first:lookup_tile_first u_readout.degree_valid:degree_valid
            u_readout.degree_tile_first:degree_tile_first"
        extra=""
        asserts=5
        ;;
    sorter)
        cuts="out:u_reset_sync:rst_out_n:rst_n:1 out:u_readout:window_issue:window_issue:1
            out:u_readout:row_valid:sorter_row_valid:1 out:u_readout:row_window_last:sorter_row_window_last:1
            out:u_readout:row_tile_first:sorter_row_tile_first:1 out:u_readout:row_tile_last:sorter_row_tile_last:1
            $config_cuts"
        observed="plan_taken:plan_taken u_sorter.row_index_q:row_index u_sorter.window_tile_first_q:window_first
            u_sorter.window_valid_q:window_valid u_sorter.window_meta_q:window_meta
            u_sorter.u_network.valid_q:level_valid u_sorter.u_network.meta_chain:level_meta
            u_sorter.u_rank.valid_q:rank_valid u_sorter.u_rank.meta_a:rank_meta_a u_sorter.u_rank.meta_b:rank_meta_b
            u_sorter.u_queue.full_q:queue_full u_sorter.u_queue.read_slot_q:queue_read
            u_sorter.u_queue.write_slot_q:queue_write u_sorter.u_queue.entry_meta:queue_meta
            u_sorter.u_formatter.beat_q:beat"
        extra=""
        asserts=4
        ;;
    *)
        echo "proof: unknown side $side" >&2
        exit 2
        ;;
esac

cut_commands=""
for cut in $cuts; do
    IFS=: read -r kind instance pin name width <<< "$cut"
    cut_commands+="add -input cut_$name $width; "
    if [ "$kind" = out ]; then
        cut_commands+="add -wire cut_${name}_left $width; connect -port $instance $pin cut_${name}_left; "
        cut_commands+="connect -set $name cut_$name; "
    else
        cut_commands+="connect -port $instance $pin cut_$name; "
    fi
done

# FLAT DESIGN
# Macros and kit cells stay boxes. Assertions of the RTL are left out, since
# only the guarantees below are claimed.
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
run yosys -q -p "read_verilog -sv -noassert $here/boxes.v $files; hierarchy -check -top forestay_rbp; proc; \
    cd forestay_rbp; $cut_commands cd; flatten; memory -nomap; memory_map; opt_clean; write_json $work/flat.json"
run python3 $here/ungate.py "$work/flat.json" "$work/ungated.json" --top forestay_rbp

script=$work/$side.ys
{
    echo "read_json $work/ungated.json"
    echo "cd forestay_rbp"
    for item in $observed; do echo "rename ${item%%:*} observed_${item##*:}"; done
    echo "expose w:observed_*"
    echo "cd"
    echo "cutpoint -blackbox"
    # The wrapper's own assertions are read before -noassert is given.
    echo "read_verilog -sv $here/${side}_side.sv"
    [ -n "$extra" ] && echo "read_verilog -sv -noassert $extra"
    echo "hierarchy -check -top ${side}_side"
    echo "proc"
    echo "flatten"
    echo "opt_clean"
    echo "write_rtlil $work/$side.il"
    echo "async2sync"
    echo "opt -fast"
    echo "techmap"
    echo "opt -fast"
    echo "dffunmap"
    echo "techmap"
    echo "aigmap"
    echo "opt_clean"
    # The model has one clock, so every flip-flop in the cone of the
    # guarantees must be clocked by clk at its rising edge. Loops of the hclk
    # domain outside the cone are left, and the proof never reads them.
    echo "select -assert-any t:\$assert %ci* w:clk %co:+[C] t:\$_DFF_P_ %i %i"
    echo "select -assert-none t:\$assert %ci* t:\$_DFF_* %i w:clk %co:+[C] t:\$_DFF_P_ %i %d"
    echo "select -assert-count $asserts t:\$assert"
    echo "setundef -undriven -anyseq"
    echo "stat"
    echo "write_aiger -zinit -ywmap $work/$side.ywmap -map $work/$side.aim $work/$side.aig"
} > "$script"
run yosys -q -l "$work/$side.yosys.log" -s "$script"

# PROOF
# Registers without a reset power up free (-zinit adds an input for each).
start=$SECONDS
timeout $((budget + 60)) yosys-abc -c "read_aiger $work/$side.aig; print_stats; &get; &scl; &put; print_stats; \
    pdr -T $budget" > "$work/$side.pdr.log" 2>&1
status=$?
elapsed=$((SECONDS - start))
latches=$(grep -o 'lat = *[0-9]*' "$work/$side.pdr.log" | tail -n 1 | tr -dc 0-9)

if grep -q "Property proved" "$work/$side.pdr.log" && [ $status -eq 0 ]; then
    echo "proof $side $mutant: PROVED ($latches latches, $elapsed s)"
    exit 0
fi
if grep -q "was asserted in frame" "$work/$side.pdr.log"; then
    # Name the broken guarantee by its line in the wrapper.
    broken=$(python3 - "$work/$side.pdr.log" "$work/$side.ywmap" <<'NAME'
import json, re, sys
match = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", open(sys.argv[1]).read())
name = json.load(open(sys.argv[2]))["asserts"][int(match.group(1))][0]
place = re.search(r"\$assert\$(.+):(\d+)\$", name)
text = open(place.group(1)).read().splitlines()[int(place.group(2)) - 1].strip()
print(f"{place.group(1)}:{place.group(2)} '{text}' fails in cycle {match.group(2)}")
NAME
)
    echo "proof $side $mutant: FAIL, a guarantee breaks: ${broken:-unnamed} ($elapsed s)"
    exit 1
fi
echo "proof $side $mutant: FAIL, no answer ($(grep -o 'Property UNDECIDED.*\|Reached timeout.*' "$work/$side.pdr.log" | head -n 1), exit $status, $elapsed s)"
exit 1
