#!/bin/bash
# usage: scripts/record_engine_proof.sh [RTL_DIR] [--expect-fail]
set -euo pipefail

cd "$(dirname "$0")/.."

usage="usage: scripts/record_engine_proof.sh [RTL_DIR] [--expect-fail]"

fail() {
    echo "PROOF FAIL: $*"
    exit 1
}

rtl=rtl
expect_fail=0
for argument in "$@"; do
    case $argument in
        --expect-fail) expect_fail=1 ;;
        -*) fail "$usage" ;;
        *) rtl=$argument ;;
    esac
done

for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2 timeout realpath; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in pkf_record_engine.v pkf_labeler.v pkf_merge_table.v; do
    [ -f $rtl/$file ] || fail "$rtl/$file is missing"
done

config=eco/formal/record_engine.sby
export RTL_DIR=$(realpath $rtl)
prefix=build/formal/$(echo "$rtl" | tr -c 'A-Za-z0-9.\n' '_')
mkdir -p build/formal

# the source line of a property, from the harness or the RTL
property() {
    local path=eco/formal/$1
    [ -f $path ] || path=$rtl/$1
    sed -n "$2p" $path 2> /dev/null | sed 's/^ *//' || true
}

# The cover task shows that every forwarding case is reached. Release 1.1 never starts a
# flush four cycles behind one of the same record, so it is run on a candidate fix only.
tasks="queue_bound record_order record_cover flush_arrival"
[ $expect_fail -eq 0 ] || tasks="queue_bound record_order flush_arrival"

echo "record engine proofs on $rtl"

status=0
queue_counterexample=0
for task in $tasks; do
    work=${prefix}_$task
    log=$work.log

    # at most two solver processes, and sby stops each task at its own timeout
    timeout 1200 sby -f --prefix $prefix -j 2 $config $task > $log 2>&1 || true

    mode=$(sby --dumpcfg $config $task | awk '$1 == "mode" { print $2 }')
    depth=$(sby --dumpcfg $config $task | awk '$1 == "depth" { print $2 }')
    result=$(awk 'NR == 1 { print $1 }' $work/status 2> /dev/null || true)
    [ -n "$result" ] || result=ERROR
    seconds=$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$/\1/p' $log | tail -n 1)

    case $mode/$result in
        prove/PASS) note="k-induction closed" ;;
        bmc/PASS) note="no failure up to the depth, bounded" ;;
        cover/PASS) note="$(grep -c 'Reached cover statement' $log || true) covers reached" ;;
        cover/FAIL) note="covers unreached" ;;
        */FAIL) note="counterexample" ;;
        *) note="not decided" ;;
    esac

    if [ "$result" = PASS ]; then
        echo "PROOF PASS $task: $mode, depth $depth, $note, ${seconds:-?} s"
    else
        echo "PROOF FAIL $task: $mode, depth $depth, $result, $note, ${seconds:-?} s, see $log"
    fi

    # each failed property with its shortest counterexample, step 0 being the reset
    while read -r file line step; do
        text=$(property $file $line)
        echo "    step $step ($((step + 1)) cycles): $text ($file:$line)"
        if [[ $task == queue_bound && ( $text == queue_bound:* || $text == queue_overflow:* ) ]]; then
            queue_counterexample=1
        fi
    done < <(sed -n 's/.*summary:   failed assertion .* at \([A-Za-z_0-9]*\.s\?v\):\([0-9]*\)\..* step \([0-9]*\)$/\1 \2 \3/p' $log \
        | sort -k3,3n | awk '!seen[$1 " " $2]++')

    # properties that the induction step could not close
    while read -r file line; do
        echo "    induction step fails: $(property $file $line) ($file:$line)"
    done < <(sed -n 's/.*summary:   failed assertion .* at \([A-Za-z_0-9]*\.s\?v\):\([0-9]*\)\.[0-9-]*\.[0-9]*$/\1 \2/p' $log | sort -u)

    while read -r file line; do
        echo "    unreached: $(property $file $line) ($file:$line)"
    done < <(sed -n 's/.*Unreached cover statement at .*: \([A-Za-z_0-9]*\.s\?v\):\([0-9]*\)\..*/\1 \2/p' $log | sort -u)

    if [ $expect_fail -eq 1 ] && [ $task = queue_bound ]; then
        [ "$result" = FAIL ] || status=1
    else
        [ "$result" = PASS ] || status=1
    fi
done

if [ $expect_fail -eq 1 ]; then
    [ $queue_counterexample -eq 1 ] || fail "no counterexample of the queue bound on $rtl"
    [ $status -eq 0 ] || fail "a task other than the queue bound did not pass on $rtl"
    echo "PROOF PASS: the queue bound fails on $rtl as expected, and the other tasks pass"
    exit 0
fi

[ $status -eq 0 ] || fail "not every task passed on $rtl"
echo "PROOF PASS: every task passed on $rtl"
