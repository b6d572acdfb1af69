#!/usr/bin/env bash
# Four-state simulations in Poppy

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
build=${FOURSTATE_DIR:-$root/build/fourstate}
seed=${FOURSTATE_SEED:-1}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
gate_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
fault_patch=$root/tests/faults/fourstate_unreset_valid.patch

usage() {
    cat <<EOF
usage: tools/fourstate.sh rtl [RTL_DIR]
       tools/fourstate.sh fault
       tools/fourstate.sh scan NETLIST|DEF CHAIN_LIST [scan_shift.py options]
       tools/fourstate.sh scan-fault NETLIST|DEF CHAIN_LIST [scan_shift.py options]
EOF
    exit 2
}

fail() {
    echo "fourstate: error: $*" >&2
    exit 1
}

command -v poppy >/dev/null || fail "poppy is not on PATH"

# List the design description's RTL with rtl/ taken from RTL_DIR.
design_json=${FOURSTATE_DESIGN:-$root/design.json}
rtl_files() {
    python3 - "$design_json" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    if name.startswith("rtl/"):
        name = sys.argv[2] + "/" + name[len("rtl/"):]
    print(name)
EOF
}

# Run the reset testbench on the RTL in $1, with work files in $2.
run_rtl() {
    local rtl_dir=$1 work=$2 file
    mkdir -p "$work"
    [ -f "$gate_model" ] || fail "no clock gate model $gate_model"
    {
        rtl_files "$rtl_dir"
        ls "$root"/sim/fakeram_*.sv
        echo "$root/tests/fourstate/fourstate_tb.sv"
    } > "$work/sources.txt"
    : > "$work/files.f"
    while read -r file; do
        case $file in /*) ;; *) file=$root/$file ;; esac
        [ -f "$file" ] || fail "missing source $file"
        echo "$file" >> "$work/files.f"
    done < "$work/sources.txt"
    echo "-v $gate_model" >> "$work/files.f"

    echo "fourstate: simulating $(grep -c . "$work/sources.txt") files from $rtl_dir, seed $seed"
    set +e
    poppy sim -f "$work/files.f" --top fourstate_tb --seed "$seed" --timescale 1ns/1ps -nospecify \
        > "$work/sim.log" 2>&1
    local status=$?
    set -e
    cat "$work/sim.log"
    echo "fourstate: log in $work/sim.log"
    return $status
}

mode=${1:-}
[ -n "$mode" ] || usage
shift

case $mode in
rtl)
    rtl_dir=$(cd "${1:-$root/rtl}" && pwd)
    run_rtl "$rtl_dir" "$build/rtl" || fail "four-state check failed"
    grep -q "fourstate: PASS" "$build/rtl/sim.log" || fail "the simulation ended without a verdict"
    ;;

fault)
    # Apply the fault to a copy of the RTL and expect the check to catch it.
    work=$build/fault
    rm -rf "$work"
    mkdir -p "$work"
    cp -r "$root/rtl" "$work/rtl"
    patch -d "$work" -p1 --batch --forward < "$fault_patch" > "$work/patch.log" 2>&1 \
        || { cat "$work/patch.log"; fail "the fault patch does not apply"; }
    echo "fourstate: applied $(basename "$fault_patch") to a copy of rtl/"
    if run_rtl "$work/rtl" "$work"; then
        fail "the check passed on the faulty RTL"
    fi
    grep -q "fourstate: unknown" "$work/sim.log" \
        || fail "the check failed on the faulty RTL, but not on an unknown output"
    echo "fourstate: the fault was caught, as expected"
    ;;

scan | scan-fault)
    [ $# -ge 2 ] || usage
    design=$1
    chains=$2
    shift 2
    work=$build/$mode
    mkdir -p "$work"
    [ -f "$chains" ] || fail "no chain list $chains"

    # Flip the polarity of chain 0 in a copy of the list, which the shift must refuse.
    if [ "$mode" = scan-fault ]; then
        awk '$1 == "chain" && $2 == "0" && NF == 6 { $6 = ($6 == "true") ? "inverted" : "true" } { print }' \
            "$chains" > "$work/scan_chains_bad.txt"
        cmp -s "$chains" "$work/scan_chains_bad.txt" && fail "chain 0 has no polarity to flip in $chains"
        chains=$work/scan_chains_bad.txt
        echo "fourstate: chain 0 given the wrong polarity in $chains"
    fi
    case $design in
    *.def) source_option=--def ;;
    *) source_option=--netlist ;;
    esac
    python3 "$root/scripts/scan_shift.py" "$source_option" "$design" --chains "$chains" --out "$work" "$@"
    echo "fourstate: simulating the scan shift"
    set +e
    poppy sim -f "$work/files.f" --top scan_shift_tb --seed "$seed" --timescale 1ns/1ps -nospecify \
        > "$work/sim.log" 2>&1
    status=$?
    set -e
    grep -E "scan_shift:|rror" "$work/sim.log" || true
    echo "fourstate: log in $work/sim.log"
    if [ "$mode" = scan-fault ]; then
        [ $status -ne 0 ] || fail "the shift passed with a wrong chain polarity"
        grep -q "scan_shift: chain 0 .* [1-9][0-9]* mismatches" "$work/sim.log" \
            || fail "the shift failed, but not on chain 0's mismatches"
        echo "fourstate: the wrong polarity was caught, as expected"
    else
        [ $status -eq 0 ] || fail "scan shift check failed"
        grep -q "scan_shift: PASS" "$work/sim.log" || fail "scan shift ended without a verdict"
    fi
    ;;

*)
    usage
    ;;
esac
