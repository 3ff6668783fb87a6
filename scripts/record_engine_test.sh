#!/bin/bash
# usage: scripts/record_engine_test.sh [RTL_DIR] [--expect-fail]
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
    echo "RECORD ENGINE TEST FAIL: $*"
    exit 1
}

usage="usage: scripts/record_engine_test.sh [RTL_DIR] [--expect-fail]"
rtl=
expect_fail=0
for argument in "$@"; do
    case "$argument" in
        --expect-fail) expect_fail=1 ;;
        -*) fail "$usage" ;;
        *)
            [ -z "$rtl" ] || fail "$usage"
            rtl=${argument%/}
            ;;
    esac
done
rtl=${rtl:-rtl}

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -d "$rtl" ] || fail "$rtl is not a directory"

# kit models of the clock gate and the record macro
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
design=(
    "$rtl/pkf_clock_gate.v"
    "$rtl/pkf_sram_2p_256x32.v"
    "$rtl/pkf_record_engine.v"
    "$rtl/pkf_merge_table.v"
    "$rtl/pkf_labeler.v"
)
for file in tb/record_engine_tb.sv "${design[@]}" "${models[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

run=build/checks/record_engine/$(echo "$rtl" | tr '/' '_')
mkdir -p $run

# build, without the notes on the models' specify blocks that Icarus skips
echo "record engine test on $rtl$([ $expect_fail -eq 1 ] && echo ', expected to fail' || true)"
if ! iverilog -g2012 -s record_engine_tb -o $run/sim tb/record_engine_tb.sv "${design[@]}" \
        "${models[@]}" > $run/build.log 2>&1; then
    grep -v 'sorry: ifnone with an edge-sensitive path' $run/build.log | tail -20
    fail "iverilog stopped, see $run/build.log"
fi
if grep -v 'sorry: ifnone with an edge-sensitive path' $run/build.log | grep -q .; then
    grep -v 'sorry: ifnone with an edge-sensitive path' $run/build.log | head -20
    fail "iverilog reported the lines above"
fi

# run, where a time-out or a crash fails in both modes
status=0
timeout 300 vvp -n $run/sim +period_ns=7.2727 > $run/sim.log 2>&1 || status=$?
[ $status -ne 124 ] || fail "vvp timed out after 300 s, see $run/sim.log"
[ $status -eq 0 ] || { tail -20 $run/sim.log; fail "vvp ended with status $status, see $run/sim.log"; }
verdict=$(tail -n 2 $run/sim.log | head -n 1)
case "$verdict" in
    "BENCH PASS" | "BENCH FAIL record_engine: "*) ;;
    *) tail -20 $run/sim.log; fail "the bench did not reach its verdict, see $run/sim.log" ;;
esac
grep '^record_engine: ' $run/sim.log

overflow='record engine: flush queue overflow'
errors=$(grep -ci 'error\|warning' $run/sim.log || true)
overflows=$(grep -c "$overflow" $run/sim.log || true)
bench_failures=$(grep -c '^BENCH FAIL' $run/sim.log || true)

if [ $expect_fail -eq 0 ]; then
    grep -i 'error\|warning\|^BENCH FAIL' $run/sim.log | head -40 || true
    [ "$errors" -eq 0 ] || fail "the simulation reported $errors error or warning lines"
    [ "$verdict" = "BENCH PASS" ] && [ "$bench_failures" -eq 0 ] || fail "no BENCH PASS in $run/sim.log"
    echo "RECORD ENGINE TEST PASS"
else
    # each assertion message is followed by its time and scope
    grep -A1 "$overflow" $run/sim.log | grep -v '^--$' | head -12 || true
    grep '^BENCH FAIL' $run/sim.log || true
    echo "$overflows flush queue overflow assertions, $errors error or warning lines, $bench_failures BENCH FAIL lines"
    [ "$overflows" -gt 0 ] || [ "$bench_failures" -gt 0 ] || fail "the bench passes on $rtl, expected a failure"
    echo "RECORD ENGINE TEST PASS: the bench fails on $rtl as expected"
fi
