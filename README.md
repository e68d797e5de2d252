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
chip are fixed by construction. Each chip has nine SRAMs, a 57-pad ring in a
100-lead package, full scan in 8 chains and a March C- MBIST.

Two chips are built from the same RTL, testbench and layout scripts. The element
count is the sizing parameter (12 to 16 allowed):

| Chip | Elements | Rate per element | Chips for 256 elements | Die |
|---|---|---|---|---|
| `sovite_txbf` (release 1.0) | 12 | 9.79 MS/s | 22 | 2,212 x 2,653 um |
| `sovite_txbf16` (derivative, new in release 1.1) | 16 | 7.34 MS/s | 16 | 2,263 x 2,721 um |

This is release 1.1.

![Routed 16-element chip with pad ring and seal ring](doc/layout-sovite_txbf16.png)

The 12-element chip's layout is in `doc/layout.png`.

## Targets and results

Both chips are held to the same targets. Figures of `sovite_txbf16` come from
its closing sign-off run ds1 (`runs/ds1.rst`) on the layout that commit
36f0cd8 builds, figures of `sovite_txbf` from run s4 (`runs/s4.rst`) on the
layout of commit 93cee78, both recorded in `runs/signoff.csv`, and from the
project's own checks on the same layouts, unless the row names another source.
The release runs of both chips (`runs/release-1.1.rst`) rebuilt them from a clean
checkout of the release commit f546f66, ended SIGNOFF PASS with
`--release` and every own check passing, and gave the same figures.

| Target (specification) | `sovite_txbf16` (run ds1) | `sovite_txbf` (run s4) |
|---|---|---|
| Core clock 117.5 MHz at the slow corner with 5% OCV, setup uncertainty 0.25 ns | setup +1.331 ns (func and mbist), +2.394 ns at typical | setup +1.139 ns (func and mbist), +2.216 ns at typical |
| Hold at the fast corner, uncertainty 50 ps | +0.129 ns (func and mbist), +0.113 ns (shift) | +0.108 ns (func and mbist), +0.104 ns (shift) |
| Scan shift at 25 MHz | setup +2.035 ns, hold +0.113 ns | setup +1.475 ns, hold +0.104 ns |
| Link 50 MHz, input delay 9 ns | setup +2.196 ns, hold +0.687 ns | setup +2.720 ns, hold +0.706 ns |
| Element outputs, 7.7 ns into 8 pF against the 58.75 MHz forwarded clock | setup +4.799 ns, hold +2.574 ns; with the 0.143 pF bond pad +4.827 ns and +2.473 ns | setup +4.772 ns, hold +2.156 ns; with the bond pad +4.801 ns and +2.055 ns |
| Readback, 27 ns into 10 pF against core_clk / 8 | setup +22.791 ns, hold +15.899 ns; with the bond pad +22.789 ns and +15.895 ns | setup +22.517 ns, hold +15.704 ns; with the bond pad +22.516 ns and +15.700 ns |
| Latency, synchronized trigger to element 0's first bit, at most 17 cycles, equal on every ping | 15 cycles on every ping, 32 trigger phases | 15 cycles on every ping, 32 trigger phases |
| Per-element rate at least 7.34 MS/s | 7.34 MS/s (117.5 MHz / 16) | 9.79 MS/s (117.5 MHz / 12) |
| Next sector's delay set within 128 cycles | 116 cycles | 100 cycles |
| MBIST of all nine macros within 12,000 cycles | 10,260 cycles, one stuck bit in each macro fails only that macro | 10,260 cycles, the same |
| Full scan in 8 chains balanced within 2% | 1,080 to 1,081 flops (0.09%), shifted at the pins on the final netlist | 952 to 953 flops (0.10%), the same |
| Static IR drop within 3% per rail | worst 0.48% (VDD, mbist); func 0.30% VDD, 0.25% VSS; shift 0.30% VDD, 0.30% VSS | worst 0.52% (VDD, mbist); func 0.33% VDD, 0.22% VSS; shift 0.28% VDD, 0.27% VSS |
| Electromigration within the technology LEF limits | no row over its limit in any mode; worst a Metal1 rail at 52% (mbist) | no row over its limit; worst a Metal1 rail at 46% (mbist) |
| Nothing added on the functional SRAM pins, read data registered at once | no cell between any access register and its pin | the same |
| TopMetal2 spacing (TM2.bR) | no pair of wide lines closer than 5 um over 50 um | the same |
| DRC and LVS clean | DRC clean (main deck; GatPoly 16.51%, Activ 36.67%); LVS clean | DRC clean (main deck; GatPoly 16.10%, Activ 36.60%); LVS clean |
| DRC with the kit's extra rules (not a sign-off item at this size) | clean: 292 rules, no marker outside the kit's pad cells (2 h 12 min) | clean: 292 rules, no marker outside the kit's pad cells (1 h 52 min, on release 1.0's GDS) |
| Clock tree skew 0.2 ns (floorplan target, each built tree) | register tree 0.190 ns without the SRAM lead delay cells; every tree within 0.2 ns | register tree 0.187 ns, the same |
| About 32,000 cells (46,000 planned at 16 elements) | 45,510 cells (41,848 logic) | 40,250 cells (37,151 logic), NUM_ELEM 12 the nearest to 32,000 |
| Core 1.3 times as high as wide, 53% starting utilization | 1,522.08 x 1,980.72 um at 53.0%, 55.8% after routing; die 2,263 x 2,721 um | 1,471.20 x 1,912.68 um at 53.0%, 55.7% after routing; die 2,212 x 2,653 um |
| Power (not a target) | 99.2 mW on the workload, 37.6 mW of it in the pads | 82.7 mW, 29.0 mW of it in the pads |

## Status

Both chips are signed off: runs ds1 and s4, and the release runs of release 1.1,
end SIGNOFF PASS in func, shift and mbist at the slow, typical and fast corners,
every own check passes, and `signoff/pending` is empty. Hand-off results for both
chips are in `doc/handoff.rst`.

Release 1.0 still builds as it was signed off. The element count now comes from
a define whose default is 12, and the shared flow changes select the outline and
the build folder by chip, so `make final` for `sovite_txbf` gives a final DEF
bit-identical to run s4's (SHA-256 a32d03d4...). Its sign-off was run again in
the release runs of release 1.1.

What was not run, or is open:
- The kit's extra DRC rules are not part of sign-off at this size
  (`[decks] extra_rules = false`, as a release run of over 10,000 cells leaves
  them). They were run once on each chip's final GDS on their own
  (`runs/extra-rules.rst`).
- IR drop and power are taken at the typical corner only, and no dynamic IR drop
  was analysed. Shift-mode power leaves out the pads.
- No ATPG pattern set or fault coverage is part of either release.
- The Liberty views time func mode only, and the SPEF corners scale the nominal
  extraction's capacitance (1.12 slow, 0.88 fast).

Mutants are caught at 90% and 87% over all modules and 95% and 75% in control
logic in two draws at 16 elements, and at 90% and 87%, 95% and 75% at 12. The
survivors, and why each cannot be seen at the ports, are listed in
`runs/mutants.rst`.

The RTL was frozen at commit b50a2c4 for release 1.0. One change followed, at
commit ec32981, for a review finding: the odd elements' start phase now uses
their real emission offset (`doc/design_review.rst`, F1). For release 1.1 the
element count became a define with the same default, so the 12-element netlist
is unchanged. Each chip's outline is frozen in `flow/floorplan.tcl`.

## Building and testing

`make` takes `CHIP=sovite_txbf` (the default, 12 elements, built in `build/`) or
`CHIP=sovite_txbf16` (built in `build/sovite_txbf16/`). The element count comes
from the `TXBF_NUM_ELEM` define that the chip's design description gives
(`design.json`, `designs/sovite_txbf16.json`); each chip has its own sign-off
configuration (`signoff/sovite_txbf.toml`, `signoff/sovite_txbf16.toml`) over
the locked limits and the settings that both share (`signoff/txbf_common.toml`).

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. For the 12-element chip it runs the sign-off command's function groups
(lock, design, bench, mutants, coverage), the model's self-checks, every own
check's bad cases, synthesis, the flow through placement with its report checks,
the equivalence proof of the placed netlist, the early sign-off of the
constraints, the floorplan check and the pin map check. It then repeats the
function groups, synthesis, the flow through placement and its checks for the
16-element derivative.

`make signoff CHIP=...` rebuilds one chip from a clean checkout to the sealed and
filled GDS, runs the whole sign-off and then the project's own checks, each with
the bad input that must fail it (`SIGNOFF_FLAGS=--release` for a release). `make
handoff CHIP=...` writes the chip's GDS, LEF, Liberty at the slow, typical and
fast corners, final netlist, SPEF at each corner, the SDC of each mode and the
pin map into its own `handoff` folder, checks the views' pins against the
netlist's ports, and lists every file with its size and SHA-256. The kit's extra
DRC rules run on their own: `signoff run signoff/CHIP_extra_rules.toml --only
drc --out DIR`.

`build/` may be a link to a cache folder; nothing in it is committed, and every
stage is rebuilt when the content of its inputs changes.

## Required tools

- `signoff`, the machine's sign-off command, which judges each chip against its
  locked limits (`signoff/sovite_txbf.limits.toml`,
  `signoff/sovite_txbf16.limits.toml`). Only its SIGNOFF PASS is sign-off.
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
- `doc/handoff.rst`: timing, power, IR, MBIST, scan, clock tree and physical
  results of both chips for chip integration, package and test.
- `doc/floorplan.rst`, `doc/pinmap.rst`, `doc/integration.rst`: floorplan
  derivation of both outlines, package pin map and notes for the board and the
  test program.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that
  decided something.
