Run power-baseline: core power of the released layouts
=======================================================

Release 1.2 lowers the core power of both chips by register clock gating. Its
baseline is the power of each released layout: run s4's for ``sovite_txbf`` and run
ds1's for ``sovite_txbf16``. Main still builds both layouts bit-identical (final DEF
SHA-256 a32d03d4... and 74434535...), so the power check ran alone on them, each
with its own output folder, at commit f3bb5cc::

   signoff run signoff/sovite_txbf.toml --only power -j 4 --out <folder>/pb12
   signoff run signoff/sovite_txbf16.toml --only power -j 4 --out <folder>/pb16
   python3 scripts/power_breakdown.py <folder>/pb12 --netlist build/pnr/6_final.v
   python3 scripts/power_breakdown.py <folder>/pb16 --netlist build/sovite_txbf16/pnr/6_final.v

Both passed (4 of 4 items, 122 s and 142 s) and repeat the released figures: 82.65
and 99.18 mW. Core power is the check's ``power_mw`` minus its ``pad_power_mw``, so
53.6 mW and 61.6 mW, and the 20% target is at most 43.0 and 49.3 mW.

Figures of the power check
==========================

The workload is the locked testbench's ``test=workload`` run on the final netlist
with its extracted parasitics, in func mode at the typical corner, core_clk at
8.51 ns. The check takes its activity from a run without cell delays, so glitch
power is left out.

================================  ==============  ==============
Figure                            sovite_txbf     sovite_txbf16
================================  ==============  ==============
power_mw                          82.653          99.181
internal_power_mw                 54.048          63.712
switching_power_mw                28.593          35.455
leakage_power_mw                  0.012           0.014
clock_power_mw                    14.572          17.058
sequential_power_mw               36.081          40.998
combinational_power_mw            2.828           3.427
macro_power_mw                    0.133           0.144
pad_power_mw                      29.039          37.555
workload_ns                       280,009         352,446
workload_energy_nj                23,143          34,956
Core power (power minus pads)     53.61           61.63
Target, 20% less                  42.89           49.30
================================  ==============  ==============

The power check's own groups put 14.6 mW (12 elements) in the clock network and
36.1 mW in the sequential cells. ``scripts/power_breakdown.py`` sums the check's
per-instance table again (it must equal the check's total within 0.1%) and sorts it
by kind and unit. Registers are the flip-flops and latches, whose internal power is
almost all in the clock pin. The clock tree is the tree builder's buffers, the
gates, the SRAM lead delay cells and the link clock multiplexer. Each tree cell is
shared among the units of the registers below it, traced through the layout's
netlist. Datapath cells were flattened out of their units by synthesis, so they
stand as "(no unit)".

sovite_txbf (run s4's layout)
=============================

By kind

==============  =========  ======  ======
Kind            Instances  mW      Core %
==============  =========  ======  ======
registers           7,633   36.08   67.3%
clock tree          1,400   14.33   26.7%
SRAMs                   9    0.13    0.2%
datapath          164,165    3.07    5.7%
==============  =========  ======  ======

By unit

========================  =========  ==========  =====  ========  ======
Unit                      Registers  Clock tree  SRAMs  Datapath  Total
========================  =========  ==========  =====  ========  ======
u_core.u_engine                7.40        3.08   0.00      0.00   10.48
u_core.gen_bank[*]             5.16        2.26   0.13      0.00    7.55
u_core.u_seq                   5.10        1.91   0.00      0.00    7.02
u_core.u_window                3.85        1.46   0.00      0.00    5.31
u_core.u_play                  3.90        1.33   0.00      0.00    5.23
u_core.u_interp                3.34        1.08   0.00      0.00    4.42
u_core.u_sdm                   2.96        1.21   0.00      0.00    4.17
(no unit)                      0.04        0.04   0.00      3.07    3.16
u_core.u_pkt_rx                1.58        0.63   0.00      0.00    2.21
u_core.u_elem_table            0.86        0.52   0.01      0.00    1.39
u_core.u_cfg                   0.66        0.24   0.00      0.00    0.90
u_core.u_link_rx               0.47        0.28   0.00      0.00    0.75
u_core.u_readback              0.36        0.14   0.00      0.00    0.50
u_core.u_mbist                 0.31        0.11   0.00      0.00    0.43
u_core.u_clk_rst               0.07        0.03   0.00      0.00    0.10
========================  =========  ==========  =====  ========  ======

Register groups, the 25 of most power

==================================================  =====  ======  ======  ==========
Register group                                      Flops  mW      + tree  Load rate
==================================================  =====  ======  ======  ==========
u_core.u_window.window_q                              768   3.855   5.312      0.1119
u_core.u_play.phase_q                                 324   1.777   2.367      0.1466
u_core.u_engine.phase_set                             324   1.413   2.002      0.0001
u_core.u_engine.phase_shadow                          324   1.397   1.988      0.0001
u_core.gen_bank.u_bank.din_q                          256   1.249   1.874      0.0005
u_core.gen_bank.u_bank.bm_q                           256   1.286   1.857      0.0005
u_core.u_play.weight_q                                192   1.230   1.591      0.2986
u_core.gen_bank.u_bank.read_q                         256   1.119   1.557      0.0074
u_core.u_pkt_rx.payload_q                             208   0.954   1.343      0.0012
u_core.u_sdm.gen_elem.u_modulator.first_q             264   0.967   1.299      0.1538
u_core.u_sdm.gen_elem.u_modulator.second_q            264   0.938   1.290      0.1596
u_core.u_engine.weight_shadow                         192   0.905   1.263      0.0000
u_core.u_engine.weight_set                            192   0.903   1.260      0.0000
u_core.u_sdm.mod_sample_q                             192   0.809   1.213      0.0225
u_core.u_seq.entry_step                               128   0.642   0.884      0.0000
u_core.u_seq.entry_length                             128   0.643   0.876      0.0000
u_core.u_seq.entry_fire                               128   0.636   0.868      0.0000
u_core.u_seq.entry_angle                              128   0.630   0.864      0.0000
u_core.gen_bank.u_bank.bist_addr_q                     72   0.362   0.512      0.0000
u_core.gen_bank.u_bank.addr_q                          72   0.341   0.491      0.0033
u_core.u_cfg.counts_q                                  64   0.323   0.441      0.0000
u_core.u_elem_table.din_q                              48   0.231   0.440      0.0012
u_core.u_link_rx.storage_q                            144   0.271   0.418      0.0022
u_core.u_play.start_samples_q                          64   0.279   0.406      0.0002
u_core.u_elem_table.bm_q                               48   0.238   0.406      0.0022
==================================================  =====  ======  ======  ==========

sovite_txbf16 (run ds1's layout)
================================

By kind

==============  =========  ======  ======
Kind            Instances  mW      Core %
==============  =========  ======  ======
registers           8,655   41.00   66.5%
clock tree          1,751   16.82   27.3%
SRAMs                   9    0.14    0.2%
datapath          179,242    3.67    6.0%
==============  =========  ======  ======

By unit

========================  =========  ==========  =====  ========  ======
Unit                      Registers  Clock tree  SRAMs  Datapath  Total
========================  =========  ==========  =====  ========  ======
u_core.u_engine                9.01        3.60   0.00      0.00   12.61
u_core.gen_bank[*]             5.15        3.28   0.14      0.00    8.57
u_core.u_seq                   5.12        1.93   0.00      0.00    7.05
u_core.u_window                5.15        1.90   0.00      0.00    7.05
u_core.u_play                  4.88        1.58   0.00      0.00    6.46
u_core.u_sdm                   3.92        1.54   0.00      0.00    5.46
u_core.u_interp                3.38        1.05   0.00      0.00    4.43
(no unit)                      0.04        0.03   0.00      3.67    3.74
u_core.u_pkt_rx                1.60        0.65   0.00      0.00    2.25
u_core.u_elem_table            0.87        0.52   0.00      0.00    1.39
u_core.u_cfg                   0.66        0.25   0.00      0.00    0.90
u_core.u_link_rx               0.47        0.23   0.00      0.00    0.70
u_core.u_readback              0.36        0.13   0.00      0.00    0.49
u_core.u_mbist                 0.31        0.11   0.00      0.00    0.42
u_core.u_clk_rst               0.07        0.02   0.00      0.00    0.10
========================  =========  ==========  =====  ========  ======

Register groups, the 25 of most power

==================================================  =====  ======  ======  ==========
Register group                                      Flops  mW      + tree  Load rate
==================================================  =====  ======  ======  ==========
u_core.u_window.window_q                             1024   5.150   7.049      0.1154
u_core.u_play.phase_q                                 432   2.370   3.132      0.1523
u_core.u_engine.phase_set                             432   1.895   2.663      0.0001
u_core.u_engine.phase_shadow                          432   1.879   2.647      0.0001
u_core.gen_bank.u_bank.din_q                          256   1.247   2.351      0.0004
u_core.gen_bank.u_bank.bm_q                           256   1.271   2.172      0.0004
u_core.u_play.weight_q                                256   1.606   2.050      0.2856
u_core.u_sdm.gen_elem.u_modulator.first_q             352   1.319   1.751      0.1655
u_core.u_sdm.gen_elem.u_modulator.second_q            352   1.284   1.725      0.1701
u_core.u_engine.weight_shadow                         256   1.222   1.670      0.0000
u_core.u_engine.weight_set                            256   1.228   1.670      0.0000
u_core.u_sdm.mod_sample_q                             256   1.059   1.610      0.0178
u_core.gen_bank.u_bank.read_q                         256   1.128   1.493      0.0079
u_core.u_pkt_rx.payload_q                             208   0.964   1.362      0.0009
u_core.u_seq.entry_length                             128   0.643   0.883      0.0000
u_core.u_seq.entry_angle                              128   0.634   0.875      0.0000
u_core.u_seq.entry_step                               128   0.643   0.873      0.0000
u_core.u_seq.entry_fire                               128   0.638   0.872      0.0000
u_core.gen_bank.u_bank.bist_addr_q                     72   0.358   0.616      0.0000
u_core.gen_bank.u_bank.addr_q                          72   0.338   0.571      0.0036
u_core.u_cfg.counts_q                                  64   0.323   0.448      0.0000
u_core.u_elem_table.din_q                              48   0.232   0.432      0.0010
u_core.u_link_rx.storage_q                            144   0.275   0.413      0.0017
u_core.u_elem_table.bm_q                               48   0.238   0.405      0.0017
u_core.u_play.start_samples_q                          64   0.273   0.393      0.0001
==================================================  =====  ======  ======  ==========

Causes, ranked
==============

1. Register clock pins: 36.1 mW (67% of the core) at 12 elements, 41.0 mW at 16.
   Every one of the 7,633 flip-flops (8,655 at 16) is clocked on every core cycle,
   at about 4.7 uW each, whether it loads or not.
2. The clock tree that reaches them: 14.3 mW (27%) and 16.8 mW. About 1.9 uW a clock
   pin, so a flop whose clock is stopped at a gate above its leaf buffers saves
   about 6.5 uW.
3. Datapath: 3.1 mW and 3.7 mW. SRAMs: 0.13 mW, since the memory enables already
   follow the accesses.

The load rate in the tables is the mean toggle rate of a group's Q pins per core
cycle, a lower bound of how often it loads a new value. Counted by group:

=====================  ==================  ==================
Load rate              sovite_txbf         sovite_txbf16
=====================  ==================  ==================
under 1%               4,674 flops, 30.5   5,062 flops, 33.9
1% to 5%               456 flops, 2.9      486 flops, 3.1
5% and over            2,503 flops, 17.0   3,107 flops, 20.9
=====================  ==================  ==================

(mW of register and tree power). The flops that load on under 1% of cycles carry
57% of the core power. By unit (12 elements): the delay engine 1,515 flops and
9.5 mW, the banks 1,056 and 7.3 mW, the sequencer 1,021 and 6.9 mW, the packet
receiver 319 and 2.1 mW, the element table 178 and 1.4 mW, configuration 130 and
0.9 mW, play control 134 and 0.9 mW, readback 74 and 0.5 mW, MBIST 62 and 0.4 mW.
The link write side (``u_link_rx.storage_q``, 144 flops on ``link_clk``) stays
ungated, as the architecture requires. The groups with load rates of 10 to 30%
are the playback path: the sample window and the phase and weight rings, which
shift on every playback cycle, the interpolator and the modulators.

Groups and expected savings
===========================

Before each unit's RTL changed, its register groups were ranked on the tables
above and each group's saving was worked out, so that the 20% is a sum with
margin. A flop whose clock stops saves about 6.5 uW with its share of the tree
(3.25 uW behind ``mod_clk``, which runs at half rate), and each gate costs about
10 uW. Open fractions were counted on the workload of the RTL, 32,885 core cycles
at 12 elements and 41,381 at 16. Memory enables already follow the accesses, so
they are no saving.

=====================================  ===========  ===========  =============
Group (gate)                           Flops        Open         Saving, mW
=====================================  ===========  ===========  =============
engine pass (``u_cg_pass``)            956 / 1,128  6.2% / 5.4%  5.82 / 6.92
engine commit (``u_cg_commit``)        533 / 705    0.06%        3.45 / 4.57
engine attitude                        80           2 cycles     0.51 / 0.51
CORDIC rotation                        94           2.3% / 1.8%  0.59 / 0.59
bank access, eight gates               608          6.1% / 6.4%  3.63 / 3.62
bank read, eight gates                 256          5.0% / 5.3%  1.50 / 1.50
bank BIST, eight gates                 208          0            1.27 / 1.27
element table access, read, BIST       107, 48, 25  2.7%, 1.5%,  1.12 / 1.12
                                                    0
MBIST controller                       62           0            0.39 / 0.39
sector table                           512          0.02%        3.32 / 3.32
arm check                              333          0.08%        2.15 / 2.15
sequencer pass and fire                129          0.07%        0.83 / 0.83
configuration, events                  36, 75       0.02%        0.70 / 0.70
packet payload, framing, words         208, 44, 77  8% / 6%      1.97 / 2.00
readback frame, request                38, 31       0.2%         0.43 / 0.43
sample window (playback only)          768 / 1,024  68% / 73%    1.57 / 1.77
play control ring (playback only)      557 / 733    69% / 73%    1.13 / 1.26
interpolator                           596          69% / 74%    1.20 / 1.01
play sector, start, word               42, 64, 32   small, 40%   0.78 / 0.78
modulator inputs, one gate each        204 / 272    1/N          1.10 / 1.50
integrators, one gate each             528 / 704    66% / 70%    0.46 / 0.52
all                                                              33.9 / 36.8
=====================================  ===========  ===========  =============

That is 63% and 60% of the core power, three times the target, so the target
stands even if the tree's share were not saved at all. The memory bullet of the
first plan was dropped, as the baseline showed no saving in it, and the
modulator inputs, bank read registers, packet receiver and idle interpolator were
added (design review, finding P5). The measured savings are in run record
power-1.2.
