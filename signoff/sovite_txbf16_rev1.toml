# Sovite-TXBF 16-element derivative, metal revision 1: the rehearsed metal-only ECO
# of eco/rev1 (make eco ECO=rev1 CHIP=sovite_txbf16), judged against the same limits.
# It runs on the release 1.5 layout, at commit a440ad7, and not on later layouts.
include = ["signoff/sovite_txbf16.limits.toml", "signoff/txbf_common.toml"]
name = "sovite_txbf16_rev1"
design = "build/sovite_txbf16/eco/rev1/design.json"

[vars]
synth = "build/sovite_txbf16/eco/rev1/synth"
layout = "build/sovite_txbf16/eco/rev1/pnr"
gds = "build/sovite_txbf16/eco/rev1/gds"
base = "build/sovite_txbf16/pnr"
core_period_ns = "8.51"
trigger_ns = "4.25"
crossing_ns = "8.0"

# The netlist that the ECO layout must equal is the synthesis of the patched RTL.
[files]
synth = "$synth/sovite_txbf.v"
def = "$layout/6_final.def"
gds = "$gds/sovite_txbf.gds"

[power]
sources.VDD = [["TopMetal1", 1934.0, 1450.0], ["TopMetal1", 329.0, 1423.0], ["TopMetal2", 1300.0, 2392.0], ["TopMetal2", 1300.0, 329.0]]
sources.VSS = [["TopMetal1", 1918.0, 1270.0], ["TopMetal1", 345.0, 1169.0], ["TopMetal2", 960.0, 2376.0], ["TopMetal2", 960.0, 345.0]]

# A metal-only change keeps every cell and fill cell where it stands, the pins and
# the outline, and leaves the two top metals of the grid as they were.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal revision 1 changes the connections of Metal1 to Metal5 and their vias only"

[decks]
extra_rules = false

# REVISION on the patched RTL and the ECO netlist: 0x0211
[[extra_bench]]
top = "revision_tb"
files = ["build/sovite_txbf16/eco/rev1/src/tb/models/sram_fault_pkg.sv", "build/sovite_txbf16/eco/rev1/src/tb/models/sram_model.sv",
         "build/sovite_txbf16/eco/rev1/src/tests/bench/revision_tb.sv"]
defines = { EXPECT_LAYOUT_CODE = "2" }
plusargs = [""]
