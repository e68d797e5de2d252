# Sovite-TXBF chip sign-off, 16 elements at 140 MHz
include = "signoff/sovite_txbf16_140.chip.toml"

# Kit decks
# As for the 117.5 MHz chips, the extra rules run on their own with
# signoff/sovite_txbf16_140_extra_rules.toml.
[decks]
extra_rules = false

# REVISION and its neighbours on the RTL and every netlist, with this chip's layout code
[[extra_bench]]
top = "revision_tb"
files = ["tb/models/sram_fault_pkg.sv", "tb/models/sram_model.sv", "tests/bench/revision_tb.sv"]
defines = { EXPECT_LAYOUT_CODE = "3", EXPECT_METAL_REVISION = "0" }
plusargs = [""]
