# Sovite-TXBF chip sign-off, 12 elements
include = "signoff/sovite_txbf.chip.toml"

# Kit decks
# The kit's extra rules run on one core for over an hour at this die size; a release
# run of over 10,000 cells leaves them out as well, so every sign-off run does. They
# run on their own with signoff/sovite_txbf_extra_rules.toml.
[decks]
extra_rules = false

# REVISION and its neighbours on the RTL and every netlist, with this chip's layout code
[[extra_bench]]
top = "revision_tb"
files = ["tb/models/sram_fault_pkg.sv", "tb/models/sram_model.sv", "tests/bench/revision_tb.sv"]
defines = { EXPECT_LAYOUT_CODE = "1", EXPECT_METAL_REVISION = "0" }
plusargs = [""]
