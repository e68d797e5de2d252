# Generic-gate netlist of the RTL, for simulations with unit delays
#
# GENERIC_OUT=OUT.v GENERIC_DEFINES="N=V .." GENERIC_SOURCES="RTL_FILES.." \
#   yosys -c scripts/generic_netlist.tcl
#
# The kit cells that the RTL instantiates (pads, clock gate, clock and reset
# multiplexers, tie cells) and the SRAM macros stay black boxes. The rest is flattened
# and mapped to two-input gates, multiplexers and plain registers with or without an
# asynchronous reset or set, which tests/bench/unit_delay_cells.sv models with delays.
yosys -import

foreach name {GENERIC_OUT GENERIC_DEFINES GENERIC_SOURCES} {
  if {![info exists ::env($name)]} {
    puts stderr "generic_netlist: FAIL $name is not set"
    exit 1
  }
}
set out $::env(GENERIC_OUT)
set defines {}
foreach define $::env(GENERIC_DEFINES) {
  lappend defines -D $define
}
set sources $::env(GENERIC_SOURCES)

# black boxes with the kit cells' and macros' ports
read_verilog -sv -lib tb/models/kit_cells.sv tests/bench/tie_cells.sv
read_verilog -sv -lib tests/bench/macro_stubs.v
read_slang --ignore-assertions {*}$defines --top sovite_txbf {*}$sources
hierarchy -top sovite_txbf
synth -flatten -top sovite_txbf -noabc
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_N_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 -cell {$_DFF_NN0_} 01
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
opt_clean -purge
stat
write_verilog -noattr -noexpr $out
