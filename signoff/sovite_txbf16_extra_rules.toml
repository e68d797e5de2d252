# Sovite-TXBF 16-element derivative: DRC with the kit's extra rules, run alone (--only drc)
include = "signoff/sovite_txbf16.chip.toml"

[decks]
extra_rules = true
