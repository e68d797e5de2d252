# Sovite-TXBF 16-element chip at 140 MHz: DRC with the kit's extra rules, run alone (--only drc)
include = "signoff/sovite_txbf16_140.chip.toml"

[decks]
extra_rules = true
