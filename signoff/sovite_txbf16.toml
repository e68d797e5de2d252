# Sovite-TXBF chip sign-off, 16-element derivative
include = "signoff/sovite_txbf16.chip.toml"

# Kit decks
# As for the 12-element chip, the extra rules run on their own with
# signoff/sovite_txbf16_extra_rules.toml.
[decks]
extra_rules = false

# REVISION and its neighbours on the RTL and every netlist, with this chip's layout code
[[extra_bench]]
top = "revision_tb"
files = ["tb/models/sram_fault_pkg.sv", "tb/models/sram_model.sv", "tests/bench/revision_tb.sv"]
defines = { EXPECT_LAYOUT_CODE = "2", EXPECT_METAL_REVISION = "0" }
plusargs = [""]
