#!/bin/bash
# Injected fault sample with poppy: pattern_sample.sh NETLIST STIL WORK_DIR SAMPLE_OPTIONS...
# (sample.py draw options: --fault-list F | --faults F --classes C, --seed S, --count N, --extra F)
set -euo pipefail

netlist=$1
stil=$2
work=$3
shift 3
threads=${PATTERN_THREADS:-3}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "PATTERN SAMPLE FAIL: $1"
  exit 1
}

for file in "$netlist" "$stil"; do
  [ -f "$file" ] || fail "no file $file"
done
rm -rf "$work"
mkdir -p "$work"

# sample, vectors of its patterns and the injected copy
start=$(date +%s)
python3 scripts/atpg/check/sample.py draw "$work" --stil "$stil" "$@" || fail "no sample"
python3 scripts/atpg/check/inject.py "$netlist" "$work/sample.txt" "$work/sample.v" || fail "injection"
echo "sample and injection: $(( $(date +%s) - start )) s"

# one build, a control lane (fault_select 0) for every pattern and a lane for every fault
start=$(date +%s)
poppy batch --plain --lanes "$work/lanes.txt" --out "$work/batch" -j "$threads" \
  scripts/atpg/check/pattern_tb.sv scripts/scan/bond_pad.v "$work/sample.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  --top pattern_tb -nospecify -DFUNCTIONAL -DFAULT_SELECT \
  --threads 1 --build-threads "$threads" --seed 1 > "$work/batch.log" 2>&1 || true
echo "simulation: $(( $(date +%s) - start )) s, $(grep -c . "$work/lanes.txt") lanes on $threads threads"

python3 scripts/atpg/check/sample.py judge "$work"
