# Sovite-TXBF 12-element chip: DRC with the kit's extra rules, run alone (--only drc)
include = "signoff/sovite_txbf.chip.toml"

[decks]
extra_rules = true
