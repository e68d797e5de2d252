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
| `sovite_txbf` | 12 | 117.5 MHz | 9.79 MS/s | 22 | 2,212 x 2,653 um | 49.8 mW, 20.8 mW of it in the core |
| `sovite_txbf16` | 16 | 117.5 MHz | 7.34 MS/s | 16 | 2,263 x 2,721 um | 62.8 mW, 25.2 mW of it in the core |
| `sovite_txbf16_140` | 16 | 140 MHz | 8.75 MS/s | 16 | 2,263 x 2,721 um | 73.1 mW, 29.4 mW of it in the core |

This is release 1.7. A reset asserted at any instant around a WAVE packet's
check cycle leaves every memory with the packet whole or absent, and writes no
other word (Sovite-TXBF port interface, section Resets). The packet receiver now
takes the core reset through one more `core_clk` register, so the registers that
start the packet's burst, which the reset does not clear, never see their inputs
change between clock edges. A reset sweep in steps of a few picoseconds on
netlists with gate delays checks it (`make reset-sweep-generic`, `make
reset-sweep-final`). REVISION reads base-layer revision 3 (0x0130, 0x0230 and
0x0330). Every chip was laid out again on its frozen outline and signed off again.

Release 1.6 made a packet whose CRC has checked be written, or refused, whole
even if the core domain goes into reset before its last word: the registers that
carry the words are cleared eight cycles into a reset.

Release 1.5 made every chip fixable by a change of the metal and via masks alone.
Each chip holds spare cell clusters (47 on `sovite_txbf`, 48 on each 16-element
chip, 25 cells each) that bring every row point within 200 um of one, and a
read-only REVISION register at address 0x16 whose layout code tells the three mask
sets apart and whose four metal revision bits come from tie-high and tie-low cell
pairs that a metal change can switch. A metal-only ECO of `sovite_txbf16` (metal
revision 1, REVISION 0x0211) was rehearsed through its own sign-off on the release
1.5 layout, and runs at commit a440ad7 (`eco/rev1/README.rst`).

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
trigger window. The figures come from runs n1 of release 1.7 (run record
release-1.7), one for each chip, each a whole sign-off with `--record` from a clean
clone of commit 521eb27, followed by the project's own checks on the same build
(see Status for the checks run again). The `--release` runs on the same builds also
ended SIGNOFF PASS. Each figure comes from those own checks where the row names no
other source. The port rows give the worst of func and mbist at the three corners
from the port slack tables, at the board load and then with the bond pad.
`doc/handoff.rst` (section Release 1.7 figures) sets these figures beside those of
release 1.6.

| Target (specification) | `sovite_txbf16_140` (release 1.7) | `sovite_txbf16` (release 1.7) | `sovite_txbf` (release 1.7) |
|---|---|---|---|
| Core clock 117.5 MHz at the slow corner with 5% OCV, setup uncertainty 0.25 ns | 140 MHz: setup +0.587 ns (func and mbist), +1.625 ns at typical | setup +1.324 ns (func and mbist), +2.322 ns at typical | setup +1.315 ns (func and mbist), +2.308 ns at typical |
| Hold at the fast corner, uncertainty 50 ps | +0.103 ns (func and mbist), +0.097 ns (shift) | +0.111 ns (func and mbist), +0.083 ns (shift) | +0.113 ns (func and mbist), +0.099 ns (shift) |
| Clock gate enables, setup and hold in every mode and corner | setup +0.587 ns, hold +0.324 ns (worst) | setup +1.797 ns, hold +0.328 ns (worst) | setup +2.089 ns, hold +0.358 ns (worst) |
| Scan shift at 25 MHz | setup +0.451 ns (the forwarded `elem_clk` pad), hold +0.097 ns | setup +1.224 ns (`elem_clk`), hold +0.083 ns | setup +1.022 ns (`elem_clk`), hold +0.099 ns |
| Link 50 MHz, input delay 9 ns | setup +1.198 ns, hold +0.603 ns | setup +4.085 ns, hold +0.667 ns | setup +2.317 ns, hold +0.600 ns |
| Element outputs, 7.7 ns into 8 pF against the 58.75 MHz forwarded clock | against 70 MHz: setup +3.053 ns, hold +0.652 ns; with the bond pad +3.081 ns and +0.551 ns | setup +4.764 ns, hold +2.006 ns; with the 0.143 pF bond pad +4.793 ns and +1.904 ns | setup +4.989 ns, hold +1.714 ns; with the bond pad +5.018 ns and +1.613 ns |
| Readback, 27 ns into 10 pF against core_clk / 8 | setup +13.909 ns, hold +13.145 ns; with the bond pad +13.907 ns and +13.141 ns | setup +22.086 ns, hold +15.945 ns; with the bond pad +22.084 ns and +15.941 ns | setup +22.219 ns, hold +16.202 ns; with the bond pad +22.218 ns and +16.198 ns |
| Latency, synchronized trigger to element 0's first bit, at most 17 cycles, equal on every ping | 15 cycles on every ping, 32 trigger phases; trigger window 3.57 ns: setup +0.630 ns, hold +0.385 ns | 15 cycles on every ping, 32 trigger phases | 15 cycles on every ping, 32 trigger phases |
| Per-element rate at least 7.34 MS/s | 8.75 MS/s (140 MHz / 16), goal 8.75 MS/s | 7.34 MS/s (117.5 MHz / 16) | 9.79 MS/s (117.5 MHz / 12) |
| Next sector's delay set within 128 cycles | 116 cycles | 116 cycles | 100 cycles |
| MBIST of all nine macros within 12,000 cycles | 10,260 cycles at 140 MHz, one stuck bit in each macro fails only that macro | 10,260 cycles, one stuck bit in each macro fails only that macro | 10,260 cycles, the same |
| Full scan in 8 chains balanced within 2% | 1,086 to 1,087 flops (0.09%), 96 spare flops off every chain, shifted at the pins on the final netlist | 1,086 to 1,087 flops (0.09%), 96 spare flops off every chain, shifted at the pins on the final netlist | 957 to 958 flops (0.10%), 94 spare flops off every chain, the same |
| Static IR drop within 3% per rail | worst 0.33% (VDD, mbist); func 0.18% VDD, 0.16% VSS; shift 0.30% VDD, 0.30% VSS | worst 0.30% (VDD and VSS, shift); func 0.14% VDD, 0.17% VSS; mbist 0.29% VDD, 0.29% VSS | worst 0.30% (VDD, mbist); func 0.13% VDD, 0.10% VSS; shift 0.28% VDD, 0.27% VSS |
| Electromigration within the technology LEF limits | no row over its limit in any mode; worst a Metal1 rail at 28.4% (mbist) | no row over its limit in any mode; worst a Metal1 rail at 29.9% (shift) | no row over its limit in any mode; worst a Metal1 rail at 30.8% (shift) |
| Nothing added on the functional SRAM pins, read data registered at once | no cell between any access register and its pin | the same | the same |
| TopMetal2 spacing (TM2.bR) | no pair of wide lines closer than 5 um over 50 um | the same | the same |
| DRC and LVS clean | DRC clean on the main deck, LVS clean; the extra rules not run on release 1.7 (last clean on release 1.3's GDS, run record extra-rules) | DRC clean on the main deck, LVS clean; the extra rules not run on release 1.7 (last clean on release 1.2's GDS) | DRC clean on the main deck and the extra rules (run record extra-rules), LVS clean |
| Clock skew 0.2 ns within each tree and between registers that exchange data | worst branch 0.141 ns (59 ps margin), worst pair 0.146 ns (54 ps margin), SRAM lead at least 0.393 ns (fast) | worst branch 0.147 ns (53 ps margin), worst pair 0.178 ns (22 ps margin), SRAM lead at least 0.397 ns (fast) | worst branch 0.147 ns (53 ps margin), worst pair 0.149 ns (51 ps margin), SRAM lead at least 0.367 ns (fast) |
| About 32,000 cells (46,000 planned at 16 elements) | 45,646 cells (42,098 logic), ceiling 92,000; 1,200 spare cells besides | 45,506 cells (41,656 logic); 1,200 spare cells besides | 40,334 cells (37,069 logic), NUM_ELEM 12 the nearest to 32,000; 1,175 spare cells besides |
| Core 1.3 times as high as wide, 53% starting utilization | the outline of `sovite_txbf16`, 56.5% after routing; die 6,157,623 um2 | 1,522.08 x 1,980.72 um, 56.4% after routing; die 6,157,623 um2 | 1,471.20 x 1,912.68 um, 56.7% after routing; die 5,868,436 um2 |
| Production test: stuck-at test coverage at least 95% (release 1.4) | 99.08% (fault coverage 93.43%), 1,650 scan patterns, 72.0 ms | 99.13% (fault coverage 93.41%), 1,648 scan patterns, 71.9 ms | 99.01% (fault coverage 93.33%), 1,495 scan patterns, 57.5 ms |
| Core power at least 20% below the released layout's (release 1.2) | not a target of the grade: 29.48 mW, 16% over `sovite_txbf16` at a 19% faster clock | 25.38 mW against 61.63 mW (run ds1), 58.8% less | 20.72 mW against 53.61 mW (run s4), 61.3% less |

Fault coverage counts the spare cells' faults, which are all tied or unused (4,794
on `sovite_txbf` and 4,896 on each 16-element chip), so it is about two points
below that of release 1.4 while the test coverage is not.

Power on the workload, before and after gating (run record power-1.2), of the
grade, and of the release 1.5, 1.6 and 1.7 layouts:

| Run | Power | Pads | Core | Clock network | Sequential |
|---|---|---|---|---|---|
| s4 (`sovite_txbf`, release 1.0) | 82.65 mW | 29.04 mW | 53.61 mW | 14.57 mW | 36.08 mW |
| s5 (`sovite_txbf`, release 1.2) | 49.76 mW | 29.03 mW | 20.72 mW | 5.48 mW | 12.17 mW |
| ds1 (`sovite_txbf16`, release 1.1) | 99.18 mW | 37.55 mW | 61.63 mW | 17.06 mW | 41.00 mW |
| ds2 (`sovite_txbf16`, release 1.2) | 62.74 mW | 37.56 mW | 25.18 mW | 6.52 mW | 15.18 mW |
| gs1 (`sovite_txbf16_140`, release 1.3) | 73.44 mW | 43.77 mW | 29.66 mW | 8.07 mW | 17.59 mW |
| release-1.5 (`sovite_txbf`) | 49.69 mW | 29.03 mW | 20.66 mW | 5.49 mW | 12.18 mW |
| release-1.5 (`sovite_txbf16`) | 62.82 mW | 37.55 mW | 25.27 mW | 6.58 mW | 15.19 mW |
| release-1.5 (`sovite_txbf16_140`) | 73.14 mW | 43.77 mW | 29.37 mW | 7.78 mW | 17.55 mW |
| m2 (`sovite_txbf`, release 1.6) | 49.84 mW | 29.03 mW | 20.80 mW | 5.61 mW | 12.26 mW |
| m2 (`sovite_txbf16`, release 1.6) | 62.78 mW | 37.54 mW | 25.24 mW | 6.61 mW | 15.22 mW |
| m2 (`sovite_txbf16_140`, release 1.6) | 73.11 mW | 43.77 mW | 29.35 mW | 7.68 mW | 17.59 mW |
| n1 (`sovite_txbf`, release 1.7) | 49.78 mW | 29.05 mW | 20.72 mW | 5.52 mW | 12.22 mW |
| n1 (`sovite_txbf16`, release 1.7) | 62.95 mW | 37.56 mW | 25.38 mW | 6.64 mW | 15.22 mW |
| n1 (`sovite_txbf16_140`, release 1.7) | 73.27 mW | 43.79 mW | 29.48 mW | 7.82 mW | 17.64 mW |

## Status

All three chips are signed off in release 1.7. Runs n1 (`runs/release-1.7.rst`)
rebuilt each chip from a clean clone of commit 521eb27 and ended SIGNOFF PASS with
`--record` in func, shift and mbist at the slow, typical and fast corners (28
passed, the record check not applicable as the run writes it). The own checks then
passed 39 of 39 on `sovite_txbf16` and `sovite_txbf16_140`, and 38 of 39 on
`sovite_txbf`, whose hand-written chain test case had been drawn on the release 1.6
netlist; drawn again at commit af4e751, the test generator's self-test passed when
run again on the same build, and the final netlist reset sweeps ran again there over
the longer window of commit 7d38e97 (run record release-1.7). With the
recorded figures committed (commit 11280fd), each chip's sign-off ran again on the
same build with `--release` and ended SIGNOFF PASS (29 passed, the record check
included), and each chip's hand-off was written. `signoff/pending` is empty.
Hand-off results are in `doc/handoff.rst`, the production test's runs in
`runs/atpg-1.4.rst` and the release run records up to `runs/release-1.7.rst`.

The layouts are new in this release, from the same stage scripts as release 1.6;
only the RTL of the packet path's reset and REVISION changed. The reset sweep found
the fault that this release mends on the release 1.6 RTL mapped to generic gates,
with four sets of unit delays, but not on the release 1.6 final netlist of
`sovite_txbf` at the typical corner, whose gated word clock arrives after the burst
register's clock (run record release-1.7).

Earlier releases stay buildable from their release commits, each with its own
stage scripts:

| Release | Commit | Command after `git checkout COMMIT` | Gives |
|---|---|---|---|
| 1.0 | 4a21761 | `make signoff SIGNOFF_FLAGS=--release` | `sovite_txbf`, run s4's layout |
| 1.1 | f546f66 | `make signoff CHIP=sovite_txbf16 SIGNOFF_FLAGS=--release` | `sovite_txbf16`, run ds1's layout |
| 1.2 | 56459e9 | `make signoff CHIP=sovite_txbf16 SIGNOFF_FLAGS=--release`, or without `CHIP` | the gated chips, runs ds2's and s5's layouts |
| 1.3 | fbe3f8a | `make signoff CHIP=sovite_txbf16_140 SIGNOFF_FLAGS=--release`, or either other chip | the grade (run gs1's layout) and both gated chips |
| 1.4 | a9ac905 | `make signoff CHIP=... SIGNOFF_FLAGS=--release` for any of the three chips, then `make handoff` | the layouts of release 1.3 with the production test (runs at12, at16 and at140) |
| 1.5 | 5aee05e | `make signoff CHIP=... SIGNOFF_FLAGS=--release`, then `make handoff`; at a440ad7 also `make eco ECO=rev1 CHIP=sovite_txbf16` and `signoff run signoff/sovite_txbf16_rev1.toml` | the layouts with spare clusters and REVISION 0x0110, 0x0210 and 0x0310 (run l2), and the rehearsed metal-only ECO (run rev1) |
| 1.6 | c14f33f | `make signoff CHIP=... SIGNOFF_FLAGS=--release`, then `make handoff` | the layouts with the write path cleared by `write_clear` and REVISION 0x0120, 0x0220 and 0x0320 (runs m2) |

Main builds the layouts of release 1.7. Release 1.4 moved the choice of the ECO's
late-leaf sizing step from the chip's name to `late_leaf_sizing` in each chip's
configuration, and every final DEF stayed bit-identical then. The rehearsed ECO
of release 1.5 holds that layout's cell names and RTL in its script and patch, so
it stays in `eco/rev1/` and runs only at commit a440ad7; neither CI nor `make
signoff` runs it.

The grade met 7.14 ns on its first layout at its own period, with +0.614 ns of
setup at the slow corner, against +0.239 ns for the released 16-element layout
timed at 7.14 ns (run record speed-baseline). Its clock tree needed one more ECO
step, which sizes up the buffer above each late leaf (run record speed-1.3). The
restructured CORDIC step and accumulator, proved equal to the released RTL, lost
slack in layout and were not taken, so the RTL is that of release 1.2.

Clock tree margins to the 0.2 ns skew target, on sign-off's extraction at the slow
corner, in runs n1 of release 1.7:

| Chip | Worst branch | Worst pair of branches | What limits it |
|---|---|---|---|
| `sovite_txbf` | 0.147 ns (53 ps), register tree (func) | 0.149 ns (51 ps), `link_clk_mux` to register tree (shift) | the link domain's tree in shift, behind the test clock mux, against the register tree |
| `sovite_txbf16` | 0.147 ns (53 ps), `engine.commit` (func) | 0.178 ns (22 ps), register tree to `engine.commit` (func) | the delay engine's commit branch against the register tree |
| `sovite_txbf16_140` | 0.141 ns (59 ps), `play.ring` (func) | 0.146 ns (54 ps), `play.ring` to `interp.pipeline` (func) | the playback ring against the interpolator pipeline |

What was not run, or is open:
- The kit's extra DRC rules are not part of sign-off at this size
  (`[decks] extra_rules = false`). They ran on their own on the GDS of every
  release up to 1.3 (`runs/extra-rules.rst`), and on release 1.5 on the 12-element
  chip's GDS, and on releases 1.6 and 1.7 on `sovite_txbf`'s GDS (release 1.7:
  3,776 s, no marker outside the pad cells). They were not run on the 16-element
  chips' release 1.6 and 1.7 GDS (`runs/extra-rules.rst`).
- IR drop and power are taken at the typical corner only, and no dynamic IR drop
  was analysed. Shift-mode power leaves out the pads.
- The production test covers stuck-at faults only: no transition faults, IDDQ or
  at-speed capture. 331 SRAM pin faults a chip (`A_BM`, `A_MEN`, `A_WEN` and
  `A_REN` stuck at 1) cannot change an access of these wrappers and stay
  undetected. The faults whose search ends at 100 backtracks are searched once more
  at 10,000, and those that abort again stay undetected (351, 398 and 468 faults on
  the three chips, `runs/release-1.7.rst`).
- Every simulation of the test patterns has zero delay. The functional pattern's
  strobes come from each output group's valid window on the final layout's timing,
  with 0.5 ns of margin, at a tester load taken equal to the board load; the grade's
  pattern runs at a tester period of 7.5 ns, since on its release 1.7 layout every
  group keeps that margin only down to 7.28 ns (Sovite-TXBF integration notes).
- The element table's clock leads its registers by 0.367 ns on `sovite_txbf` and
  0.419 ns on the grade at the fast corner, less than the 0.45 ns that the
  specification plans for it (section Clocks of the macros); on `sovite_txbf16` it
  is 0.454 ns. Sign-off's hold at every macro pin is at least +0.111 ns at the fast
  corner in func (the element table's `A_BM[0]` on `sovite_txbf16`).
- Spare cells are not tested in production. The rehearsed ECO belongs to the
  release 1.5 layout and was not carried to releases 1.6 and 1.7, and its patterns were
  never generated. While every metal revision bit is 0 the REVISION testbench
  cannot see their order or their folding to constants; those two mutants are caught
  only on a metal-1 copy, and the netlist check of the bit nets covers the rest.
- Sign-off runs the REVISION testbench for its coverage and mutant checks on the
  RTL only; the own check `revision-final-bench` runs it on each final netlist.
- The Liberty views time func mode only, and the SPEF corners scale the nominal
  extraction's capacitance (1.12 slow, 0.88 fast).
- The testbench is locked. Mutant 93 (a clamp flag that a set clamping element 0
  alone would show) is a weak test that the bench could not take
  (`runs/mutants.rst`). Mutant 101 of release 1.7 (`write_clear` held low)
  survives the two-state runs of sign-off's mutant check; the locked bench's link
  run in the four-state simulator finds it, and CI now runs that run and its bad
  case (`make ci-four-state-bench`), which sign-off's count does not include.
- The reset sweep runs one pair of packets (the element table, then bank 0), on the
  final netlists at the typical corner only, and in CI on the 12-element RTL only;
  the 16-element RTL and the grade's period were swept once by hand (run record
  release-1.7). Its simulations model no metastability: a register whose input
  changes at its clock edge takes the old or the new value.
- The clock tree margins are on the paths that the clock-tree script finds
  (run record clock-balance).
- The grade's sign-off assumes a board that delivers the trigger within its 3.57 ns
  window; the released chips' board does not (Sovite-TXBF integration notes).

Mutants are caught at 90% over all modules (27 of 30) on `sovite_txbf` and 87% (26
of 30) on each 16-element chip, and at 80% in control logic (16 of 20) on each chip,
in runs n1 of release 1.7, with the REVISION testbench beside the locked one. Each
survivor, and why the locked bench cannot see it, is listed in `runs/mutants.rst`.

The RTL was frozen at commit b50a2c4 for release 1.0. It changed at commit
ec32981 for a review finding (the odd elements' start phase), for release 1.1 the
element count became a define, and for release 1.2 the register clock gates went
in (commits 7faf89c to 9adfbe6), with the function unchanged: the locked bench
passes every run at both counts on the RTL and on both netlists of each chip.
Releases 1.3 and 1.4 did not change it. Release 1.5 added REVISION at 0x16 and
its revision cell pairs (commit 1732d8a), with the layout code from each chip's
design description; every other register and the function are unchanged, and the
locked bench passes every run on the RTL and both netlists of each chip. Release
1.6 moved the memory write path off the asynchronous reset (commit 2153923) and
raised the base-layer revision (commit c44f9e1); the locked bench, with its new
test of packets cut by a reset, passes every run on the RTL and both netlists of
each chip. Release 1.7 retimed the packet path's reset (commit 18e22ea) and raised
the base-layer revision again (commit c164cb4); the locked bench passes every run on
the RTL and both netlists of each chip. Each chip's outline is frozen in
`flow/floorplan.tcl`.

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
three floorplans. Since release 1.7 the 12-element chip also runs the reset sweep on its
RTL and on generic gates with four sets of unit delays, the sweep's bad cases, and
the bench's link run in the four-state simulator with its bad case.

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

`make reset-sweep-generic CHIP=...` lets `rst_n` fall at every instant across the
start of a WAVE packet's burst and its words, on the RTL and on the RTL mapped to
generic gates with unit delays, and `make reset-sweep-final CHIP=...` does the same
on the final netlist with its typical-corner delays (an own check of `make signoff`);
every memory must hold the packet whole or not at all. `make reset-sweep-selftest`
runs their bad cases.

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
