current_design sovite_txbf
create_clock -name core_clk -period 8.510000229 [get_ports {core_clk}]
set_case_analysis 1 [get_pins {load_slew10383/X}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
