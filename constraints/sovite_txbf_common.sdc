# Board drivers and loads, on-chip variation and clock uncertainty, for every mode

# board drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# board loads
set_load 8.0 [get_ports {elem_out[*] elem_clk}]
set_load 10.0 [get_ports {rb_data[*] rb_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clock uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
