#!/bin/bash
# Self-test of the test generation engine: known answers and inputs that must fail
set -u

build=${1:?usage: run.sh BUILD_DIR}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
mkdir -p "$build"
build=$(cd "$build" && pwd)
failures=0

fail() {
  echo "case $1: FAIL: $2"
  failures=$((failures + 1))
}

# Build
if ! g++ -O2 -std=c++17 -pthread -o "$build/atpg" "$root"/scripts/atpg/engine/*.cpp 2> "$build/compile.log"; then
  echo "ENGINE SELFTEST FAIL: the engine does not compile (see $build/compile.log)"
  exit 1
fi

# Known answers, and the same result at one and at two threads
for threads in 1 2; do
  out="$build/known_$threads"
  rm -rf "$out"
  timeout 60 "$build/atpg" "$here/known" "$out" --seed 3 --threads $threads --time-limit 30 > "$out.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ "$(tail -n 1 "$out.log")" != "ATPG PASS" ]; then
    fail known "exit $status at $threads threads: $(tail -n 1 "$out.log")"
    continue
  fi
  while read -r fault class note; do
    case "$fault" in '#'*|'') continue ;; esac
    line=$(grep "^class $fault " "$out/classes.txt")
    if [ -z "$line" ]; then
      fail known "no class for $fault"
      continue
    fi
    read -r _ _ got_class got_pattern got_note <<< "$line"
    [ "$got_class" = "$class" ] || fail known "$fault is $got_class, expected $class"
    [ "$note" = "-" ] || [ "$got_note" = "$note" ] || fail known "$fault decided by $got_note, expected $note"
    case "$class" in
      DT|DC) [[ "$got_pattern" =~ ^[0-9]+$ ]] || fail known "$fault has no pattern" ;;
    esac
  done < "$here/known/expected.txt"
  # The toggle captures on the falling edge from the first flop's new value (trig)
  bad=$(awk '$1 == "pattern" { kind = $3 } kind == "capture" && $1 == "load" && $2 == 1 { load = $3 }
             kind == "capture" && $1 == "pi" && $2 == "trig" { trig = $3 }
             kind == "capture" && $1 == "unload" && $2 == 1 { if ($3 != (load + trig) % 2) bad++ }
             END { print bad + 0 }' "$out/patterns.txt")
  [ "$bad" = 0 ] || fail known "falling-edge toggle wrong in $bad capture patterns"

  # Chain test streams: chain 0 shows its scan-in three cycles later, and chain 1's
  # falling-edge flop shows the bit driven in the same cycle
  bad=$(awk '$1 == "stream_in" { feed[$2] = $3 } $1 == "stream_out" { seen[$2] = $3 }
             END {
               delay[0] = 3; delay[1] = 0
               for (c = 0; c < 2; c++) {
                 if (!(c in feed) || !(c in seen) || length(feed[c]) != length(seen[c]) || seen[c] !~ /^X+[01]+$/) { bad++; continue }
                 for (t = 1; t <= length(seen[c]); t++) {
                   bit = substr(seen[c], t, 1)
                   if (bit != "X" && bit != substr(feed[c], t - delay[c], 1)) bad++
                 }
               }
               print bad + 0
             }' "$out/patterns.txt")
  [ "$bad" = 0 ] || fail known "chain test streams wrong in $bad places"
  grep -q "^load \|^unload " <(sed -n '/^pattern 0 /,/^pattern 1 /p' "$out/patterns.txt") &&
    fail known "the chain test has load or unload records"
done
if [ -f "$build/known_1/patterns.txt" ] && ! cmp -s "$build/known_1/patterns.txt" "$build/known_2/patterns.txt"; then
  fail known "patterns differ between one and two threads"
fi
if [ -f "$build/known_1/classes.txt" ] && ! cmp -s "$build/known_1/classes.txt" "$build/known_2/classes.txt"; then
  fail known "classes differ between one and two threads"
fi

# Rerun of aborted searches: with a first limit of 0 backtracks every search that
# needs one aborts, and the rerun must end each of them in the class of the normal run
out="$build/known_rerun"
rm -rf "$out"
timeout 60 "$build/atpg" "$here/known" "$out" --seed 3 --threads 2 --time-limit 30 --backtracks 0 \
  --rerun-backtracks 1000 > "$out.log" 2>&1
if [ "$(tail -n 1 "$out.log")" != "ATPG PASS" ]; then
  fail rerun "$(tail -n 1 "$out.log")"
elif [ -f "$build/known_2/classes.txt" ]; then
  reruns=$(grep -c '^rerun ' "$out/rerun.txt")
  [ "$reruns" -gt 0 ] || fail rerun "no search aborted at 0 backtracks, so the rerun was not exercised"
  grep '^rerun ' "$out/rerun.txt" | awk '$3 != "UD" || $4 !~ /^podem-abort/' | grep -q . &&
    fail rerun "a rerun fault was not an aborted UD before the rerun"
  diff <(grep '^class' "$build/known_2/classes.txt" | cut -d' ' -f2,3) \
       <(grep '^class' "$out/classes.txt" | cut -d' ' -f2,3) > "$out.diff" ||
    fail rerun "classes after the rerun differ from the normal run (see $out.diff)"
  echo "rerun: $reruns aborted searches at 0 backtracks end as in the normal run"
fi
timeout 10 "$build/atpg" "$here/known" "$out.bad" --seed 3 --threads 1 --time-limit 30 --backtracks 100 \
  --rerun-backtracks 100 > "$out.bad.log" 2>&1
[[ "$(tail -n 1 "$out.bad.log")" == "ATPG FAIL: the rerun limit must be above"* ]] ||
  fail rerun "a rerun limit at the first limit was taken"

# Inputs that must fail, each a small edit of the known model
must_fail() {
  local name=$1 phrase=$2 edit=$3 limit=${4:-30}
  local dir="$build/$name"
  rm -rf "$dir" "$dir.out"
  mkdir -p "$dir"
  sed -e "$edit" "$here/known/model.txt" > "$dir/model.txt"
  cp "$here/known/faults.txt" "$dir/faults.txt"
  if cmp -s "$dir/model.txt" "$here/known/model.txt" && [ "$name" != timeout ]; then
    fail "$name" "the edit changed nothing"
    return
  fi
  timeout 60 "$build/atpg" "$dir" "$dir.out" --seed 3 --threads 2 --time-limit "$limit" > "$dir.log" 2>&1
  local status=$?
  local last
  last=$(tail -n 1 "$dir.log")
  if [ $status -eq 124 ]; then
    fail "$name" "the engine hung"
  elif [ $status -ne 1 ]; then
    fail "$name" "exit $status, expected 1"
  elif [[ "$last" != "ATPG FAIL: "*"$phrase"* ]]; then
    fail "$name" "last line '$last' does not name '$phrase'"
  fi
}

must_fail xsource "does not come from a macro output" 's/^node 42 or 40 41$/node 42 xor 40 99\nnode 99 ppi/'
must_fail xchain "unknown" 's/^node 30 buf 15$/node 30 and 15 99\nnode 99 ppi/'
must_fail badop "unknown op" 's/^node 45 not 44$/node 45 inv 44/'
must_fail dangling "dangling node" 's/^node 45 not 44$/node 45 not 999/'
must_fail loop "loop" 's/^node 45 not 44$/node 45 not 49/'
must_fail truncated "missing" 's/^ff 1 \(.*\) clk=21 .*/ff 1 \1 clk=21/'
must_fail timeout "time limit" 's/x/x/' 0

if [ $failures -ne 0 ]; then
  echo "ENGINE SELFTEST FAIL: $failures check(s) failed"
  exit 1
fi
echo "ENGINE SELFTEST PASS"
