#!/bin/bash
# usage: scripts/root_merge_test.sh [--fault]
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
    echo "ROOT MERGE TEST FAIL: $*"
    exit 1
}

[ $# -le 1 ] || fail "usage: scripts/root_merge_test.sh [--fault]"
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# kit models of the clock gate
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "$model is missing"
done

design=(rtl/pkf_clock_gate.v rtl/pkf_merge_table.v rtl/pkf_labeler.v)
name=rtl

# bit 4 of the first root held high in the comparison that picks the smaller root
if [ "${1:-}" = "--fault" ]; then
    name=fault
    copy=build/checks/root_merge/fault/rtl
    rm -rf $copy
    mkdir -p $copy
    cp "${design[@]}" $copy/
    design=($copy/pkf_clock_gate.v $copy/pkf_merge_table.v $copy/pkf_labeler.v)
    sed -i "s/^\(\s*\)wire second_smaller = second_root < first_root;$/\1wire second_smaller = second_root < {first_root[LABEL_BITS-1:5], 1'b1, first_root[3:0]};/" \
        $copy/pkf_labeler.v
    grep -q "wire second_smaller = second_root < {first_root\[LABEL_BITS-1:5\], 1'b1, first_root\[3:0\]};" $copy/pkf_labeler.v \
        || fail "the fault was not planted in $copy/pkf_labeler.v"
    echo "fault: bit 4 of the first root is held at one in the root comparison in $copy"
elif [ $# -eq 1 ]; then
    fail "usage: scripts/root_merge_test.sh [--fault]"
fi

run=build/checks/root_merge/$name
mkdir -p $run

# build, without the notes on the models' specify blocks that Icarus skips
echo "root merge test on the $([ $name = rtl ] && echo RTL || echo RTL with the fault)"
if ! iverilog -g2012 -s merge_root_tb -o $run/sim tb/merge_root_tb.sv "${design[@]}" \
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
timeout 120 vvp -n $run/sim +period_ns=7.2727 > $run/sim.log 2>&1 || status=$?
grep -v '\$finish called' $run/sim.log || true
[ $status -eq 0 ] || fail "vvp ended with status $status"
if grep -qi 'error\|warning' $run/sim.log; then
    fail "the simulation reported errors or warnings"
fi
[ "$(tail -n 2 $run/sim.log | head -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $run/sim.log \
    || fail "no BENCH PASS in $run/sim.log"
echo "ROOT MERGE TEST PASS"
