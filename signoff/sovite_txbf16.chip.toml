# Sovite-TXBF 16-element derivative: design, build folders and supply feed points
include = ["signoff/sovite_txbf16.limits.toml", "signoff/txbf_common.toml"]
name = "sovite_txbf16"
design = "designs/sovite_txbf16.json"

# Synthesis, layout and GDS folders, so that another build can be judged with
# -D synth=DIR -D layout=DIR -D gds=DIR
[vars]
synth = "build/sovite_txbf16/synth"
layout = "build/sovite_txbf16/pnr"
gds = "build/sovite_txbf16/gds"

# Clock figures, handed to every mode's constraints and by make to synthesis and layout:
# the core period in func and mbist, the trigger window (half the core period, as
# the board launches the trigger from the common clock) and the crossing bound
# (under one core period)
core_period_ns = "8.51"
trigger_ns = "4.25"
crossing_ns = "8.0"

# Layout step: the ECO sizes up the buffer above each late clock leaf (1) or
# leaves the tree as clock tree synthesis built it (0). From release 1.5 the
# spare clusters leave late leaves at the end of the modulator clock's branch
# and in the register tree, past the 0.2 ns skew target without the step.
late_leaf_sizing = "1"

[files]
synth = "$synth/sovite_txbf.v"
def = "$layout/6_final.def"
gds = "$gds/sovite_txbf.gds"

# Core supply pads, where the ring meets each pad's straps (scripts/supply_feeds.tcl)
[power]
sources.VDD = [["TopMetal1", 1934.0, 1450.0], ["TopMetal1", 329.0, 1423.0], ["TopMetal2", 1300.0, 2392.0], ["TopMetal2", 1300.0, 329.0]]
sources.VSS = [["TopMetal1", 1918.0, 1270.0], ["TopMetal1", 345.0, 1169.0], ["TopMetal2", 960.0, 2376.0], ["TopMetal2", 960.0, 345.0]]
