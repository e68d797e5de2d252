# Sovite-TXBF chip sign-off, 16-element derivative
include = "signoff/sovite_txbf16.chip.toml"

# Kit decks
# As for the 12-element chip, the extra rules run on their own with
# signoff/sovite_txbf16_extra_rules.toml.
[decks]
extra_rules = false
