# Sovite-TXBF chip sign-off, 16 elements at 140 MHz
include = "signoff/sovite_txbf16_140.chip.toml"

# Kit decks
# As for the 117.5 MHz chips, the extra rules run on their own with
# signoff/sovite_txbf16_140_extra_rules.toml.
[decks]
extra_rules = false
