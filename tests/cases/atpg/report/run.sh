#!/bin/bash
# Bad cases of the fault report check, each one edit of the good report
set -u

work=${1:?usage: run.sh WORK_DIR}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
mkdir -p "$work"
failures=0

expect() {
  local name=$1 status=$2 phrase=$3 edit=$4
  sed -e "$edit" "$here/good_report.txt" > "$work/$name.txt"
  python3 "$root/scripts/atpg/check/report_check.py" "$work/$name.txt" > "$work/$name.log" 2>&1
  local got=$?
  if [ $got -ne "$status" ] || ! grep -q "$phrase" "$work/$name.log"; then
    echo "case $name: FAIL: exit $got, $(tail -n 1 "$work/$name.log")"
    failures=$((failures + 1))
  else
    echo "case $name: exit $got as expected"
  fi
}

expect good 0 "^REPORT CHECK PASS" 's/^x$//'
expect no_spare_line 1 "^REPORT CHECK FAIL: no spare cells line" '/^spare cells:/d'
expect no_revision_line 1 "^REPORT CHECK FAIL: no revision cells line" '/^revision cells:/d'
expect spare_detected 1 "^REPORT CHECK FAIL: spare faults outside TI and UU" \
  's/^spare cells: \(.*\): TI 600, UU 400$/spare cells: \1: DT 1, TI 599, UU 400/'
expect spare_sum 1 "do not add up" 's/^spare cells: \(.*\): TI 600, UU 400$/spare cells: \1: TI 600, UU 300/'
expect no_rerun 1 "^REPORT CHECK FAIL: no classes before and after the rerun" '/^aborted searches rerun at/d'
expect rerun_lost 1 "^REPORT CHECK FAIL: the rerun table holds" 's/^UD               55           40$/UD               55           30/'
expect low_coverage 1 "^REPORT CHECK FAIL: test coverage 94.99% < 95%" 's/^TEST COVERAGE 99.37$/TEST COVERAGE 94.99/'

if [ $failures -ne 0 ]; then
  echo "REPORT CHECK SELFTEST FAIL: $failures case(s)"
  exit 1
fi
echo "REPORT CHECK SELFTEST PASS"
