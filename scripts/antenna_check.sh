#!/bin/bash
# usage: scripts/antenna_check.sh GDS TOP OUTPUT_FOLDER [DEF]
set -euo pipefail

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "ANTENNA FAIL: usage: scripts/antenna_check.sh GDS TOP OUTPUT_FOLDER [DEF]"
    exit 1
fi

# klayout resolves a relative report path from the layout's folder, so every path is made absolute
gds=$(realpath -m "$1")
top=$2
mkdir -p "$3"
out=$(realpath "$3")
def=${4:+$(realpath -m "$4")}
summary=$out/antenna_check.txt
rm -f $summary $out/strict.drc $out/antenna.lyrdb $out/klayout.log $out/report.log

fail() {
    echo "ANTENNA FAIL: $*" | tee -a $summary
    exit 1
}

for tool in klayout python3 sed; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$gds" ] || fail "$gds is missing"
[ -z "$def" ] || [ -f "$def" ] || fail "$def is missing"

# Every layer's ratio counts as 0 once the metal up to that layer joins a
# diode or diffusion of more than 0.16 um2, and has_diode is held at 0, so a
# driver joined only on a higher metal no longer covers the lower ones.
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f $deck/antenna.drc ] || fail "$deck/antenna.drc is missing"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck'|" $deck/antenna.drc > $out/strict.drc

# A changed kit deck leaves sed quiet and the check lenient, so each edit is looked for.
grep -q "put('has_diode', 0)" $out/strict.drc || fail "the diode flag edit did not apply to $deck/antenna.drc"
grep -q '{ "d" => diode, var =>' $out/strict.drc || fail "the diode layer edit did not apply to $deck/antenna.drc"
grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $out/strict.drc || fail "the ratio edit did not apply to $deck/antenna.drc"
grep -q "^script_dir = '$deck'$" $out/strict.drc || fail "the rule folder edit did not apply to $deck/antenna.drc"

# deck run
threads=${THREADS:-8}
start=$(date +%s)
klayout -b -r $out/strict.drc -rd input=$gds -rd topcell=$top -rd report=$out/antenna.lyrdb -rd threads=$threads \
    > $out/klayout.log 2>&1 || fail "klayout exited with status $?, see $out/klayout.log"
echo "strict antenna deck on $top: $(( $(date +%s) - start )) s with $threads threads"

# klayout exits 0 even when it cannot write the report
if grep -q '^ERROR' $out/klayout.log; then
    fail "klayout reported an error, see $out/klayout.log"
fi
[ -s $out/antenna.lyrdb ] || fail "klayout wrote no report"

# judgement
status=0
python3 "$(dirname "$0")/antenna_report.py" $out/antenna.lyrdb $top $def > $summary 2> $out/report.log || status=$?
cat $summary
verdict=$(tail -n 1 $summary)
case $verdict in
    "ANTENNA PASS"*) [ $status -eq 0 ] || fail "the report reader gave a pass with status $status" ;;
    "ANTENNA FAIL"*) exit 1 ;;
    *) fail "the report reader stopped with status $status, see $out/report.log" ;;
esac
