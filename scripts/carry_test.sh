#!/bin/bash
# usage: scripts/carry_test.sh [--fault]
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
    echo "CARRY TEST FAIL: $*"
    exit 1
}

[ $# -le 1 ] || fail "usage: scripts/carry_test.sh [--fault]"
for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# kit models
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
    "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "$model is missing"
done

mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
name=rtl

# bit 27 of the peak count's increment held at zero in a copy of the RTL
if [ "${1:-}" = "--fault" ]; then
    name=fault
    copy=build/checks/carry/fault/rtl
    rm -rf $copy
    mkdir -p $copy
    planted=()
    for file in "${design[@]}"; do
        cp "$file" $copy/
        planted+=("$copy/$(basename "$file")")
    done
    design=("${planted[@]}")
    sed -i "s/^\(\s*\)peak_count <= peak_count + 32'd1;$/\1peak_count <= (peak_count + 32'd1) \& ~32'h0800_0000;/" \
        $copy/pkf_peak_queue.v
    grep -q "peak_count <= (peak_count + 32'd1) & ~32'h0800_0000;" $copy/pkf_peak_queue.v \
        || fail "the fault was not planted in $copy/pkf_peak_queue.v"
    echo "fault: bit 27 of the peak count's increment is held at zero in $copy"
elif [ $# -eq 1 ]; then
    fail "usage: scripts/carry_test.sh [--fault]"
fi

run=build/checks/carry/$name
mkdir -p $run

# build, without the notes on the models' specify blocks that Icarus skips
echo "carry test on the $([ $name = rtl ] && echo RTL || echo RTL with the fault)"
if ! iverilog -g2012 -s peak_count_carry_tb -o $run/sim tb/peak_count_carry_tb.sv "${design[@]}" \
        "${models[@]}" > $run/build.log 2>&1; then
    grep -v 'sorry: ifnone with an edge-sensitive path' $run/build.log | tail -20
    fail "iverilog stopped, see $run/build.log"
fi
if grep -v 'sorry: ifnone with an edge-sensitive path' $run/build.log | grep -q .; then
    grep -v 'sorry: ifnone with an edge-sensitive path' $run/build.log | head -20
    fail "iverilog reported the lines above"
fi

# run
status=0
timeout 600 vvp -n $run/sim +period_ns=7.2727 > $run/sim.log 2>&1 || status=$?
grep -v '\$finish called' $run/sim.log || true
[ $status -eq 0 ] || fail "vvp ended with status $status"
if grep -qi 'error\|warning' $run/sim.log; then
    fail "the simulation reported errors or warnings"
fi
[ "$(tail -n 2 $run/sim.log | head -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $run/sim.log \
    || fail "no BENCH PASS in $run/sim.log"
echo "CARRY TEST PASS"
