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

Three chips are built from the same RTL, testbench and layout scripts. The element
count is the sizing parameter (12 to 16 allowed), and the 16-element chip comes in
a second speed grade:

| Chip | Elements | Core clock | Rate per element | Chips for 256 elements | Die | Power on the workload |
|---|---|---|---|---|---|---|
| `sovite_txbf` | 12 | 117.5 MHz | 9.79 MS/s | 22 | 2,212 x 2,653 um | 49.8 mW, 20.7 mW of it in the core |
| `sovite_txbf16` | 16 | 117.5 MHz | 7.34 MS/s | 16 | 2,263 x 2,721 um | 62.7 mW, 25.2 mW of it in the core |
| `sovite_txbf16_140` | 16 | 140 MHz | 8.75 MS/s | 16 | 2,263 x 2,721 um | 73.4 mW, 29.7 mW of it in the core |

This is release 1.5. It makes every chip fixable by a change of the metal and via
masks alone. Each chip now holds spare cell clusters (47 on `sovite_txbf`, 48 on
each 16-element chip, 25 cells each) that bring every row point within 200 um of
one, and a read-only REVISION register at address 0x16 whose layout code tells the
three mask sets apart (0x0110, 0x0210 and 0x0310) and whose four metal revision bits
come from tie-high and tie-low cell pairs that a metal change can switch. Every chip
was laid out again on its frozen outline, signed off and given its production test
again. A metal-only ECO of `sovite_txbf16` (metal revision 1, REVISION 0x0211) was
rehearsed through its own sign-off and is not released (`make eco ECO=rev1
CHIP=sovite_txbf16`, `signoff run signoff/sovite_txbf16_rev1.toml`).

Release 1.4 gave each of the three chips its production test: a chain test and
stuck-at scan patterns from the project's own generator, a functional pattern for
the SRAMs' functional pins and the test-mode mux inputs, and their fault report, all
in STIL in each chip's hand-off.

Release 1.3 added `sovite_txbf16_140`, the 16-element chip at 140 MHz
(7.14 ns) in the same package, pin map and outline, with the same function cycle
for cycle. The 512x32 macros set the grade: their slow-corner access of 6.45 ns,
with 5% OCV and 0.25 ns of uncertainty, needs 7.02 ns, so 9.79 MS/s at 16 elements
(6.38 ns) is out of reach with them. Its RTL was that of release 1.2, so the two
117.5 MHz chips rebuilt bit-identical to their release 1.2 layouts until release
1.5 changed the RTL and the layouts. Release 1.2 gated the
clocks of the registers that hold their value (72 register clock gates at 12
elements, 80 at 16), which cut the core power by about 60%.

![Routed 140 MHz 16-element chip with pad ring and seal ring](doc/layout-sovite_txbf16_140.png)

The 117.5 MHz chips' layouts are in `doc/layout.png` and `doc/layout-sovite_txbf16.png`.

## Targets and results

The three chips are held to the same targets, the grade at its own clock and
trigger window. Figures of the 117.5 MHz chips come from the closing sign-off runs
of release 1.2, s5 for `sovite_txbf` and ds2 for `sovite_txbf16` (run record
release-1.2), each a whole sign-off from a clean clone of commit 8006a30 that
ended SIGNOFF PASS and recorded its figures into `runs/signoff.csv`. Release 1.3
rebuilds both bit-identical. Figures of `sovite_txbf16_140` come from its closing
run gs1 (run record speed-1.3), a whole sign-off from a clean clone of commit
f4f4d79 that ended SIGNOFF PASS and recorded its figures, and from the release run
of release 1.3 (run record release-1.3) for the project's own checks. Each figure
comes from the project's own checks on the same layouts where the row names no
other source.

| Target (specification) | `sovite_txbf16_140` (run gs1) | `sovite_txbf16` (run ds2) | `sovite_txbf` (run s5) |
|---|---|---|---|
| Core clock 117.5 MHz at the slow corner with 5% OCV, setup uncertainty 0.25 ns | 140 MHz: setup +0.614 ns (func and mbist), +1.734 ns at typical | setup +1.543 ns (func and mbist), +2.469 ns at typical | setup +1.356 ns (func and mbist), +2.412 ns at typical |
| Hold at the fast corner, uncertainty 50 ps | +0.102 ns (func, mbist and shift) | +0.119 ns (func and mbist), +0.114 ns (shift) | +0.107 ns (func and mbist), +0.102 ns (shift) |
| Clock gate enables, setup and hold in every mode and corner | setup +0.780 ns, hold +0.347 ns (worst) | setup +2.170 ns, hold +0.346 ns (worst) | setup +1.522 ns, hold +0.349 ns (worst) |
| Scan shift at 25 MHz | setup +0.571 ns (the forwarded `elem_clk` pad), hold +0.102 ns | setup +1.292 ns, hold +0.114 ns | setup +1.883 ns, hold +0.102 ns |
| Link 50 MHz, input delay 9 ns | setup +1.068 ns, hold +0.645 ns | setup +2.249 ns, hold +0.607 ns | setup +4.018 ns, hold +0.570 ns |
| Element outputs, 7.7 ns into 8 pF against the 58.75 MHz forwarded clock | against 70 MHz: setup +2.853 ns, hold +0.889 ns; with the bond pad +2.882 ns and +0.788 ns | setup +4.806 ns, hold +2.083 ns; with the 0.143 pF bond pad +4.834 ns and +1.982 ns | setup +4.215 ns, hold +2.541 ns; with the bond pad +4.295 ns and +2.439 ns |
| Readback, 27 ns into 10 pF against core_clk / 8 | setup +13.810 ns, hold +13.195 ns; with the bond pad +13.808 ns and +13.191 ns | setup +22.363 ns, hold +15.568 ns; with the bond pad +22.361 ns and +15.563 ns | setup +21.584 ns, hold +16.339 ns; with the bond pad +21.582 ns and +16.336 ns |
| Latency, synchronized trigger to element 0's first bit, at most 17 cycles, equal on every ping | 15 cycles on every ping, 32 trigger phases; trigger window 3.57 ns: setup +0.741 ns, hold +0.240 ns | 15 cycles on every ping, 32 trigger phases | 15 cycles on every ping, 32 trigger phases |
| Per-element rate at least 7.34 MS/s | 8.75 MS/s (140 MHz / 16), goal 8.75 MS/s | 7.34 MS/s (117.5 MHz / 16) | 9.79 MS/s (117.5 MHz / 12) |
| Next sector's delay set within 128 cycles | 116 cycles | 116 cycles | 100 cycles |
| MBIST of all nine macros within 12,000 cycles | 10,260 cycles at 140 MHz, one stuck bit in each macro fails only that macro | 10,260 cycles, one stuck bit in each macro fails only that macro | 10,260 cycles, the same |
| Full scan in 8 chains balanced within 2% | 1,085 to 1,086 flops (0.09%), shifted at the pins on the final netlist | 1,085 to 1,086 flops (0.09%), shifted at the pins on the final netlist | 956 to 957 flops (0.10%), the same |
| Static IR drop within 3% per rail | worst 0.33% (VDD, mbist); func 0.18% VDD, 0.15% VSS; shift 0.30% VDD, 0.30% VSS | worst 0.29% (VSS, shift); func 0.14% VDD, 0.16% VSS; mbist 0.27% VDD, 0.23% VSS | worst 0.33% (VDD, mbist); func 0.14% VDD, 0.11% VSS; shift 0.28% VDD, 0.27% VSS |
| Electromigration within the technology LEF limits | no row over its limit in any mode; worst a Metal1 rail at 37% (mbist) | no row over its limit in any mode; worst a Metal1 rail at 29% (shift) | no row over its limit; worst a Metal1 rail at 26% (mbist) |
| Nothing added on the functional SRAM pins, read data registered at once | no cell between any access register and its pin | the same | the same |
| TopMetal2 spacing (TM2.bR) | no pair of wide lines closer than 5 um over 50 um | the same | the same |
| DRC and LVS clean | DRC clean (main deck, and the extra rules, run record extra-rules), LVS clean | DRC clean (main deck, and the extra rules on release 1.2's GDS), LVS clean | the same |
| Clock skew 0.2 ns within each tree and between registers that exchange data | worst branch 0.152 ns (48 ps margin), worst pair 0.164 ns (36 ps margin), SRAM lead at least 0.450 ns (fast) | worst branch 0.171 ns, worst pair of branches 0.195 ns (shift), SRAM lead at least 0.432 ns (fast) | worst branch 0.191 ns, worst pair 0.197 ns, SRAM lead at least 0.450 ns (fast) |
| About 32,000 cells (46,000 planned at 16 elements) | 45,529 cells (42,229 logic), ceiling 92,000 | 45,463 cells (41,863 logic) | 40,233 cells (37,257 logic), NUM_ELEM 12 the nearest to 32,000 |
| Core 1.3 times as high as wide, 53% starting utilization | the outline of `sovite_txbf16`, 55.9% after routing; die 6,157,623 um2 | 1,522.08 x 1,980.72 um, 55.7% after routing; die 6,157,623 um2 | 1,471.20 x 1,912.68 um, 56.3% after routing; die 5,868,436 um2 |
| Production test: stuck-at test coverage at least 95% (release 1.4) | 99.03% (fault coverage 95.22%), 1,646 scan patterns, 71.7 ms; run at140 and the release 1.4 run | 99.03% (fault coverage 95.22%), 1,584 scan patterns, 69.0 ms; run at16 and the release 1.4 run | 98.95% (fault coverage 95.35%), 1,495 scan patterns, 57.4 ms; run at12 and the release 1.4 run |
| Core power at least 20% below the released layout's (release 1.2) | not a target of the grade: 29.66 mW, 18% over `sovite_txbf16` at a 19% faster clock | 25.18 mW against 61.63 mW (run ds1), 59% less | 20.72 mW against 53.61 mW (run s4), 61% less |

Power on the workload, before and after gating (run record power-1.2), and of the grade:

| Run | Power | Pads | Core | Clock network | Sequential |
|---|---|---|---|---|---|
| s4 (`sovite_txbf`, release 1.0) | 82.65 mW | 29.04 mW | 53.61 mW | 14.57 mW | 36.08 mW |
| s5 (`sovite_txbf`, release 1.2) | 49.76 mW | 29.03 mW | 20.72 mW | 5.48 mW | 12.17 mW |
| ds1 (`sovite_txbf16`, release 1.1) | 99.18 mW | 37.55 mW | 61.63 mW | 17.06 mW | 41.00 mW |
| ds2 (`sovite_txbf16`, release 1.2) | 62.74 mW | 37.56 mW | 25.18 mW | 6.52 mW | 15.18 mW |
| gs1 (`sovite_txbf16_140`, release 1.3) | 73.44 mW | 43.77 mW | 29.66 mW | 8.07 mW | 17.59 mW |

## Status

All three chips are signed off in release 1.5. The release runs
(`runs/release-1.5.rst`) rebuilt each chip from a clean clone of the release commit
5aee05e and @VERDICTS@, and wrote each chip's hand-off with its STIL files, fault
report and ECO guide. `signoff/pending` is empty. The layouts are new in this
release (run record spares-1.5): each chip holds its spare clusters and revision
pairs at the sites of `spares/spares.txt`, every stage compares them with the list,
and the 117.5 MHz chips now take the ECO's late-leaf sizing, which their clock trees
needed with the clusters in place. Hand-off results for the three chips are in
`doc/handoff.rst`, the production test's runs in `runs/atpg-1.4.rst` and
`runs/release-1.5.rst`, and the rehearsed metal-only ECO in `runs/eco-rehearsal.rst`.

The rehearsed ECO is not released. It builds on `sovite_txbf16`'s release layout with
`make eco ECO=rev1 CHIP=sovite_txbf16` and `make eco-revision ECO=rev1
CHIP=sovite_txbf16`, and `signoff run signoff/sovite_txbf16_rev1.toml` judges it
(SIGNOFF PASS with its frozen check: 0 cells added, removed, resized or moved, 6
nets routed again; REVISION 0x0211; run rev1 on commit 5aee05e's layout).

Earlier releases stay buildable from their release commits, each with its own
stage scripts:

| Release | Commit | Command after `git checkout COMMIT` | Gives |
|---|---|---|---|
| 1.0 | 4a21761 | `make signoff SIGNOFF_FLAGS=--release` | `sovite_txbf`, run s4's layout |
| 1.1 | f546f66 | `make signoff CHIP=sovite_txbf16 SIGNOFF_FLAGS=--release` | `sovite_txbf16`, run ds1's layout |
| 1.2 | 56459e9 | `make signoff CHIP=sovite_txbf16 SIGNOFF_FLAGS=--release`, or without `CHIP` | the gated chips, runs ds2's and s5's layouts |
| 1.3 | fbe3f8a | `make signoff CHIP=sovite_txbf16_140 SIGNOFF_FLAGS=--release`, or either other chip | the grade (run gs1's layout) and both gated chips |
| 1.4 | a9ac905 | `make signoff CHIP=... SIGNOFF_FLAGS=--release` for any of the three chips, then `make handoff` | the layouts of release 1.3 with the production test (runs at12, at16 and at140) |

Main builds the layouts of release 1.5. Release 1.4 moved the choice of the ECO's
late-leaf sizing step from the chip's name to `late_leaf_sizing` in each chip's
configuration, and every final DEF stayed bit-identical then.

The grade met 7.14 ns on its first layout at its own period, with +0.614 ns of
setup at the slow corner, against +0.239 ns for the released 16-element layout
timed at 7.14 ns (run record speed-baseline). Its clock tree needed one more ECO
step, which sizes up the buffer above each late leaf (run record speed-1.3). The
restructured CORDIC step and accumulator, proved equal to the released RTL, lost
slack in layout and were not taken, so the RTL is that of release 1.2.

Clock tree margins to the 0.2 ns skew target, on sign-off's extraction at the slow
corner:

| Chip | Worst branch | Worst pair of branches | What limits it |
|---|---|---|---|
| `sovite_txbf` (s5) | 0.191 ns (9 ps) | 0.197 ns (3 ps), register tree to `rb_gate` | the readback gate's branch captures 0.197 ns before the register tree launches (func) |
| `sovite_txbf16` (ds2) | 0.171 ns (29 ps) | 0.195 ns (5 ps), `link_clk_mux` to register tree in shift | the link branch behind the test clock mux launches 0.195 ns after the register tree captures (shift) |
| `sovite_txbf16_140` (gs1) | 0.152 ns (48 ps), register tree | 0.164 ns (36 ps), `engine.pass` to `bank4.bist` in shift | the register tree's leaves, which the ECO steps bring to within 0.07 ns of the median only where a whole leaf is early or late |

What was not run, or is open:
- The kit's extra DRC rules are not part of sign-off at this size
  (`[decks] extra_rules = false`). They ran on their own on the GDS of every
  release up to 1.3 (`runs/extra-rules.rst`); on release 1.5 @EXTRA@.
- IR drop and power are taken at the typical corner only, and no dynamic IR drop
  was analysed. Shift-mode power leaves out the pads.
- The production test covers stuck-at faults only: no transition faults, IDDQ or
  at-speed capture. 331 SRAM pin faults a chip (`A_BM`, `A_MEN`, `A_WEN` and
  `A_REN` stuck at 1) cannot change an access of these wrappers and stay
  undetected. The faults whose search ends at 100 backtracks are searched once more
  at 10,000, and those that abort again stay undetected (`runs/release-1.5.rst`).
- Every simulation of the test patterns has zero delay. The functional pattern's
  strobes come from each output group's valid window on the final layout's timing,
  with 0.5 ns of margin, at a tester load taken equal to the board load; the grade's
  pattern runs at a tester period of 7.5 ns, since at 7.14 ns `elem_clk` and
  `rb_data` leave no window with that margin (Sovite-TXBF integration notes).
- Spare cells are not tested in production, and the rehearsed ECO's patterns were
  not generated again. While every metal revision bit is 0 the REVISION testbench
  cannot see their order or their folding to constants; those two mutants are caught
  only on a metal-1 copy, and the netlist check of the bit nets covers the rest.
- Sign-off runs the REVISION testbench for its coverage and mutant checks on the
  RTL only; the own check `revision-final-bench` runs it on each final netlist.
- The Liberty views time func mode only, and the SPEF corners scale the nominal
  extraction's capacitance (1.12 slow, 0.88 fast).
- The testbench is locked. Mutant 93 (a clamp flag that a set clamping element 0
  alone would show) is a weak test that the bench could not take
  (`runs/mutants.rst`).
- The clock tree margins are on the paths that the clock-tree script finds
  (run record clock-balance).
- The grade's sign-off assumes a board that delivers the trigger within its 3.57 ns
  window; the released chips' board does not (Sovite-TXBF integration notes).

Mutants are caught at 87% and 90% over all modules and 85% in control logic at 12
and 16 elements, at both 16-element clocks. Each survivor, and why the locked bench
cannot see it, is listed in `runs/mutants.rst`.

The RTL was frozen at commit b50a2c4 for release 1.0. It changed at commit
ec32981 for a review finding (the odd elements' start phase), for release 1.1 the
element count became a define, and for release 1.2 the register clock gates went
in (commits 7faf89c to 9adfbe6), with the function unchanged: the locked bench
passes every run at both counts on the RTL and on both netlists of each chip.
Releases 1.3 and 1.4 did not change it. Release 1.5 added REVISION at 0x16 and
its revision cell pairs (commit 1732d8a), with the layout code from each chip's
design description; every other register and the function are unchanged, and the
locked bench passes every run on the RTL and both netlists of each chip. Each
chip's outline is frozen in `flow/floorplan.tcl`.

## Building and testing

`make` takes `CHIP=sovite_txbf` (the default, 12 elements, built in `build/`),
`CHIP=sovite_txbf16` (built in `build/sovite_txbf16/`) or `CHIP=sovite_txbf16_140`
(built in `build/sovite_txbf16_140/`). The element count comes from the
`TXBF_NUM_ELEM` define that the chip's design description gives (`design.json`,
`designs/sovite_txbf16.json`, `designs/sovite_txbf16_140.json`). The core period,
trigger window and crossing bound come from the chip's sign-off configuration
(`[vars]` in `signoff/CHIP.chip.toml`), which hands them to the constraints, and
make hands the same values to every tool. Each chip has its own sign-off
configuration (`signoff/sovite_txbf.toml`, `signoff/sovite_txbf16.toml`,
`signoff/sovite_txbf16_140.toml`) over
the locked limits and the settings that all share (`signoff/txbf_common.toml`).

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. For the 12-element chip it runs the sign-off command's function groups
(lock, design, bench, mutants, coverage), the model's self-checks, every own
check's bad cases, synthesis, the flow through placement with its report checks,
the equivalence proof of the placed netlist, the early sign-off of the
constraints, the floorplan check and the pin map check. It then repeats the
function groups, synthesis, the flow through placement and its checks for the
16-element chip and for its 140 MHz grade, each at its own period. For the
12-element chip it also runs the test generator's bad cases and the generator on
the placed netlist, whose first 24 patterns are simulated at the pins. Since
release 1.5 every chip also runs the REVISION testbench on the RTL and the check
that holds each revision bit net to its pair on the synthesis and placed netlists,
the 12-element chip the bad cases of the spare list, the stage comparison and the
spare flops in the scan shift simulation and report check, and the last step
compares the committed spare list with what `make spares-list` derives from the
three floorplans.

The spare list `spares/spares.txt` is written by `scripts/spares/make_list.py` from
each chip's floorplan DEF (`make spares-list`, then copy it over the committed
file). `make eco ECO=NAME CHIP=...` builds a metal-only fix on the chip's routed
database from `eco/NAME/` (see `eco/rev1/README.rst`), and `make eco-revision
ECO=NAME CHIP=...` reads REVISION on its netlist.

`make atpg CHIP=...` generates the chain test, the scan patterns and the functional
pattern on the chip's final netlist, writes them in STIL with the fault report, and
checks them: every scan pattern simulated at the pins, 100 detected faults injected
at their pins, and 20 redundant faults proven by the equivalence checker.
`make atpg-selftest` runs the bad cases of the generator and of each check.

`make signoff CHIP=...` rebuilds one chip from a clean checkout to the sealed and
filled GDS, runs the whole sign-off and then the project's own checks, each with
the bad input that must fail it (`SIGNOFF_FLAGS=--release` for a release). `make
handoff CHIP=...` writes the chip's GDS, LEF, Liberty at the slow, typical and
fast corners, final netlist, SPEF at each corner, the SDC of each mode and the
pin map into its own `handoff` folder, checks the views' pins against the
netlist's ports, adds the test patterns in STIL, the fault report and the ECO
guide, and lists every file with its size and SHA-256. The kit's extra
DRC rules run on their own: `signoff run signoff/CHIP_extra_rules.toml --only
drc --out DIR`.

`build/` may be a link to a cache folder; nothing in it is committed, and every
stage is rebuilt when the content of its inputs changes.

## Required tools

- `signoff`, the machine's sign-off command, which judges each chip against its
  locked limits (`signoff/sovite_txbf.limits.toml`,
  `signoff/sovite_txbf16.limits.toml`, `signoff/sovite_txbf16_140.limits.toml`).
  Only its SIGNOFF PASS is sign-off.
- The team's synthesis, place-and-route, simulation and equivalence tools, named
  with their versions and the steps they run in `tools/README.rst`.
- OpenROAD, KLayout, Magic, Verilator, Yosys, g++ and Python 3, and the IHP SG13G2 kit
  under `$PDK_ROOT` with the OpenROAD flow platform under `$FLOW_HOME`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking and the
  derived sizes and margins.
- `doc/interface.rst`: ports, packets, registers, readback frames and the
  bit-exact arithmetic, enough to verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers
  each one.
- `doc/handoff.rst`: timing, power, IR, MBIST, scan, production test, clock tree
  and physical results of the three chips for chip integration, package and test.
- `doc/floorplan.rst`, `doc/pinmap.rst`, `doc/integration.rst`: floorplan
  derivation of both outlines and of the spare clusters, package pin map and notes
  for the board and the test program.
- `spares/spares.txt`: the spare clusters and revision pairs of every chip, and
  `eco/`: the rehearsed metal-only fix.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that
  decided something.
