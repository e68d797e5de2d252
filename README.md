# Sovite-TXBF

Sovite-TXBF is a motion-compensated sonar transmit beamformer and waveform
generator on one IHP SG13G2 chip, clocked at 117.5 MHz. A host loads waveforms,
a table of up to eight steered sectors, element positions and attitude samples
over a byte-wide link. On each trigger the chip plays the sectors one after
another. A delay engine extrapolates roll and pitch to each sector's firing
instant, rotates the steering vector with a CORDIC and gives every element its
own fractional delay, a four-tap interpolator and shading multiply serve one
element sample per core cycle, and each element leaves as a second-order
sigma-delta bitstream for the gate drivers. The chips of an array share one
clock and trigger, so the trigger-to-output latency and every decision of the
chip are fixed by construction. The chip is built with 12 elements (the element
count is the sizing parameter, 12 to 16 allowed), so an array of 256 elements
takes 22 chips. It has nine SRAMs, a 57-pad ring, full scan in 8 chains and a
March C- MBIST.

This is release 1.0.

![Routed chip with pad ring and seal ring](doc/layout.png)

## Targets and results

Figures are from the closing sign-off run s4 (`runs/s4.rst`, recorded in
`runs/signoff.csv`) on the layout that `make final` and `make gds` build at
commit 93cee78, and from the project's own checks on that build, unless the row
names another source. The release run (`runs/release-1.0.rst`) rebuilt the
design from a clean checkout of the release commit 4a21761 (tag v1.0): its layout
is bit-identical to run s4's, `make signoff` with `--release` ended SIGNOFF PASS
with every own check passing, and every figure equals run s4's.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 117.5 MHz at the slow corner with 5% OCV, setup uncertainty 0.25 ns | setup +1.139 ns (func and mbist), +2.216 ns at typical | s4, slack |
| Hold at the fast corner, uncertainty 50 ps | +0.108 ns (func and mbist), +0.104 ns (shift) | s4, slack |
| Scan shift at 25 MHz | setup +1.475 ns, hold +0.104 ns | s4, slack |
| Link 50 MHz, input delay 9 ns | setup +2.720 ns, hold +0.706 ns (slow, fast) | s4, `make port-slack` |
| Element outputs, 7.7 ns into 8 pF against the 58.75 MHz forwarded clock | setup +4.772 ns, hold +2.156 ns; with the 0.143 pF bond pad +4.801 ns and +2.055 ns | s4, `make port-slack` |
| Readback, 27 ns into 10 pF against core_clk / 8 | setup +22.517 ns, hold +15.704 ns; with the bond pad +22.516 ns and +15.700 ns | s4, `make port-slack` |
| Latency, synchronized trigger to element 0's first bit, at most 17 cycles, equal on every ping | 15 cycles on every ping, 32 trigger phases | s4, bench |
| Per-element rate at least 7.34 MS/s | 9.79 MS/s (117.5 MHz / 12) | s4, bench |
| Next sector's delay set within 128 cycles | 100 cycles | s4, bench |
| MBIST of all nine macros within 12,000 cycles | 10,260 cycles, one stuck bit in each macro fails only that macro | s4, bench and gatesim |
| Full scan in 8 chains balanced within 2% | 952 to 953 flops (0.10%), shifted at the pins on the final netlist | `make scan-shift` on s4 |
| Static IR drop within 3% per rail | worst 0.52% (VDD, mbist); func 0.33% VDD, 0.22% VSS; shift 0.28% VDD, 0.27% VSS | s4, ir; `make ir-modes` |
| Electromigration within the technology LEF limits | no row over its limit in any mode; worst a Metal1 rail at 46% (mbist) | `make ir-em` on s4 |
| Nothing added on the functional SRAM pins, read data registered at once | no cell between any access register and its pin | `make check-sram-pins` on s4 |
| TopMetal2 spacing (TM2.bR) | no pair of wide lines closer than 5 um over 50 um | `make check-tm2` on s4 |
| DRC and LVS clean | DRC clean (main deck; GatPoly 16.10%, Activ 36.60%); LVS clean | s4, drc and lvs |
| About 32,000 cells, NUM_ELEM 12 to 16 set nearest it | 40,250 cells (37,151 logic) at 12 elements | s4, size; `runs/trial_synthesis.rst` |
| Core 1.3 times as high as wide, 53% starting utilization | 1,471.20 x 1,912.68 um at 53.0%, 55.7% after routing; die 2,212 x 2,653 um | `doc/floorplan.rst`; s4, placement |
| Power (not a target) | 82.7 mW on the workload, 29.0 mW of it in the pads | s4, power |

## Status

The chip is signed off: run s4 and the release run end SIGNOFF PASS in func,
shift and mbist at the slow, typical and fast corners, every own check passes,
and `signoff/pending` is empty. Hand-off results are in `doc/handoff.rst`.

What was not run: the kit's extra DRC rules (left out, as a release run of over
10,000 cells leaves them, `[decks] extra_rules = false`); IR drop and power at
the typical corner only, and no dynamic IR drop; no ATPG pattern set or fault
coverage is part of this release. Port group slack at the typical corner was added
after the release commit and run on the same layout (`runs/s4.rst`).

Mutants are caught at 90% and 87% over all modules and 95% and 75% in control
logic in two draws. The survivors, and why each cannot be seen at the ports, are
listed in `runs/mutants.rst`.

The RTL was frozen at commit b50a2c4. One change followed, at commit ec32981, for
a review finding: the odd elements' start phase now uses their real emission
offset (`doc/design_review.rst`, F1). The outline is frozen with the RTL
(`flow/floorplan.tcl`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's function groups (lock, design, bench,
mutants, coverage), the model's self-checks, every own check's bad cases,
synthesis, the flow through placement with its report checks, the equivalence
proof of the placed netlist, the early sign-off of the constraints, the
floorplan check and the pin map check, in about four minutes.

`make signoff` rebuilds everything from a clean checkout to the sealed and
filled GDS, runs the whole sign-off and then the project's own checks, each with
the bad input that must fail it (`SIGNOFF_FLAGS=--release` for a release). `make
handoff` writes the GDS, LEF, Liberty at the slow, typical and fast corners, the
final netlist, SPEF at each corner, the SDC of each mode and the pin map into
`build/handoff`, checks the views' pins against the netlist's ports, and lists
every file with its size and SHA-256.

`build/` may be a link to a cache folder; nothing in it is committed, and every
stage is rebuilt when the content of its inputs changes.

## Required tools

- `signoff`, the machine's sign-off command, which judges the design against
  `signoff/sovite_txbf.limits.toml`. Only its SIGNOFF PASS is sign-off.
- The team's synthesis, place-and-route, simulation and equivalence tools, named
  with their versions and the steps they run in `tools/README.rst`.
- OpenROAD, KLayout, Magic, Verilator, Yosys and Python 3, and the IHP SG13G2 kit
  under `$PDK_ROOT` with the OpenROAD flow platform under `$FLOW_HOME`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking and the
  derived sizes and margins.
- `doc/interface.rst`: ports, packets, registers, readback frames and the
  bit-exact arithmetic, enough to verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers
  each one.
- `doc/handoff.rst`: timing, power, IR, MBIST, scan and physical results for
  chip integration, package and test.
- `doc/floorplan.rst`, `doc/pinmap.rst`, `doc/integration.rst`: floorplan
  derivation, package pin map and notes for the board and the test program.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that
  decided something.
