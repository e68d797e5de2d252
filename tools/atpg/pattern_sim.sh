#!/bin/bash
# Serial scan pattern simulation at the pins with poppy: pattern_sim.sh NETLIST STIL WORK_DIR [RANGE]
set -euo pipefail

netlist=$1
stil=$2
work=$3
range=${4:-}
threads=${PATTERN_THREADS:-3}
lanes=${PATTERN_LANES:-12}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "PATTERN SIM FAIL: $1"
  exit 1
}

for file in "$netlist" "$stil"; do
  [ -f "$file" ] || fail "no file $file"
done
rm -rf "$work/vectors" "$work/batch"
mkdir -p "$work"

# cycle vectors, one file a lane
start=$(date +%s)
python3 scripts/atpg/check/stil_vectors.py "$stil" "$work/vectors" --lanes "$lanes" \
  ${range:+--patterns "$range"} ${PATTERN_FLIP:+--flip "$PATTERN_FLIP"} > "$work/vectors.log" 2>&1 \
  || { cat "$work/vectors.log"; fail "the STIL file could not be expanded"; }
tail -1 "$work/vectors.log"
echo "vectors: $(( $(date +%s) - start )) s"

# One build serves every lane. -nospecify turns the kit's timing checks off, so
# every cell has zero delay and the notifiers stay quiet.
start=$(date +%s)
poppy batch --plain --lanes "$work/vectors/lanes.txt" --out "$work/batch" -j "$threads" \
  scripts/atpg/check/pattern_tb.sv scripts/scan/bond_pad.v "$netlist" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  ${PATTERN_DEFINES:-} --top pattern_tb -nospecify -DFUNCTIONAL \
  --threads 1 --build-threads "$threads" --seed 1 > "$work/batch.log" 2>&1 || true
echo "simulation: $(( $(date +%s) - start )) s, $(grep -c . "$work/vectors/lanes.txt") lanes on $threads threads"

# A whole set must compare the divider bit at least once; a subset may have it masked.
whole=--divider
[ -z "$range" ] || whole=
python3 scripts/atpg/check/pattern_summary.py "$work/batch" "$work/vectors/lanes.txt" $whole
