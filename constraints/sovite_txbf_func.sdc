# Sovite-TXBF functional mode

# chip figures
# The core period, the trigger window and the crossing bound are each chip's own.
# Its configuration (signoff/CHIP.chip.toml, [vars]) holds them; sign-off hands them
# to every mode, and make hands the same values to synthesis, layout and the
# project's timing scripts. Every clock and budget below that follows the core
# clock is derived from them.
foreach figure {TXBF_CORE_PERIOD_NS TXBF_TRIGGER_NS TXBF_CROSSING_NS} {
  if {![info exists ::env($figure)]} {
    error "$figure is not set: it comes from the chip's configuration"
  }
}

# core clock
create_clock -name core_clk -period $::env(TXBF_CORE_PERIOD_NS) [get_ports core_clk]

# Modulator clock. The gate in u_mod_gate opens on every second core cycle, so the
# clock is created on its output with those edges and the port paths need no multicycle.
set mod_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_mod_gate*]
create_generated_clock -name mod_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins -of_objects $mod_gate -filter "direction == output"]

# Readback launch clock. The gate in u_rb_gate opens one core cycle in eight, two cycles
# after rb_clk rises, so rb_data is launched two core periods after the rb_clk edge.
set rb_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_rb_gate*]
create_generated_clock -name rb_gclk -source [get_ports core_clk] -edges {5 6 21} \
  [get_pins -of_objects $rb_gate -filter "direction == output"]

# link clock
create_clock -name link_clk -period 20.0 [get_ports link_clk]

# forwarded element clock
# The divider samples the modulator gate enable on the falling core edge, so elem_clk
# rises half a core cycle before each mod_clk edge.
create_generated_clock -name elem_clk -source [get_ports core_clk] -edges {4 6 8} [get_ports elem_clk]

# forwarded readback clock
create_generated_clock -name rb_clk -source [get_ports core_clk] -edges {1 9 17} [get_ports rb_clk]

# functional mode
# Test mode and scan enable are strapped low in the application.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sovite_txbf_common.sdc]

# chip reset
# rst_n is asserted asynchronously and released through one synchronizer for each
# clock. Its paths are bounded to the crossing limit, and removal is left to the
# synchronizers.
set_max_delay $::env(TXBF_CROSSING_NS) -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan data pins
# The scan flops' Liberty checks setup and hold at SCD whatever SCE holds, but scan
# data is taken only while scan_en is high, and this mode holds it low. The checks
# are switched off once the layout has swapped in the scan flops, so that the
# chains, which cross clocks and start at the link pads, are timed in the shift
# mode alone.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"]
if {[llength $scan_flops]} {
  # scan chains, timed in the shift mode alone
  set_disable_timing -from CLK -to SCD $scan_flops
}

# link inputs
# Every port sits on a pad, so its budget counts from the clock edge at the clock's
# own pad, as the board sees it, and the tree latency stays inside the paths.
set_input_delay -clock link_clk -max 9.0 [get_ports {link_data[*] link_valid}]
set_input_delay -clock link_clk -min 0.0 [get_ports {link_data[*] link_valid}]

# trigger
# The board launches the trigger from the common clock, so its window is half the
# core period (the chip's trigger figure).
set_input_delay -clock core_clk -max $::env(TXBF_TRIGGER_NS) [get_ports trig]
set_input_delay -clock core_clk -min 0.0 [get_ports trig]

# element outputs
set_output_delay -clock elem_clk -max 7.7 [get_ports {elem_out[*]}]
set_output_delay -clock elem_clk -min 0.0 [get_ports {elem_out[*]}]

# readback outputs
set_output_delay -clock rb_clk -max 27.0 [get_ports {rb_data[*]}]
set_output_delay -clock rb_clk -min 0.0 [get_ports {rb_data[*]}]

# link and core crossings
# The link FIFO's Gray pointers, the core-ready flag and the overflow toggle cross
# through two-flop synchronizers, and the FIFO words are read only after their write
# pointer has crossed. Each path is bounded below one core period, so pointer bits
# cannot skew by a whole capture cycle.
set_max_delay $::env(TXBF_CROSSING_NS) -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay $::env(TXBF_CROSSING_NS) -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
