#!/bin/bash
# usage: scripts/scan_shift.sh NETLIST.v|DATABASE.odb CHAIN_REPORT [--fault]
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
    echo "SCAN CHECK FAIL: $*"
    exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: scripts/scan_shift.sh NETLIST.v|DATABASE.odb CHAIN_REPORT [--fault]"
source_file=$1
report=$2
fault=${3:-}
[ -z "$fault" ] || [ "$fault" = "--fault" ] || fail "unknown option $fault"
for tool in iverilog vvp awk timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$source_file" ] || fail "$source_file is missing"
[ -f "$report" ] || fail "chain report $report is missing"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

name=$(basename "$source_file")
name=${name%.*}
[ -z "$fault" ] || name=fault
run=${CHECKS_OUT:-build/checks}/scan/$name
mkdir -p $run
rm -f $run/sim $run/sim.log $run/build.log $run/scan_chains.vh $run/fault.v
start=$(date +%s)

# netlist
if [[ "$source_file" == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad is not on PATH"
    netlist=$run/$(basename "$source_file" .odb).v
    printf 'read_db %s\nwrite_verilog %s\n' "$source_file" "$netlist" > $run/write_netlist.tcl
    openroad -exit -no_init $run/write_netlist.tcl > $run/write_netlist.log 2>&1 \
        || fail "openroad could not write the netlist, see $run/write_netlist.log"
    [ -s "$netlist" ] || fail "openroad wrote no netlist"
else
    netlist=$source_file
fi

# The fault swaps the scan inputs of two flops in a copy of the netlist.
if [ -n "$fault" ]; then
    scan_pins=$(grep -c '\.SCD(' "$netlist" || true)
    [ "$scan_pins" -ge 6000 ] || fail "$netlist has $scan_pins scan inputs"
    awk -v one=2000 -v two=6000 '
        function net_of(line) {
            match(line, /\.SCD\([^()]*\)/)
            return substr(line, RSTART + 5, RLENGTH - 6)
        }
        NR == FNR {
            if ($0 ~ /\.SCD\(/ && ++count == one) first = net_of($0)
            if ($0 ~ /\.SCD\(/ && count == two) second = net_of($0)
            next
        }
        /\.SCD\(/ {
            seen++
            if (seen == one) sub(/\.SCD\([^()]*\)/, ".SCD(" second ")")
            if (seen == two) sub(/\.SCD\([^()]*\)/, ".SCD(" first ")")
        }
        { print }
    ' "$netlist" "$netlist" > $run/fault.v
    cmp -s "$netlist" $run/fault.v && fail "the fault was not planted"
    echo "fault: scan inputs 2000 and 6000 of $netlist are swapped in $run/fault.v"
    diff "$netlist" $run/fault.v | grep '^[<>]' || true
    netlist=$run/fault.v
fi

# chains from the flow's report, header then one line a chain
awk -v include=$run/scan_chains.vh -v margin=64 '
    function stop(message) {
        print "SCAN CHECK FAIL: " FILENAME ": " message
        failed = 1
        exit 1
    }
    NR == 1 {
        if ($0 != "chain domain length first last") stop("unexpected header " $0)
        next
    }
    NF == 0 { next }
    {
        if (NF != 5 || $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ || $3 == 0) stop("unparsed line " FNR ": " $0)
        if ($1 in length_of) stop("chain " $1 " listed twice")
        length_of[$1] = $3
        first[$1] = $4
        last[$1] = $5
        gsub(/\\/, "", first[$1])
        gsub(/\\/, "", last[$1])
        if ($1 + 1 > chains) chains = $1 + 1
        if ($3 > longest) longest = $3
    }
    END {
        if (failed) exit 1
        if (chains != 24) stop("chains 0 to " chains - 1 " listed, 24 expected")
        for (chain = 0; chain < chains; chain++)
            if (!(chain in length_of)) stop("chain " chain " missing")
        print "localparam CHAINS = " chains ";" > include
        print "localparam CYCLES = " longest + margin ";" > include
        print "integer chain_length [0:CHAINS-1];" > include
        print "wire [CHAINS-1:0] first_q;" > include
        print "wire [CHAINS-1:0] last_q;" > include
        print "initial begin" > include
        for (chain = 0; chain < chains; chain++)
            print "    chain_length[" chain "] = " length_of[chain] ";" > include
        print "end" > include
        for (chain = 0; chain < chains; chain++) {
            print "assign first_q[" chain "] = dut.\\" first[chain] " .Q;" > include
            print "assign last_q[" chain "] = dut.\\" last[chain] " .Q;" > include
        }
    }
' "$report" || exit 1

# Every flip-flop gets 100 ps from clock to Q in a derived copy of the cell
# models. With zero delay, a flop behind a clock gate or clock buffer can
# see the new Q of its driver in the same time step and lose a bit.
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
models=${CHECKS_OUT:-build/checks}/models
mkdir -p $models
flop_lines=$(grep -c '^\s*ihp_dff[a-z0-9_]* (int_fwire_IQ,' "$cells/sg13g2_stdcell.v" || true)
sed -E 's/^(\s*)(ihp_dff[a-z0-9_]*) \(int_fwire_IQ,/\1\2 #0.1 (int_fwire_IQ,/' \
    "$cells/sg13g2_stdcell.v" > $models/sg13g2_stdcell_q.v.$$
delayed_lines=$(grep -c '^\s*ihp_dff[a-z0-9_]* #0.1 (int_fwire_IQ,' $models/sg13g2_stdcell_q.v.$$ || true)
[ "$flop_lines" -gt 0 ] && [ "$flop_lines" -eq "$delayed_lines" ] \
    || fail "flip-flop outputs in $cells/sg13g2_stdcell.v not recognised"
mv $models/sg13g2_stdcell_q.v.$$ $models/sg13g2_stdcell_q.v

# build, without the notes on the models' specify blocks that Icarus skips
echo "scan check on $netlist with $report"
if ! iverilog -g2012 -s scan_shift_tb -I $run -o $run/sim tb/scan_shift_tb.v "$netlist" \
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
grep -v '\$finish called' $run/sim.log || true
[ $status -eq 0 ] || fail "vvp ended with status $status"
echo "$(( $(date +%s) - start )) s"

if grep -qi 'error\|warning' $run/sim.log; then
    fail "the simulation reported errors or warnings"
fi
case "$(grep '^SCAN CHECK \(PASS\|FAIL\)$\|^SCAN CHECK FAIL[,:]' $run/sim.log || true)" in
    "SCAN CHECK PASS")
        ;;
    "SCAN CHECK FAIL"*)
        exit 1
        ;;
    *)
        fail "no verdict in $run/sim.log"
        ;;
esac
