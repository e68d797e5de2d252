#!/bin/bash
# One redundancy proof: eqcheck of WORK/in/net.v against WORK/in/tied.v
set -u
work=$(cd "$1" && pwd -P) || exit 5
wall=$2
test_pins=$3
shift 3

# A budget of 0 would let the proof run without end.
if ! awk -v wall="$wall" 'BEGIN { exit !(wall > 0) }'; then
  echo "proof_tool.sh: wall budget $wall, not a positive number" >&2
  exit 5
fi

# held: the capture of the scan protocol. free: test_mode and scan_en free too,
# which tells a true redundancy from one that only the held test pins make.
case $test_pins in
  held) constants="constants: {scan_en: 0, test_mode: 1}" ;;
  free) constants="" ;;
  *) echo "proof_tool.sh: test pins $test_pins, not held or free" >&2; exit 5 ;;
esac

cp "$(dirname "$0")/proof_pads.lib" "$work/in/proof_pads.lib"
libraries="'in/proof_pads.lib'"
for library in "$@"; do
  libraries="$libraries, '$library'"
done

# Registers, latches and clock gates are paired by name, so the loaded state is
# free and equal on both sides. Each one's next state, clock and clear are
# compared, and so are the outputs and the macros' input pins.
# The stuck-at model has no glitches, so the pulse guard (control_rule) is off.
# With the test pins free it refused a proof over a data pin that might pulse.
ring_cells="sg13g2_Corner, sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss"
for width in 200 400 1000 2000 4000 10000; do
  ring_cells="$ring_cells, sg13g2_Filler$width"
done
cat > "$work/job.yaml" <<JOB
input_paths: ['in/net.v', 'in/tied.v']
verilog_design1_top: 'sovite_txbf'
verilog_design2_top: 'sovite_txbf'
liberty_files: [$libraries]
registers: paired
clock: [core_clk, link_clk]
control_rule: off
$constants
ignored_cells: [$ring_cells]
threads: 1
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB

rm -f "$work/report.json"
start=$(date +%s%N)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s%N)" 'BEGIN { printf "%.1f", (end - start) / 1e9 }')

verdict=none
rss=-
if [ -f "$work/report.json" ]; then
  read -r verdict rss < <(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
print(report.get("verdict") or "none", (report.get("resources") or {}).get("peak_rss_mb", "-"))
' "$work/report.json")
fi
printf 'proof tool eqcheck exit %s verdict %s seconds %s rss_mb %s\n' "$status" "$verdict" "$seconds" "$rss"
exit $status
