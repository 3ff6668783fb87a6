#!/bin/bash
# usage: scripts/reset_sim.sh rtl | NETLIST | --fault
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
    echo "RESET CHECK FAIL: $*"
    exit 1
}

[ $# -eq 1 ] || fail "usage: scripts/reset_sim.sh rtl | NETLIST | --fault"
for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# kit models
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_models=(
    "$cells/sg13g2_udp.v"
    "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for model in "$cells/sg13g2_stdcell.v" "${kit_models[@]}"; do
    [ -f "$model" ] || fail "$model is missing"
done

# Every flip-flop gets 100 ps from clock to Q in a derived copy of the cell
# models. With zero delay, a flop behind a clock gate or clock buffer can
# see the new Q of its driver in the same time step and lose a bit.
models=${CHECKS_OUT:-build/checks}/models
mkdir -p $models
flop_lines=$(grep -c '^\s*ihp_dff[a-z0-9_]* (int_fwire_IQ,' "$cells/sg13g2_stdcell.v" || true)
sed -E 's/^(\s*)(ihp_dff[a-z0-9_]*) \(int_fwire_IQ,/\1\2 #0.1 (int_fwire_IQ,/' \
    "$cells/sg13g2_stdcell.v" > $models/sg13g2_stdcell_q.v.$$
delayed_lines=$(grep -c '^\s*ihp_dff[a-z0-9_]* #0.1 (int_fwire_IQ,' $models/sg13g2_stdcell_q.v.$$ || true)
[ "$flop_lines" -gt 0 ] && [ "$flop_lines" -eq "$delayed_lines" ] \
    || fail "flip-flop outputs in $cells/sg13g2_stdcell.v not recognised"
mv $models/sg13g2_stdcell_q.v.$$ $models/sg13g2_stdcell_q.v

rtl_files() {
    python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("RESET_DESIGN", "design.json")))["files"]))'
}

# design under test
case "$1" in
    rtl)
        name=rtl
        mapfile -t design < <(rtl_files)
        label="the RTL of ${RESET_DESIGN:-design.json}"
        ;;
    --fault)
        # the queue count of the peak queue loses its reset in a copy of the RTL
        name=fault
        copy=build/checks/reset/fault/rtl
        rm -rf $copy
        mkdir -p $copy
        design=()
        for file in $(rtl_files); do
            cp "$file" $copy/
            design+=("$copy/$(basename "$file")")
        done
        before=$(wc -l < $copy/pkf_peak_queue.v)
        sed -i "/^\s*queue_count\s*<= 4'd0;$/d" $copy/pkf_peak_queue.v
        after=$(wc -l < $copy/pkf_peak_queue.v)
        [ $((before - after)) -eq 1 ] || fail "the fault was not planted in $copy/pkf_peak_queue.v"
        echo "fault: the reset of u_peak_queue.queue_count is removed in $copy"
        label="the RTL with the fault"
        ;;
    *)
        [ -f "$1" ] || fail "netlist $1 is missing"
        name=$(basename "$1" .v)
        design=("$1")
        label=$1
        ;;
esac

run=${CHECKS_OUT:-build/checks}/reset/$name
mkdir -p $run

# build, without the notes on the models' specify blocks that Icarus skips
echo "reset check on $label"
start=$(date +%s)
if ! iverilog -g2012 -s reset_xcheck_tb -o $run/sim tb/reset_xcheck_tb.v "${design[@]}" \
        $models/sg13g2_stdcell_q.v "${kit_models[@]}" > $run/build.log 2>&1; then
    grep -v 'sorry: ifnone with an edge-sensitive path' $run/build.log | tail -20
    fail "iverilog stopped, see $run/build.log"
fi
if grep -v 'sorry: ifnone with an edge-sensitive path' $run/build.log | grep -q .; then
    grep -v 'sorry: ifnone with an edge-sensitive path' $run/build.log | head -20
    fail "iverilog reported the lines above"
fi

# run
status=0
timeout 1800 vvp -n $run/sim > $run/sim.log 2>&1 || status=$?
grep -v '^VCD\|\$finish called' $run/sim.log || true
[ $status -eq 0 ] || fail "vvp ended with status $status"
echo "$(( $(date +%s) - start )) s"

if grep -qi 'error\|warning' $run/sim.log; then
    fail "the simulation reported errors or warnings"
fi
case "$(grep '^RESET CHECK' $run/sim.log || true)" in
    "RESET CHECK PASS")
        ;;
    "RESET CHECK FAIL"*)
        exit 1
        ;;
    *)
        fail "no verdict in $run/sim.log"
        ;;
esac
