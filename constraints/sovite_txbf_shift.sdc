# Sovite-TXBF scan shift and capture

# tester clock
# The link domain runs on core_clk through the test clock mux, and the clock gates
# pass every edge while scan_en is high, so one clock reaches every register.
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# test mode
# The tester holds test_mode high for the whole scan session. It selects core_clk at
# the link clock mux, the scan outputs at elem_out[7:0] and the reset bypass.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] sovite_txbf_common.sdc]

# scan inputs and tester controls
set_input_delay -clock core_clk -max 10.0 [get_ports {link_data[*] link_valid trig scan_en}]
set_input_delay -clock core_clk -min 0.0 [get_ports {link_data[*] link_valid trig scan_en}]

# chip reset
# Test mode bypasses the reset synchronizers, so the pad drives every register's
# reset pin. The tester drives rst_n on its input timing like any other pin, which
# times recovery and removal against core_clk.
set_input_delay -clock core_clk -max 10.0 [get_ports rst_n]
set_input_delay -clock core_clk -min 0.0 [get_ports rst_n]

# scan outputs and the other output pads
# The forwarded clock pads carry their dividers' scan flops here, so they get the same
# tester budget as the data pads.
set_output_delay -clock core_clk -max 10.0 [get_ports {elem_out[*] elem_clk rb_data[*] rb_clk}]
set_output_delay -clock core_clk -min 0.0 [get_ports {elem_out[*] elem_clk rb_data[*] rb_clk}]
