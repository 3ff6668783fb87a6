#!/bin/bash
# usage: scripts/flush_case_test.sh [--expect-fail] CASE [RTL_DIRECTORY]
set -euo pipefail

usage="usage: scripts/flush_case_test.sh [--expect-fail] CASE [RTL_DIRECTORY]"

fail() {
    echo "FLUSH CASE TEST FAIL: $*"
    exit 1
}

expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
    expect_fail=1
    shift
fi
[ $# -ge 1 ] && [ $# -le 2 ] || fail "$usage"
case_name=$1
case $case_name in
    -* | "" | */* | .*) fail "$usage" ;;
esac

# the RTL folder is taken relative to the caller, then the run moves to the project root
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_directory=$(cd "${2:-$root/rtl}" 2> /dev/null && pwd) || fail "no RTL folder ${2:-rtl}"
cd "$root"
rtl_directory=$(realpath --relative-to=. "$rtl_directory")

for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# kit models, as the bench sees the macros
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

# the files of design.json, taken from the given folder
mapfile -t names < <(python3 -c 'import json, os; print("\n".join(os.path.basename(f) for f in json.load(open("design.json"))["files"]))')
[ ${#names[@]} -gt 0 ] || fail "design.json names no RTL files"
design=()
for file in "${names[@]}"; do
    [ -f "$rtl_directory/$file" ] || fail "$rtl_directory/$file is missing"
    design+=("$rtl_directory/$file")
done

for file in stimulus pixels peaks; do
    [ -f tests/cases/$case_name/$file.hex ] || fail "tests/cases/$case_name/$file.hex is missing"
done

tag=$(echo "$rtl_directory" | tr -c 'A-Za-z0-9_\n' '_')
run=build/checks/flush_case/$tag/$case_name
rm -rf $run
mkdir -p $run

# build, without the notes on the models' specify blocks that Icarus skips
echo "flush case $case_name on $rtl_directory$([ $expect_fail = 1 ] && echo ", expected to fail")"
if ! iverilog -g2012 -s whithorn_pkf_tb -o $run/sim tb/whithorn_pkf_tb.sv "${design[@]}" \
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
timeout 600 vvp -n $run/sim +test=$case_name +period_ns=7.2727 > $run/sim.log 2>&1 || status=$?
[ $status -ne 124 ] || fail "vvp timed out after 600 s, see $run/sim.log"
[ $status -eq 0 ] || { tail -20 $run/sim.log; fail "vvp ended with status $status"; }
grep -q '\$finish called' $run/sim.log || { tail -20 $run/sim.log; fail "the bench never reached \$finish"; }

# Assertion lines get the bench's cycle count at their clk edge. The bench's half
# period of 3.63635 ns is rounded to 3,636 ps, so edges come every 7,272 ps.
awk 'message != "" && /Time: / {
         for (field = 1; field <= NF; field++)
             if ($field == "Time:") time = $(field + 1)
         printf "%s (%s ps, cycle %d)\n", message, time, int(time / 7272) + 1
         message = ""
         next
     }
     message != "" { print message; message = "" }
     /^ERROR: / { message = $0 }
     END { if (message != "") print message }' $run/sim.log > $run/assertions.txt
bench_fail=$(grep '^BENCH FAIL' $run/sim.log || true)

# the memories are sized for the largest case, so short files are expected
readmem_note='WARNING: tb/whithorn_pkf_tb.sv:[0-9]*: \$readmemh(tests/cases/[a-z_]*/[a-z]*\.hex): Not enough words in the file for the requested range'

if [ $expect_fail = 0 ]; then
    grep -v -e '\$finish called' -e "$readmem_note" $run/sim.log || true
    if grep -v "$readmem_note" $run/sim.log | grep -Eqi 'error|warning|fatal|assert'; then
        fail "the simulation reported errors or warnings"
    fi
    [ "$(grep -v '\$finish called' $run/sim.log | tail -n 1)" = "BENCH PASS" ] && [ -z "$bench_fail" ] \
        || fail "no BENCH PASS in $run/sim.log"
    echo "FLUSH CASE TEST PASS"
    exit 0
fi

# the erratum shows as queue overflows and a peak that the model does not hold
cat $run/assertions.txt
[ -z "$bench_fail" ] || echo "$bench_fail"
grep -q '^BENCH PASS' $run/sim.log && fail "BENCH PASS on $case_name, the erratum did not show"
overflows=$(grep -c 'record engine: flush queue overflow' $run/assertions.txt || true)
[ "$overflows" -gt 0 ] || fail "no flush queue overflow assertion in $run/sim.log"
echo "$bench_fail" | grep -Eq "^BENCH FAIL $case_name: segment [0-9]+: peak (not found in the model|never received)" \
    || fail "the bench did not fail on a peak, see $run/sim.log"
echo "FLUSH CASE TEST PASS: $overflows flush queue overflows and a peak mismatch, as expected on this RTL"
