#!/bin/sh
# Unit testbenches of the sector sequencer, delay engine and CORDIC
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/rtl-seq/unit}
here=$root/tests/unit/seq
rtl=$root/rtl
mkdir -p "$out"

# ELEMENTS=12 or 14 builds against a copy of the package with that element count
package=$rtl/txbf_pkg.sv
if [ -n "$ELEMENTS" ]; then
  package=$out/txbf_pkg.sv
  sed "s/\(localparam int NUM_ELEM *= \)[0-9]*;/\1$ELEMENTS;/" "$rtl/txbf_pkg.sv" >"$package"
  grep -q "NUM_ELEM *= $ELEMENTS;" "$package" || { echo "cannot set NUM_ELEM to $ELEMENTS"; exit 1; }
fi

python3 "$here/engine_vectors.py" --out "$out/vectors" ${ELEMENTS:+--elements $ELEMENTS}

build() {
  top=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-INITIALDLY -Wno-IMPLICITSTATIC \
    --top-module "$top" -Mdir "$out/obj_$top" -o "$top" "$@" >"$out/$top.build.log" 2>&1 || {
    cat "$out/$top.build.log"
    exit 1
  }
}

build cordic_tb "$rtl/cordic.sv" "$here/cordic_tb.sv"
build engine_tb "$package" "$rtl/cordic.sv" "$rtl/delay_engine.sv" "$here/engine_tb.sv"
build seq_tb "$package" "$rtl/sector_seq.sv" "$here/seq_tb.sv"

status=0
for top in cordic_tb engine_tb seq_tb; do
  "$out/obj_$top/$top" +vectors="$out/vectors" +verilator+error+limit+100 >"$out/$top.log" 2>&1 || status=1
  grep -E "PASS|FAIL|Error|Fatal" "$out/$top.log" | head -20
done
exit $status
