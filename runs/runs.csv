run,stage,netlist,wns_ns,tns_ns,hold_ns,overflow,drc,core_mm2,cells_mm2,minutes,note
r1,floorplan,core first commit,,,,,,2.992,0.875,0.01,die 2257 x 2714 um; core 1516.32 x 1973.16 um
r1,place,core first commit,-0.63,-2.51,-0.65,,,2.992,0.896,0.18,ideal clocks; scan data pins left out; hold miss on SRAM pins before the tree
r1,cts,core first commit,0.00,0.00,0.00,,,2.992,0.930,0.52,SRAM lead 0.49 to 0.64 ns at fast after 168 delay cells
r1,route,core first commit,,,,0,0,2.992,0.935,0.47,global route uses 14% of the tracks; timing in the final row
r1,final,core first commit,-0.05,-0.05,0.00,0,0,2.992,0.935,0.08,extracted; trig input over by 0.05 ns after hold padding
r2,floorplan,project synthesis,,,,,,2.814,0.782,0.01,die 2212 x 2653 um; core 1471.20 x 1912.68 um
r2,place,project synthesis,-0.51,-1.87,-0.74,,,2.814,0.815,0.18,ideal clocks; scan data pins left out; core_clk alone +0.07
r2,cts,project synthesis,0.00,0.00,0.00,,,2.814,0.842,0.55,SRAM lead 0.49 to 0.57 ns at fast after 214 delay cells; trig register on the early branch
r2,route,project synthesis,,,,0,0,2.814,0.849,0.45,global route uses 14% of the tracks; timing in the final row
r2,final,project synthesis,0.61,0.00,0.00,0,0,2.814,0.849,0.08,functional met (core_clk +0.62); shift mode 959 hold and 18 setup misses
r3,final,project synthesis,1.02,0.00,0.085,4,0,2.814,0.860,0.87,sign-off in func shift and mbist at three corners; shift met after two-mode repair and the scan_en delay line; 5 SRAM input pins over the slew limit
r4,final,project synthesis,1.01,0.00,0.072,5,0,2.814,0.861,1.05,far access registers moved beside their pins; A_DIN[30] still 1.29 ns with its feedback gate left behind
r5,final,project synthesis,1.09,0.00,0.094,4,0,2.814,0.860,1.00,every cell on an SRAM pin net moved; all eight sign-off timing groups pass
r6,eco,project synthesis,1.09,0.00,0.122,4,0,2.814,0.863,0.33,hold repaired again on extracted wires to 0.1 ns; 439 buffers and 738 nets routed again
s3,signoff,freeze netlist,1.19,0.00,0.102,0,1,2.814,0.867,31.5,whole sign-off OPEN: GFil.g density the only miss; LVS clean
r7,final,finding 1 netlist,1.21,0.00,0.108,0,0,2.814,0.861,1.6,sign-off without the function groups (run s4's first pass): electrical fails on the element table's A_DOUT[37] at 67.24 fF against 64; DRC clean with the wide fillers
r8,final,finding 1 netlist,1.14,0.00,0.104,0,0,2.814,0.859,1.1,SRAM read-data registers moved beside their pins; longest SRAM read-data net now short
s4,signoff,finding 1 netlist,1.14,0.00,0.104,0,0,2.814,0.859,28.5,whole sign-off PASS on r8's layout; GatPoly 16.10% and Activ 36.60% after fill; every own check passes
release-1.0,signoff,finding 1 netlist,1.14,0.00,0.104,0,0,2.814,0.859,54,clean checkout of 4a21761: make signoff with --release PASS and 21 own checks pass; layout bit-identical to s4; make handoff writes 15 files
clock-tree-1.0,clock tree,finding 1 netlist,,,,,,2.814,0.859,1.7,release 1.0 layout: every built tree within 0.2 ns without the SRAM lead delay cells; s4's 0.82 ns skew is a lead delay cell on the table's byte mask register
d1,floorplan,16-element netlist,,,,,,3.015,0.887,0.01,sovite_txbf16: die 2263 x 2721 um; core 1522.08 x 1980.72 um derived at 53% and 1.3 and frozen
d1,place,16-element netlist,-0.45,-3.49,-0.72,,,3.015,0.925,0.2,sovite_txbf16: ideal clocks; 54.2% placed; chains of 1080 and 1081 flops
d1,cts,16-element netlist,0.06,0.00,0.05,,,3.015,0.964,0.45,sovite_txbf16: SRAM lead by 289 delay cells
d1,route,16-element netlist,,,,1,0,3.015,0.972,0.4,sovite_txbf16: global route uses 14.7% of the tracks; one Metal4 edge one track over; detailed route clean
d1,final,16-element netlist,1.26,0.00,0.12,0,0,3.015,0.973,0.1,sovite_txbf16: extracted; func shift and mbist
d1,signoff,16-element netlist,1.33,0.00,0.113,0,0,3.015,0.973,47.9,sovite_txbf16: sign-off without the function groups; all 20 layout logic and timing groups pass
ds1,signoff,16-element netlist,1.33,0.00,0.113,0,0,3.015,0.973,39.0,sovite_txbf16: whole sign-off PASS; 99.2 mW; own checks pass after the IR script fix
extra-rules,drc,finding 1 netlist,,,,,0,2.814,0.859,112.3,sovite_txbf (release 1.0 GDS): the kit's extra DRC rules with the main deck; 292 rules and no marker outside the pad cells
extra-rules,drc,16-element netlist,,,,,0,3.015,0.973,131.9,sovite_txbf16 (run ds1 GDS): the kit's extra DRC rules with the main deck; 292 rules and no marker outside the pad cells
release-1.1,signoff,finding 1 netlist,1.14,0.00,0.104,0,0,2.814,0.859,68,sovite_txbf from a clean clone of f546f66: make signoff with --release PASS and 23 own checks pass; layout bit-identical to s4
release-1.1,signoff,16-element netlist,1.33,0.00,0.113,0,0,3.015,0.973,74,sovite_txbf16 from a clean clone of f546f66: make signoff with --release PASS and 23 own checks pass; layout bit-identical to ds1
power-baseline,power,finding 1 netlist,,,,,,2.814,0.859,2.0,sovite_txbf (run s4 layout): power check alone; 82.65 mW of which 29.04 in the pads; core 53.61 mW
power-baseline,power,16-element netlist,,,,,,3.015,0.973,2.4,sovite_txbf16 (run ds1 layout): power check alone; 99.18 mW of which 37.55 in the pads; core 61.63 mW
g2,signoff,gated netlist (1d4006e),1.19,0.00,0.135,0,,2.814,,,first gated layout at 12 elements: core 21.35 mW; timing passes; clock tree over 0.2 ns at the slow corner (register tree 0.208 ns; branch pairs to 0.259 ns)
g19,signoff,gated netlist,1.36,0.00,0.102,0,,2.814,,,trial layout with the ECO clock balance; every branch and branch pair within 0.2 ns; same at 16 elements (setup +1.29 ns; hold +0.114 ns)
s5,signoff,gated netlist,1.36,0.00,0.102,0,0,2.814,0.875,36,sovite_txbf release 1.2 from a clean clone of 8006a30: SIGNOFF PASS and figures recorded; core power 20.72 mW (49.76 with the pads)
ds2,signoff,16-element gated netlist,1.29,0.00,0.114,0,0,3.015,0.972,41,sovite_txbf16 release 1.2 from a clean clone of 8006a30: SIGNOFF PASS and figures recorded; core power 25.18 mW (62.74 with the pads)
release-1.2,signoff,gated netlist,1.36,0.00,0.102,0,0,2.814,0.875,61,sovite_txbf from a clean clone of 56459e9: make signoff with --release PASS and 25 own checks pass; layout bit-identical to s5; hand-off written
release-1.2,signoff,16-element gated netlist,1.29,0.00,0.114,0,0,3.015,0.972,70,sovite_txbf16 from a clean clone of 56459e9: make signoff with --release PASS and 25 own checks pass; layout bit-identical to ds2; hand-off written
speed-baseline,timing,16-element gated netlist (ds2 layout),0.24,0.00,0.114,,,3.015,0.972,4,released ds2 layout timed at 7.14 ns on sign-off's extraction: every check passes; worst setup the interpolator at +0.239 ns; gate enables +0.800 ns
t0,timing,16-element gated netlist at 7.14 ns,0.57,0.00,0.095,0,,3.015,,5,the grade's own layout on release 1.2's flow: func setup +0.614 ns; clock tree over 0.2 ns (register tree 0.215 ns)
t1,timing,restructured CORDIC and accumulator,0.47,0.00,0.091,0,,3.015,0.985,5,loops restructured and proved equal; layout loses slack (CORDIC +0.560 ns against +0.871; a gate enable +0.468 ns); not taken
t2,place,16-element gated netlist at 7.14 ns,,,,,,3.015,,1,late leaves fed one level up in the ECO stage: register arrivals to 3.90 and 2.88 ns; dropped
t3,place,16-element gated netlist at 7.14 ns,,,,,,3.015,,1,late subtree fed one level up (arrivals 2.20 to 2.61 ns) and a 0.15 ns tree builder bound (no change); dropped
t4,timing,16-element gated netlist at 7.14 ns,0.57,0.00,0.102,0,,3.015,,5,buffers above late leaves sized up: register tree 0.123 ns (register-tree leaves only) and 0.210 ns (gated leaves too)
t5,timing,16-element gated netlist at 7.14 ns,0.57,0.00,0.102,0,,3.015,0.977,5,sized up once per shared buffer: register tree 0.152 ns; worst branch pair 0.164 ns; kept
gs1,signoff,16-element gated netlist at 7.14 ns,0.57,0.00,0.102,0,0,3.015,0.977,58,sovite_txbf16_140 from a clean clone of f4f4d79: SIGNOFF PASS and figures recorded; 73.44 mW on the workload (29.66 in the core); own checks 27 of 29 (ir-modes window bound; fixed in e22859f)
release-1.3,signoff,16-element gated netlist at 7.14 ns,0.57,0.00,0.102,0,0,3.015,0.977,74,sovite_txbf16_140 from a clean clone of fbe3f8a: make signoff with --release PASS and 29 own checks pass; layout bit-identical to gs1; hand-off written
release-1.3,signoff,16-element gated netlist,1.29,0.00,0.114,0,0,3.015,0.972,71,sovite_txbf16 from a clean clone of fbe3f8a: make signoff with --release PASS and 29 own checks pass; layout bit-identical to ds2; hand-off written
release-1.3,signoff,gated netlist,1.36,0.00,0.102,0,0,2.814,0.875,72,sovite_txbf from a clean clone of fbe3f8a: make signoff with --release PASS and 29 own checks pass; layout bit-identical to s5; hand-off written
at12,atpg,gated netlist (release 1.3 build of sovite_txbf),,,,,,,,43,make atpg: test coverage 98.95% (fault 95.35%); 1495 scan patterns + chain test; 1747 of 2078 functional credits; 0 mismatches at the pins; sample 100/100; proofs 20/20
at16,atpg,16-element gated netlist (release 1.3 build),,,,,,,,48,make atpg: test coverage 99.03% (fault 95.22%); 1584 scan patterns + chain test; 1747 of 2078 functional credits; 0 mismatches at the pins; sample 100/100; proofs 20/20
at140,atpg,16-element gated netlist at 7.14 ns (release 1.3 build),,,,,,,,47,make atpg: test coverage 99.03% (fault 95.22%); 1646 scan patterns + chain test; 1747 of 2078 functional credits; 0 mismatches at the pins; sample 100/100; proofs 20/20
release-1.4,signoff,16-element gated netlist at 7.14 ns,0.57,0.00,0.102,0,0,3.015,0.977,131,sovite_txbf16_140 from a clean clone of a9ac905: make signoff with --release PASS and 31 own checks pass (make atpg: 99.03% test coverage); layout bit-identical to gs1; hand-off with STIL written
release-1.4,signoff,16-element gated netlist,1.29,0.00,0.114,0,0,3.015,0.972,131,sovite_txbf16 from a clean clone of a9ac905: make signoff with --release PASS and 31 own checks pass (make atpg: 99.03% test coverage); layout bit-identical to ds2; hand-off with STIL written
release-1.4,signoff,gated netlist,1.36,0.00,0.102,0,0,2.814,0.875,117,sovite_txbf from a clean clone of a9ac905: make signoff with --release PASS and 31 own checks pass (make atpg: 98.95% test coverage); layout bit-identical to s5; hand-off with STIL written
l1,final,spare netlist (47 clusters),1.11,0.00,0.101,0,0,2.814,0.884,2,sovite_txbf with the spare stage: flow figures; clock tree misses 0.2 ns (register tree -0.014 ns margin)
l1,final,16-element spare netlist (48 clusters),1.45,0.00,0.100,0,0,3.015,0.999,2,sovite_txbf16 with the spare stage: flow figures; clock tree misses 0.2 ns (mod_gate -0.019 ns; register tree to mod_gate -0.076 ns)
l1,final,16-element spare netlist at 7.14 ns (48 clusters),0.54,0.00,0.103,0,0,3.015,0.997,2,sovite_txbf16_140 with the spare stage: flow figures; clock tree within 0.2 ns (+0.062 ns branch; +0.068 ns pair)
l2,final,spare netlist (47 clusters),1.11,0.00,0.101,0,0,2.814,0.884,2,sovite_txbf with late-leaf sizing: 3 buffers sized up; clock tree +0.050 ns branch and +0.027 ns pair margin; release 1.5 layout
l2,final,16-element spare netlist (48 clusters),1.45,0.00,0.102,0,0,3.015,0.999,2,sovite_txbf16 with late-leaf sizing: 6 buffers sized up; clock tree +0.044 ns branch and +0.071 ns pair margin; release 1.5 layout
rev1,eco,16-element ECO netlist (metal revision 1),1.51,0.00,0.096,0,0,3.015,0.999,40,sovite_txbf16 metal-only ECO on the l2 layout: SIGNOFF PASS (30 passed) with the frozen check; 0 cells added/removed/resized/moved; 6 nets rerouted; REVISION 0x0211
release-1.5,signoff,spare netlist (47 clusters),1.18,0.00,0.100,0,0,2.814,0.884,121,sovite_txbf from a clean clone of 5aee05e: make signoff with --release PASS and 38 own checks pass (make atpg: 99.02% test coverage); REVISION 0x0110; layout bit-identical to l2; hand-off with ECO guide written
release-1.5,signoff,16-element spare netlist (48 clusters),1.51,0.00,0.096,0,0,3.015,0.999,141,sovite_txbf16 from a clean clone of 5aee05e: make signoff with --release PASS and 38 own checks pass (make atpg: 99.10% test coverage); REVISION 0x0210; layout bit-identical to l2; hand-off with ECO guide written
release-1.5,signoff,16-element spare netlist at 7.14 ns (48 clusters),0.62,0.00,0.077,0,0,3.015,0.997,141,sovite_txbf16_140 from a clean clone of 5aee05e: make signoff with --release PASS and 38 own checks pass (make atpg: 99.09% test coverage); REVISION 0x0310; layout bit-identical to l2; hand-off with ECO guide written
m1,signoff,write-path netlist (base revision 2),1.47,0.00,0.106,0,0,2.814,0.885,52,sovite_txbf from a clean clone of c44f9e1: make signoff --record SIGNOFF PASS (28 passed); stopped in its own checks once sovite_txbf16's clock tree missed
m1,signoff,16-element write-path netlist,1.33,0.00,0.095,0,0,3.015,0.999,52,sovite_txbf16 from a clean clone of c44f9e1: make signoff --record SIGNOFF PASS (28 passed); own check clock-tree FAIL: register tree 0.215 ns (elem_clk divider early) and link_clk_mux to register tree 0.218 ns in shift
m1,signoff,16-element write-path netlist at 7.14 ns,0.56,0.00,0.107,0,0,3.015,1.005,52,sovite_txbf16_140 from a clean clone of c44f9e1: make signoff --record SIGNOFF PASS (28 passed); stopped in its own checks
m2,signoff,write-path netlist (base revision 2),1.47,0.00,0.106,0,0,2.814,0.885,130,sovite_txbf from a clean clone of fa7f8ff: make signoff --record SIGNOFF PASS (28 passed); own checks 37 of 38 and revision-netlist-selftest passed when run again at 59b7cbf; clock tree branch 0.134 pair 0.155 ns; 99.00% test coverage; REVISION 0x0120
m2,signoff,16-element write-path netlist,1.33,0.00,0.095,0,0,3.015,0.999,163,sovite_txbf16 from a clean clone of fa7f8ff: sign-off stopped by the out-of-memory killer and run again on the same build; make signoff --record SIGNOFF PASS (28 passed) and 38 own checks pass; clock tree branch 0.147 pair 0.195 ns; 99.08% test coverage; REVISION 0x0220
m2,signoff,16-element write-path netlist at 7.14 ns,0.56,0.00,0.107,0,0,3.015,1.005,146,sovite_txbf16_140 from a clean clone of fa7f8ff: make signoff --record SIGNOFF PASS (28 passed) and 38 own checks pass; clock tree branch 0.122 pair 0.154 ns; 99.09% test coverage; REVISION 0x0320
release-1.6,signoff,write-path netlist (base revision 2),1.47,0.00,0.106,0,0,2.814,0.885,42,sovite_txbf: signoff run --release on the m2 build at 639042d SIGNOFF PASS (29 passed); hand-off written
release-1.6,signoff,16-element write-path netlist,1.33,0.00,0.095,0,0,3.015,0.999,55,sovite_txbf16: signoff run --release on the m2 build at 801cfce SIGNOFF PASS (29 passed); hand-off written
release-1.6,signoff,16-element write-path netlist at 7.14 ns,0.56,0.00,0.107,0,0,3.015,1.005,50,sovite_txbf16_140: signoff run --release on the m2 build at 801cfce SIGNOFF PASS (29 passed); hand-off written
extra-rules,drc,write-path netlist (base revision 2),,,,,0,2.814,0.885,39.0,sovite_txbf (release 1.6 GDS of run m2): the kit's extra DRC rules with the main deck; 3 of 3 items pass and no marker outside the pad cells
n1,signoff,packet path reset netlist (base revision 3),1.02,0.00,0.099,0,0,2.814,0.887,134,sovite_txbf from a clean clone of 521eb27: make signoff --record SIGNOFF PASS (28 passed); own checks 38 of 39 (the chain test case drawn on the 1.6 netlist) and atpg-selftest passed when run again at 5ec0449; clock tree branch 0.147 pair 0.149 ns; 99.01% test coverage; REVISION 0x0130
n1,signoff,16-element packet path reset netlist,1.22,0.00,0.083,0,0,3.015,0.993,153,sovite_txbf16 from a clean clone of 521eb27: make signoff --record SIGNOFF PASS (28 passed) and 39 own checks pass; clock tree branch 0.147 pair 0.178 ns; 99.13% test coverage; REVISION 0x0230
n1,signoff,16-element packet path reset netlist at 7.14 ns,0.45,0.00,0.097,0,0,3.015,0.996,154,sovite_txbf16_140 from a clean clone of 521eb27: make signoff --record SIGNOFF PASS (28 passed) and 39 own checks pass; clock tree branch 0.141 pair 0.146 ns; 99.08% test coverage; REVISION 0x0330
release-1.7,signoff,packet path reset netlist (base revision 3),1.02,0.00,0.099,0,0,2.814,0.887,46,sovite_txbf: signoff run --release on the n1 build at 11280fd SIGNOFF PASS (29 passed); hand-off written
release-1.7,signoff,16-element packet path reset netlist,1.22,0.00,0.083,0,0,3.015,0.993,52,sovite_txbf16: signoff run --release on the n1 build at 11280fd SIGNOFF PASS (29 passed); hand-off written
release-1.7,signoff,16-element packet path reset netlist at 7.14 ns,0.45,0.00,0.097,0,0,3.015,0.996,54,sovite_txbf16_140: signoff run --release on the n1 build at 11280fd SIGNOFF PASS (29 passed); hand-off written
extra-rules,drc,packet path reset netlist (base revision 3),,,,,0,2.814,0.887,62.9,sovite_txbf (release 1.7 GDS of run n1): the kit's extra DRC rules with the main deck; 3 of 3 items pass and no marker outside the pad cells
