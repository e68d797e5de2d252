# Sovite-TXBF

Sovite-TXBF is a motion-compensated sonar transmit beamformer and waveform
generator on one IHP SG13G2 chip, clocked at 117.5 MHz. A host loads waveforms,
a table of up to eight steered sectors, element positions and attitude samples
over a byte-wide link. On each trigger the chip plays the sectors one after
another. A delay engine extrapolates roll and pitch to each sector's firing
instant, rotates the steering vector with a CORDIC and gives every element its
own fractional delay, a four-tap interpolator and shading multiply serve one
element sample per core cycle, and each element leaves as a second-order
sigma-delta bitstream for the gate drivers. Sixteen chips on a common clock and
trigger drive one array, so the trigger-to-output latency and every decision of
the chip are fixed by construction. The chip is built with 12 elements (the
element count is the sizing parameter, 12 to 16 allowed), nine SRAMs, a 57-pad
ring, full scan in 8 chains and a March C- MBIST.

![Routed chip with pad ring and seal ring](doc/layout.png)

## Targets and results

Figures are from the whole sign-off run s3 (`runs/s3.rst`, recorded in
`runs/signoff.csv`) on the layout that `make final` and `make gds` build at commit
b3e12bd, unless the row names another source.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 117.5 MHz at the slow corner with 5% OCV, setup uncertainty 0.25 ns | setup +1.19 ns (func), +1.19 ns (mbist) | s3, slack |
| Hold at the fast corner, uncertainty 50 ps | +0.138 ns (func and mbist), +0.102 ns (shift) | s3, slack |
| Scan shift at 25 MHz | setup +1.56 ns, hold +0.102 ns | s3, slack |
| Link 50 MHz, input delay 9 ns | met | s3, slack and sdc |
| Element outputs, 7.7 ns into 8 pF against the 58.75 MHz forwarded clock | met | s3, slack |
| Readback, 27 ns into 10 pF against core_clk / 8 | met | s3, slack |
| Latency, synchronized trigger to element 0's first bit, at most 17 cycles, equal on every ping | 15 cycles on every ping, 32 trigger phases | s3, bench |
| Per-element rate at least 7.34 MS/s | 9.79 MS/s (117.5 MHz / 12) | s3, bench |
| Next sector's delay set within 128 cycles | 100 cycles | s3, bench |
| MBIST of all nine macros within 12,000 cycles | 10,260 cycles, one stuck bit in each macro fails only that macro | s3, bench |
| Full scan in 8 chains balanced within 2% | 952 to 953 flops (0.10%), shifted at the pins | `make scan-shift` on the s3 netlist |
| Static IR drop within 3% per rail | 0.29% (3.4 mV) | s3, ir |
| Electromigration within the technology LEF limits | every row of the current files judged, none over its limit (worst a Metal1 rail at 21% of its limit) | `make em-check` on s3 |
| Nothing added on the functional SRAM pins | no cell between any access register and its pin | `make check-sram-pins` on s3 |
| DRC and LVS clean | DRC: 1 marker open, GFil.g (global GatPoly density 14.1%, 15% required); LVS clean | s3, drc and lvs |
| About 32,000 cells, NUM_ELEM 12 to 16 set nearest it | 40,236 cells (37,271 logic) at 12 elements | s3, size; `runs/trial_synthesis.rst` |
| Core 1.3 times as high as wide, 53% starting utilization | 1,471.20 x 1,912.68 um at 53.0%, 56.0% after routing; die 2,212 x 2,653 um | `doc/floorplan.rst` |

## Status

The chip is not signed off. Run s3 ends SIGNOFF OPEN: every check passes in the
three modes at the slow, typical and fast corners except one DRC marker, the
global GatPoly density (GFil.g). The kit's I/O filler cells, about 15% of the
die, are dense in Activ and hold no GatPoly, and the fill already uses all free
front-end room with Activ at its own minimum. It stands in `signoff/pending` with its
figure. Wider filler cells in the rows (fill_8 and fill_4 beside fill_2 and fill_1)
gave 16.4% GatPoly and 35.7% Activ on a trial placement and are the planned fix;
they have not been through a whole run yet.

Mutants are caught at 90% over all modules and 95% in control logic. The
survivors, the reason each one cannot be seen at the ports or the test still
missing, and two weaknesses found by reasoning are listed in `runs/mutants.rst`.

The RTL was frozen at commit b50a2c4. From then on an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.
The outline is frozen with it (`flow/floorplan.tcl`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's function groups (lock, design, bench,
mutants, coverage), the model's self-checks, synthesis, the flow through
placement with its report checks, the equivalence proof of the placed netlist,
the early sign-off of the constraints and the floorplan check, in about six
minutes.

`make signoff` rebuilds everything from a clean checkout to the sealed and
filled GDS, runs the whole sign-off and then the project's own checks (floorplan
and scan targets, SRAM pins, TopMetal2 spacing, scan shift through every chain,
the four-state check of the outputs after reset, electromigration, each with the
bad input that must fail it). `make handoff` gathers the GDS, LEF, Liberty at
both corners, netlist, SPEF and the SDC of each mode in `build/handoff`.

`build/` may be a link to a cache folder; nothing in it is committed, and every
stage is rebuilt when the content of its inputs changes.

## Required tools

- `signoff`, the machine's sign-off command, which judges the design against
  `signoff/sovite_txbf.limits.toml`. Only its SIGNOFF PASS is sign-off.
- The team's synthesis, place-and-route, simulation and equivalence tools, named
  with their versions and the steps they run in `tools/README.rst`.
- OpenROAD (pictures, supply feed points, electromigration), KLayout (GDS
  stream-out, seal ring, fill, DRC), Verilator, Yosys and Python 3, and the IHP
  SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow platform under
  `$FLOW_HOME`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking and the
  derived sizes and margins.
- `doc/interface.rst`: ports, packets, registers, readback frames and the
  bit-exact arithmetic, enough to verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers
  each one.
- `doc/floorplan.rst`, `doc/pinmap.rst`, `doc/integration.rst`: floorplan
  derivation, package pin map and notes for chip integration.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that
  decided something.
