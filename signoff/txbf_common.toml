# Sovite-TXBF sign-off settings that both chips share: corners, modes, macros, kit
# views, port budgets beyond the limits, crossings and scan
patience = 3

# Kit corners, with the pad ring's Liberty beside the cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
# Each mode hands the chip's clock figures ([vars] in signoff/CHIP.chip.toml) to the
# constraints, which derive every core-clock period and budget from them.
[[mode]]
name = "func"
sdc = ["constraints/sovite_txbf_func.sdc"]
vars = { TXBF_CORE_PERIOD_NS = "$core_period_ns", TXBF_TRIGGER_NS = "$trigger_ns", TXBF_CROSSING_NS = "$crossing_ns" }

[[mode]]
name = "shift"
sdc = ["constraints/sovite_txbf_shift.sdc"]
vars = { TXBF_CORE_PERIOD_NS = "$core_period_ns", TXBF_TRIGGER_NS = "$trigger_ns", TXBF_CROSSING_NS = "$crossing_ns" }

[[mode]]
name = "mbist"
sdc = ["constraints/sovite_txbf_mbist.sdc"]
vars = { TXBF_CORE_PERIOD_NS = "$core_period_ns", TXBF_TRIGGER_NS = "$trigger_ns", TXBF_CROSSING_NS = "$crossing_ns" }

# Waveform banks and element table
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Kit views with the pad ring added
# The kit's lists hold the standard cells alone, so a whole run could not read the
# pads, corners, pad fillers and bond pads of the routed layout.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
  "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
  "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
]

# Forwarded clock pads while scanning
# In test mode each of these pads carries its divider's scan flop, so the tester
# strobes it like the scan outputs on elem_out, 10 ns before the next shift edge.
[[timing.port]]
name = ["elem_clk", "rb_clk"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Chip reset while scanning
# Test mode bypasses the reset synchronizers, so the tester times rst_n like its
# other inputs, within 10 ns of the shift clock edge.
[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]

# Output pads against the board loads
[[timing.macro_pin]]
name = ["u_pad_elem_out*/pad", "u_pad_elem_clk/pad", "u_pad_rb_data*/pad", "u_pad_rb_clk/pad"]
reason = "the 8 pF and 10 pF board loads exceed the pads' own Liberty limits, while their delay tables reach 30 pF"

# Link crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.wr_gray_q*", "u_core.u_link_rx.rd_gray_q*"]
reason = "Gray-coded FIFO pointers, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_rx.storage_q*"]
reason = "FIFO words, read on core_clk only after the write pointer that covers them has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clk_rst.u_core_reset_sync.stage_2_q"]
reason = "core-ready level, so the link accepts no byte while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.overflow_toggle_q"]
reason = "FIFO overflow toggle, turned into a core pulse after its synchronizer"

# Chip reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously, released through one synchronizer for each clock; the packet path takes the core reset through one more core_clk register"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every register's reset from the pad"

# Trigger
[[crossing]]
scheme = "synchroniser"
from = ["trig"]
modes = ["func", "mbist"]
reason = "board trigger, timed against core_clk and sampled twice in case a board misses the window"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts where a chain passes between clock edges or domains; they sit on the scan path only"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, their chains and the chain ends at the element output muxes are added by the layout flow"
