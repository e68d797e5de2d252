#!/bin/bash
# Lint the control RTL and run its unit testbenches in Verilator with the kit's cell and SRAM models.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl-ctrl/unit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=$root/rtl
bench=$root/tests/unit/ctrl
mkdir -p "$build"

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
)
cells=("$rtl/txbf_pkg.sv" "$rtl/clk_gate.sv" "$rtl/clk_mux.sv" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/rev_pair.sv")

# kit models are not ours to lint; disable iff on the synchronized reset is intended
cat > "$build/waivers.vlt" <<WAIVERS
\`verilator_config
lint_off -rule SPECIFYIGN
lint_off -file "$kit/*"
lint_off -rule UNUSEDPARAM -file "*/txbf_pkg.sv"
lint_off -rule SYNCASYNCNET -file "*/clk_rst.sv"
lint_off -rule SYNCASYNCNET -file "*/sync_2ff.sv"
WAIVERS

# lint
for top in clk_rst link_rx pkt_rx cfg_regs readback mbist wave_bank elem_table; do
  verilator --lint-only --quiet -Wall -DFUNCTIONAL --timescale 1ns/10ps "$build/waivers.vlt" \
    --top-module "$top" "${cells[@]}" "$rtl/$top.sv" "${models[@]}"
  echo "lint $top: clean"
done

# testbenches
run_bench() {
  local top=$1
  shift
  verilator --binary --quiet --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --timescale 1ns/10ps -Mdir "$build/$top" --top-module "$top" \
    "${cells[@]}" "$@" "${models[@]}" > "$build/$top.build.log" 2>&1 \
    || { tail -20 "$build/$top.build.log"; return 1; }
  "$build/$top/V$top" +verilator+error+limit+100 > "$build/$top.log" 2>&1 || true
  grep -E "PASS|Error|Fatal|MBIST:" "$build/$top.log" || true
  grep -q "$top: PASS" "$build/$top.log"
}

run_bench clk_rst_tb "$rtl/clk_rst.sv" "$bench/clk_rst_tb.sv"
run_bench link_pkt_tb "$rtl/link_rx.sv" "$rtl/pkt_rx.sv" "$bench/link_pkt_tb.sv"
run_bench cfg_readback_tb "$rtl/clk_rst.sv" "$rtl/cfg_regs.sv" "$rtl/readback.sv" "$bench/cfg_readback_tb.sv"
run_bench mbist_tb "$rtl/mbist.sv" "$rtl/wave_bank.sv" "$rtl/elem_table.sv" "$bench/mbist_tb.sv"
