#!/usr/bin/env bash
# Functional pattern of one chip with poppy: good machine, STIL, fault runs and credits
#
# usage: tools/atpg/functional_run.sh NETLIST OUT CHIP STROBES [all|smoke]
#   STROBES             strobe table of scripts/atpg/functional/strobe_windows.py, which
#                       also gives the period the pattern runs at
#   FUNCTIONAL_THREADS  rows run side by side (4)
#   FUNCTIONAL_TIMEOUT  seconds a fault run may take (600)

set -u -o pipefail

netlist=$1
out=$2
chip=$3
strobes=$4
scope=${5:-all}
threads=${FUNCTIONAL_THREADS:-4}
timeout=${FUNCTIONAL_TIMEOUT:-600}
here=scripts/atpg/functional
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "FUNCTIONAL PATTERN FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$strobes" ] || fail "no strobe table $strobes"
command -v poppy > /dev/null || fail "poppy is not on PATH"
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
cp "$strobes" "$out/strobes.txt" || fail "cannot copy $strobes"
period=$(awk '$1 == "period_ns" {print $2}' "$out/strobes.txt")
[ -n "$period" ] || fail "no period in $strobes"
start=$(date +%s)

# Inputs change 1 ns after the rising core_clk edge. The simulation has no delays, so
# it samples the outputs 1 ns before the next edge, after the falling edge that moves
# elem_clk; the STIL strobes each group inside its own window instead.
input_ns=1
sample_ns=$(python3 -c "print(round($period - 1.0, 3))")

# simulator file lists: the kit's models where they lie, timing checks off
files() {
  printf '%s\n' "$here/functional_tb.sv" scripts/scan/bond_pad.v "$1" \
    "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "-v $kit/sg13g2_io/verilog/sg13g2_io.v" \
    "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
}
files "$netlist" > "$out/good.f"

sim() {
  poppy sim -f "$1" --top functional_tb -nospecify -DFUNCTIONAL "${@:3}" --threads "$threads" \
    --build-threads "$threads" --seed 1 --cache "$out/cache" > "$2" 2>&1
}

# stimulus and good machine
python3 $here/stimulus.py --netlist "$netlist" --period "$period" --out "$out/stimulus.txt" \
  | tee "$out/stimulus.log" || fail "stimulus"
python3 $here/stil.py stimulus --stimulus "$out/stimulus.txt" --mem "$out/stimulus.mem" > /dev/null \
  || fail "stimulus vectors"
cycles=$(grep -c '^[01]' "$out/stimulus.txt")
trigger=$(sed -n 's/.* trigger \([0-9]*\)$/\1/p' "$out/stimulus.txt" | head -1)

step=$(date +%s)
sim "$out/good.f" "$out/record.log" +vectors="$out/stimulus.mem" +cycles="$cycles" \
  +record="$out/response.txt" +period_ns="$period" +input_ns="$input_ns" +strobe_ns="$sample_ns"
grep -q '^FUNCTIONAL PASS' "$out/record.log" || fail "good machine run, see $out/record.log"
echo "good machine recorded: $cycles cycles in $(( $(date +%s) - step )) s"

python3 $here/stil.py write --stimulus "$out/stimulus.txt" --response "$out/response.txt" --chip "$chip" \
  --netlist "$netlist" --input-ns "$input_ns" --strobes "$out/strobes.txt" --out "$out/functional.stil" \
  | tee "$out/stil.log" || fail "STIL"

# Every later run is driven from the STIL's own vectors.
python3 $here/stil.py read --stil "$out/functional.stil" --stimulus "$out/stimulus.txt" --mem "$out/vectors.mem" \
  --frames "$out/frames.txt" --args "$out/run_args.txt" > /dev/null || fail "STIL read"
run_args=$(cat "$out/run_args.txt")

step=$(date +%s)
sim "$out/good.f" "$out/good.log" $run_args
grep -q '^FUNCTIONAL PASS' "$out/good.log" || fail "good machine against the STIL, see $out/good.log"
grep '^functional:' "$out/good.log"
echo "good machine against the STIL: pass in $(( $(date +%s) - step )) s"

# faults
python3 $here/sites.py "$netlist" --faults "$out/faults_all.txt" --sites "$out/sites_all.txt" \
  | tee "$out/sites.log" || fail "fault sites"
if [ "$scope" = smoke ]; then
  # every mux input and every 25th macro pin fault
  awk '/^#/ || $4 == "mux" || $1 % 25 == 0' "$out/sites_all.txt" > "$out/sites.txt"
else
  cp "$out/sites_all.txt" "$out/sites.txt"
fi
awk '!/^#/ {print $1, $2, $3}' "$out/sites.txt" > "$out/faults.txt"
python3 scripts/atpg/check/inject.py "$netlist" "$out/faults.txt" "$out/faulty.v" > "$out/inject.log" 2>&1 \
  || fail "fault injection, see $out/inject.log"
files "$out/faulty.v" > "$out/faulty.f"

{
  echo "+fault=0 $run_args"
  awk '!/^#/ {print "+fault=" $1 " +stop"}' "$out/sites.txt" | sed "s|\$| $run_args|"
} > "$out/lanes.txt"
step=$(date +%s)
rm -rf "$out/faults"
poppy batch --plain --lanes "$out/lanes.txt" --out "$out/faults" -j "$threads" --timeout "$timeout" \
  -f "$out/faulty.f" --top functional_tb -nospecify -DFUNCTIONAL -DFAULT_SELECT --seed 1 \
  > "$out/faults.log" 2>&1
tail -1 "$out/faults.log"
fault_seconds=$(( $(date +%s) - step ))
echo "fault runs: $(( $(wc -l < "$out/lanes.txt") - 1 )) faults in $fault_seconds s at $threads threads"

compared=$(sed -n 's/.* \([0-9]*\) compared bits.*/\1/p' "$out/stil.log")
frames=$(grep -c . "$out/frames.txt")
python3 $here/credits.py collect --sites "$out/sites.txt" --runs "$out/faults" --credits "$out/credits.txt" \
  --summary "$out/summary.txt" --chip "$chip" \
  --stats cycles="$cycles" compared_bits="$compared" frames="$frames" period_ns="$period" trigger="$trigger" \
  || fail "credits"
python3 $here/credits.py check --sites "$out/sites.txt" --runs "$out/faults" --credits "$out/credits.txt" \
  || fail "credit check"
{
  echo
  echo "fault runs     $fault_seconds s at $threads threads"
  echo "total          $(( $(date +%s) - start )) s"
} >> "$out/summary.txt"
cat "$out/summary.txt"
echo "FUNCTIONAL PATTERN PASS"
