# Sovite-TXBF memory BIST

source [file join [file dirname [info script]] sovite_txbf_func.sdc]

# BIST enable
# Every macro's A_BIST_EN comes straight from its wrapper's enable register. Holding
# that register at 1 times the BIST port paths alone, with the functional pins idle.
set bist_enable_nets [get_nets -of_objects [get_pins -hierarchical */A_BIST_EN]]
set_case_analysis 1 [get_pins -of_objects $bist_enable_nets -filter "direction == output"]
