#!/bin/bash
# Scan shift simulation of one netlist: usage scan_shift.sh NETLIST WORK_DIR MODEL_DIR
# SPARES_LIST and CHIP, where set, name the spare list and the chip's section in it.
set -euo pipefail

netlist=$1
work=$2
models=$3
threads=${DFT_THREADS:-2}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# netlist as a connection list
yosys -q -l "$work/read.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
  read_verilog $netlist
  hierarchy -top sovite_txbf
  write_json $work/netlist.json"

# chains from link_data[i] to elem_out[i], and the spare flops off them
spare_options=()
if [ -n "${SPARES_LIST:-}" ]; then
  spare_options=(--spares "$SPARES_LIST" --chip "${CHIP:-sovite_txbf}")
fi
python3 scripts/scan/trace_chains.py "$work/netlist.json" "${spare_options[@]}" \
  --include "$work/chains.svh" --list "$work/chains.txt" | tee "$work/trace.log"

# The netlist is compiled into the simulation, so every netlist gets its own build.
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module scan_shift_tb \
  -I"$work" -Mdir "$work/obj" -o scan_shift --output-split 20000 -j "$threads" -CFLAGS -O1 \
  scripts/scan/scan_shift_tb.sv "$models/cells.v" "$models/srams.v" scripts/scan/shift_cells.v \
  scripts/scan/bond_pad.v "$netlist" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
echo "build: $(( $(date +%s) - start )) s"

# three random start states
for seed in 1 2 3; do
  "$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+$seed > "$work/shift_$seed.log"
  if [ $seed -eq 1 ]; then
    grep "^chain" "$work/shift_$seed.log"
  fi
  grep "SCAN SHIFT" "$work/shift_$seed.log" | sed "s/^/seed $seed: /"
  grep -q "^SCAN SHIFT PASS" "$work/shift_$seed.log"
done
