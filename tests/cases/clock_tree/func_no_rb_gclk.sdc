# Functional constraints with the readback gate's clock left out
source [file join [file dirname [info script]] ../../../constraints/sovite_txbf_func.sdc]
delete_generated_clock [get_clocks rb_gclk]
