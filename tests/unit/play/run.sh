#!/bin/sh
# Unit testbenches of the playback datapath
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/rtl-play/unit}
here=$root/tests/unit/play
rtl=${RTL:-$root/rtl}
mkdir -p "$out"

# ELEMENTS=12 or 14 builds against a copy of the package with that element count
package=$rtl/txbf_pkg.sv
if [ -n "$ELEMENTS" ]; then
  package=$out/txbf_pkg.sv
  sed "s/\(localparam int NUM_ELEM *= \)[0-9]*;/\1$ELEMENTS;/" "$rtl/txbf_pkg.sv" >"$package"
  grep -q "NUM_ELEM *= $ELEMENTS;" "$package" || { echo "cannot set NUM_ELEM to $ELEMENTS"; exit 1; }
fi

python3 "$here/play_vectors.py" --out "$out/vectors" ${ELEMENTS:+--elements $ELEMENTS}

build() {
  top=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-INITIALDLY -Wno-IMPLICITSTATIC -Wno-MULTIDRIVEN \
    --top-module "$top" -Mdir "$out/obj_$top" -o "$top" "$@" >"$out/$top.build.log" 2>&1 || {
    cat "$out/$top.build.log"
    exit 1
  }
}

clocks="$here/cell_models.sv $rtl/clk_gate.sv $rtl/clk_mux.sv $rtl/reset_sync.sv $rtl/clk_rst.sv"

build interp_tb "$package" "$rtl/interp.sv" "$here/interp_tb.sv"
build sdm_tb "$package" $clocks "$rtl/sdm_modulator.sv" "$rtl/sdm_array.sv" "$here/sdm_tb.sv"
build play_tb "$package" $clocks "$root/tb/models/sram_fault_pkg.sv" "$root/tb/models/sram_model.sv" \
  "$rtl/wave_bank.sv" "$rtl/play_ctrl.sv" "$rtl/sample_window.sv" "$rtl/interp.sv" \
  "$rtl/sdm_modulator.sv" "$rtl/sdm_array.sv" "$here/play_tb.sv"
build core_tb "$package" $clocks "$root/tb/models/sram_fault_pkg.sv" "$root/tb/models/sram_model.sv" \
  "$rtl/sync_2ff.sv" "$rtl/link_rx.sv" "$rtl/pkt_rx.sv" "$rtl/rev_pair.sv" "$rtl/cfg_regs.sv" "$rtl/sector_seq.sv" \
  "$rtl/cordic.sv" "$rtl/delay_engine.sv" "$rtl/elem_table.sv" "$rtl/wave_bank.sv" "$rtl/mbist.sv" \
  "$rtl/play_ctrl.sv" "$rtl/sample_window.sv" "$rtl/interp.sv" "$rtl/sdm_modulator.sv" "$rtl/sdm_array.sv" \
  "$rtl/readback.sv" "$rtl/txbf_core.sv" "$here/core_tb.sv"

status=0
for top in interp_tb sdm_tb play_tb core_tb; do
  "$out/obj_$top/$top" +vectors="$out/vectors" +verilator+error+limit+100 >"$out/$top.log" 2>&1 || status=1
  grep -E "Error|Fatal" "$out/$top.log" | head -10
  # a testbench passes only by saying so
  grep -E "^(PASS|FAIL)" "$out/$top.log" || echo "FAIL $top: no result"
  grep -q "^PASS" "$out/$top.log" || status=1
done
exit $status
