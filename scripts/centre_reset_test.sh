#!/bin/bash
# usage: scripts/centre_reset_test.sh [--fault]
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
    echo "CENTRE RESET TEST FAIL: $*"
    exit 1
}

[ $# -le 1 ] || fail "usage: scripts/centre_reset_test.sh [--fault]"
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

design=(rtl/pkf_clock_gate.v rtl/pkf_window_stats.v)
name=rtl

# centre_words as a plain flop without reset, clocked like the rest of its stage
if [ "${1:-}" = "--fault" ]; then
    name=fault
    copy=build/checks/centre_reset/fault/rtl
    rm -rf $copy
    mkdir -p $copy
    cp "${design[@]}" $copy/
    design=($copy/pkf_clock_gate.v $copy/pkf_window_stats.v)
    sed -i -e "/^\s*centre_words  <= 32'd0;$/d" \
        -e "/^\s*centre_words  <= {centre_words\[15:0\], word_3};$/d" \
        -e "s/^\(\s*\)reg \[31:0\]  centre_words;$/&\n\1always @(posedge pipeline_clk)\n\1    centre_words <= {centre_words[15:0], word_3};/" \
        $copy/pkf_window_stats.v
    [ "$(grep -c 'centre_words *<=' $copy/pkf_window_stats.v)" -eq 1 ] \
        && grep -q "^ *always @(posedge pipeline_clk)$" $copy/pkf_window_stats.v \
        || fail "the fault was not planted in $copy/pkf_window_stats.v"
    echo "fault: centre_words is never reset in $copy"
elif [ $# -eq 1 ]; then
    fail "usage: scripts/centre_reset_test.sh [--fault]"
fi

run=build/checks/centre_reset/$name
mkdir -p $run

# build, without the notes on the models' specify blocks that Icarus skips
echo "centre reset test on the $([ $name = rtl ] && echo RTL || echo RTL with the fault)"
if ! iverilog -g2012 -s centre_reset_tb -o $run/sim tb/centre_reset_tb.sv "${design[@]}" \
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
echo "CENTRE RESET TEST PASS"
