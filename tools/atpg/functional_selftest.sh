#!/usr/bin/env bash
# Bad cases of the functional pattern checks, on the results of tools/atpg/functional_run.sh
# usage: tools/atpg/functional_selftest.sh OUT

set -u -o pipefail

out=$(cd "$1" && pwd) || { echo "FUNCTIONAL SELFTEST FAIL: no folder $1"; exit 1; }
threads=${FUNCTIONAL_THREADS:-4}
here=scripts/atpg/functional
cases=tests/cases/atpg/functional
bad=$out/selftest

fail() {
  echo "FUNCTIONAL SELFTEST FAIL: $*"
  exit 1
}

for file in functional.stil stimulus.txt strobes.txt good.f faulty.f sites_all.txt; do
  [ -f "$out/$file" ] || fail "no $out/$file; run tools/atpg/functional_run.sh first"
done
rm -rf "$bad"
mkdir -p "$bad"

# flipped expected bit
read -r word offset port < <(grep -v '^#' $cases/flip_expected.txt)
[ "$word" = flip ] || fail "$cases/flip_expected.txt not understood"
trigger=$(sed -n 's/.* trigger \([0-9]*\)$/\1/p' "$out/stimulus.txt" | head -1)
flipped=$(python3 $here/stil.py flip --stil "$out/functional.stil" --out "$bad/flipped.stil" \
  --cycle $(( trigger + offset )) --port "$port") || fail "cannot flip a bit"
cycle=${flipped##* }
python3 $here/stil.py read --stil "$bad/flipped.stil" --mem "$bad/flipped.mem" --frames "$bad/frames.txt" \
  --args "$bad/flipped_args.txt" > /dev/null || fail "flipped STIL read"
poppy sim -f "$out/good.f" --top functional_tb -nospecify -DFUNCTIONAL $(cat "$bad/flipped_args.txt") \
  --threads "$threads" --build-threads "$threads" --seed 1 --cache "$out/cache" > "$bad/flipped.log" 2>&1
if ! grep -qxF "FUNCTIONAL FAIL: first miscompare at cycle $cycle on $port" "$bad/flipped.log"; then
  fail "the good machine did not miscompare on the flipped $port at cycle $cycle (see $bad/flipped.log)"
fi
echo "flipped expected bit: $port at cycle $cycle fails the good machine"

# unknown good machine output
# One compared bit of the recorded response is made unknown, and the STIL writer must refuse it.
awk -v cycle=$(( trigger + offset )) 'BEGIN { line = -1 } !/^frame/ { line++ } \
  line == cycle && !/^frame/ { $0 = substr($0, 1, 15) "x" substr($0, 17) } { print }' \
  "$out/response.txt" > "$bad/unknown_response.txt"
if python3 $here/stil.py write --stimulus "$out/stimulus.txt" --response "$bad/unknown_response.txt" \
     --chip selftest --netlist none --input-ns 1 --strobes "$out/strobes.txt" --out "$bad/unknown.stil" \
     > "$bad/unknown.log" 2>&1; then
  fail "the STIL writer takes a good machine response with an unknown compared bit"
fi
grep -q '^STIL FAIL: the good machine shows 1 unknown compared bits' "$bad/unknown.log" \
  || fail "the STIL writer failed for another reason (see $bad/unknown.log)"
echo "unknown good machine output: elem_out[0] at cycle $(( trigger + offset )) refused by the STIL writer"

# false credit
read -r word site value rest < <(grep -v '^#' $cases/false_credit.txt)
[ "$word" = credit ] || fail "$cases/false_credit.txt not understood"
awk -v site="$site" -v value="$value" '/^#/ || ($2 == site && $3 == value)' "$out/sites_all.txt" > "$bad/sites.txt"
[ "$(grep -vc '^#' "$bad/sites.txt")" = 1 ] || fail "$site SA$value is not a fault site of this chip"
id=$(awk '!/^#/ {print $1}' "$bad/sites.txt")
echo "+fault=$id +stop $(cat "$out/run_args.txt")" > "$bad/lanes.txt"
poppy batch --plain --lanes "$bad/lanes.txt" --out "$bad/runs" -j 1 -f "$out/faulty.f" --top functional_tb \
  -nospecify -DFUNCTIONAL -DFAULT_SELECT --seed 1 > "$bad/runs.log" 2>&1
{ echo "# false credit"; grep -v '^#' $cases/false_credit.txt; } > "$bad/false_credits.txt"
{ echo "# true credit"; echo "credit $site $value none - -"; } > "$bad/true_credits.txt"
python3 $here/credits.py check --sites "$bad/sites.txt" --runs "$bad/runs" --credits "$bad/true_credits.txt" \
  > "$bad/true_check.log" || fail "the credit check refuses the true line (see $bad/true_check.log)"
if python3 $here/credits.py check --sites "$bad/sites.txt" --runs "$bad/runs" --credits "$bad/false_credits.txt" \
     > "$bad/false_check.log"; then
  fail "the credit check accepts a credit that its run does not show"
fi
grep -q '^CREDIT CHECK FAIL' "$bad/false_check.log" || fail "no verdict from the credit check"
echo "false credit: $site SA$value refused by the credit check"
echo "FUNCTIONAL SELFTEST PASS"
