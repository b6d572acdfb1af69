#!/usr/bin/env bash
# Bench with the line-buffer probe

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
build=${STORE_CHECK_DIR:-$root/build/store_check}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
gate_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
fault_patch=$root/tests/cases/stored_disparity_bit_stuck.patch

fail() {
    echo "store_check: error: $*" >&2
    exit 1
}

# List design.json's RTL with rtl/ taken from $1, then the bench's files.
sources() {
    python3 - "$root/design.json" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    if name.startswith("rtl/"):
        name = sys.argv[2] + "/" + name[len("rtl/"):]
    print(name)
print("sim/fakeram_256x64.sv")
print("sim/fakeram_256x128.sv")
for name in design["bench"]["files"]:
    print(name)
print("tb/dpr_store_probe.sv")
EOF
}

# One plusargs entry a line, with the first clock's period last
runs() {
    python3 - "$root/design.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
for plusargs in design["bench"]["plusargs"]:
    print(f"{plusargs} +period_ns={period}")
EOF
}

# Build the bench with the probe on the RTL in $1, into $2.
build_bench() {
    local rtl_dir=$1 work=$2
    mkdir -p "$work"
    [ -f "$gate_model" ] || fail "no clock gate model $gate_model"
    echo "store_check: building the bench on $rtl_dir"
    (cd "$root" && verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
        --top-module cottbus_dpr_tb -Mdir "$work/obj" -o Vcottbus_dpr_tb \
        -v "$gate_model" $(sources "$rtl_dir")) > "$work/build.log" 2>&1 \
        || { tail -n 30 "$work/build.log"; fail "the bench does not build, see $work/build.log"; }
}

# Run every run of design.json from the root; print one line each and count failures.
run_all() {
    local work=$1 plusargs name log status summary
    failed=0
    caught=0
    while read -r plusargs; do
        name=$(echo "${plusargs% +period_ns=*}" | tr -d '+' | tr ' ' ',')
        log=$work/$name.log
        set +e
        (cd "$root" && timeout 60 "$work/obj/Vcottbus_dpr_tb" $plusargs) > "$log" 2>&1
        status=$?
        set -e
        summary=$(grep -h "^stored disparity: [0-9]* fields\|^stored disparity: not" "$log" || true)
        if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL\|%Error" "$log"; then
            echo "store_check: $name: PASS, ${summary#stored disparity: }"
        else
            failed=$((failed + 1))
            if grep -q "%Error.*stored disparity:" "$log"; then
                caught=$((caught + 1))
                echo "store_check: $name: FAIL, $(grep -h "%Error.*stored disparity:" "$log" | head -n 1 | sed 's/.*stored disparity: //')"
            else
                echo "store_check: $name: FAIL, exit $status, see $log"
            fi
        fi
    done < <(runs)
}

mode=${1:-rtl}
case $mode in
rtl)
    build_bench rtl "$build/rtl"
    run_all "$build/rtl"
    [ $failed -eq 0 ] || fail "$failed runs failed"
    echo "store_check: PASS"
    ;;
fault)
    # Apply the fault to a copy of the RTL and expect the probe to catch it.
    work=$build/fault
    rm -rf "$work"
    mkdir -p "$work"
    cp -r "$root/rtl" "$work/rtl"
    patch -d "$work" -p1 --batch --forward < "$fault_patch" > "$work/patch.log" 2>&1 \
        || { cat "$work/patch.log"; fail "the fault patch does not apply"; }
    echo "store_check: applied $(basename "$fault_patch") to a copy of rtl/"
    build_bench "$work/rtl" "$work"
    run_all "$work"
    [ $caught -gt 0 ] || fail "no run caught the stuck disparity bit"
    echo "store_check: refused as expected, $caught runs caught the stuck disparity bit"
    ;;
*)
    echo "usage: tb/store_check.sh [rtl|fault]"
    exit 2
    ;;
esac
