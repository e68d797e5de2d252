Run power-1.2: core power of release 1.2
=========================================

Release 1.2 lowers the core power of both chips by register clock gating, with
the function unchanged. Core power is the sign-off power check's ``power_mw`` minus
its ``pad_power_mw``, on the locked testbench's workload at 8.51 ns and the typical
corner. The baseline is the released layouts (run record power-baseline): 53.61 mW
for ``sovite_txbf`` and 61.63 mW for ``sovite_txbf16``, so the 20% target is at
most 42.89 and 49.30 mW. The figures after the change are those of runs s5 and ds2,
the whole sign-off of each chip from a clean clone of commit 8006a30, which ended
SIGNOFF PASS.

=====================  ============  ============  ============  ============
Core power (mW)        s4 (1.0)      s5 (1.2)      ds1 (1.1)     ds2 (1.2)
=====================  ============  ============  ============  ============
Core                   53.61         20.72         61.63         25.18
Saving                               61.3%                       59.1%
Target                               42.89                       49.30
=====================  ============  ============  ============  ============

Both chips meet the target with a wide margin. An array of 256 elements of
sixteen ``sovite_txbf16`` takes 583 mW less from its core supply, and one of
twenty-two ``sovite_txbf`` 724 mW less.

Every figure of the power check
===============================

================================  ========  ========  ========  ========
Figure                            s4        s5        ds1       ds2
================================  ========  ========  ========  ========
power_mw                          82.653    49.757    99.181    62.740
internal_power_mw                 54.048    25.908    63.712    32.557
switching_power_mw                28.592    23.837    35.455    30.169
leakage_power_mw                  0.012     0.013     0.014     0.014
clock_power_mw                    14.572    5.484     17.058    6.519
sequential_power_mw               36.081    12.172    40.998    15.181
combinational_power_mw            2.828     2.935     3.427     3.336
macro_power_mw                    0.133     0.133     0.144     0.144
pad_power_mw                      29.039    29.033    37.555    37.561
workload_ns                       280,009   280,009   352,446   352,446
workload_energy_nj                23,143    13,932    34,956    22,113
================================  ========  ========  ========  ========

The s4 and ds1 columns are the baseline runs pb12 and pb16 on those layouts. The
pads, the SRAMs and the datapath are where they were. The register and clock
figures fell by two thirds, as intended.

Core power by kind and unit after the change
============================================

From ``scripts/power_breakdown.py`` on each run's per-instance table, with each
clock tree cell shared among the units of the registers below it. The clock tree
now holds the gates too.

sovite_txbf, run s5
-------------------

By kind

==============  =========  ======  ======
Kind            Instances  mW      Core %
==============  =========  ======  ======
registers           7,665   12.17   58.7%
clock tree          1,687    5.18   25.0%
SRAMs                   9    0.13    0.6%
datapath          162,279    3.24   15.6%
==============  =========  ======  ======

By unit

========================  =========  ==========  =====  ========  ======
Unit                      Registers  Clock tree  SRAMs  Datapath  Total
========================  =========  ==========  =====  ========  ======
u_core.u_window                2.91        0.98   0.00      0.00    3.89
u_core.u_play                  2.66        0.93   0.00      0.00    3.59
u_core.u_interp                2.67        0.76   0.00      0.00    3.44
(no unit)                      0.02        0.02   0.00      3.24    3.28
u_core.u_sdm                   1.90        0.72   0.00      0.00    2.62
u_core.gen_bank[*]             0.33        0.55   0.13      0.00    1.00
u_core.u_seq                   0.38        0.36   0.00      0.00    0.74
u_core.u_link_rx               0.47        0.25   0.00      0.00    0.72
u_core.u_engine                0.45        0.21   0.00      0.00    0.67
u_core.u_pkt_rx                0.17        0.14   0.00      0.00    0.31
u_core.u_cfg                   0.10        0.08   0.00      0.00    0.18
u_core.u_clk_rst               0.07        0.06   0.00      0.00    0.13
u_core.u_elem_table            0.03        0.06   0.01      0.00    0.10
u_core.u_readback              0.01        0.04   0.00      0.00    0.05
u_core.u_mbist                 0.00        0.01   0.00      0.00    0.01
========================  =========  ==========  =====  ========  ======

sovite_txbf16, run ds2
----------------------

By kind

==============  =========  ======  ======
Kind            Instances  mW      Core %
==============  =========  ======  ======
registers           8,694   15.18   60.3%
clock tree          1,648    6.14   24.4%
SRAMs                   9    0.14    0.6%
datapath          178,156    3.71   14.7%
==============  =========  ======  ======

By unit

========================  =========  ==========  =====  ========  ======
Unit                      Registers  Clock tree  SRAMs  Datapath  Total
========================  =========  ==========  =====  ========  ======
u_core.u_window                4.09        1.37   0.00      0.00    5.46
u_core.u_play                  3.59        1.30   0.00      0.00    4.88
(no unit)                      0.03        0.03   0.00      3.71    3.77
u_core.u_interp                2.81        0.91   0.00      0.00    3.72
u_core.u_sdm                   2.60        1.00   0.00      0.00    3.60
u_core.gen_bank[*]             0.35        0.45   0.14      0.00    0.93
u_core.u_engine                0.51        0.22   0.00      0.00    0.73
u_core.u_seq                   0.38        0.31   0.00      0.00    0.69
u_core.u_link_rx               0.47        0.21   0.00      0.00    0.69
u_core.u_pkt_rx                0.15        0.11   0.00      0.00    0.26
u_core.u_cfg                   0.10        0.08   0.00      0.00    0.17
u_core.u_clk_rst               0.07        0.05   0.00      0.00    0.12
u_core.u_elem_table            0.03        0.05   0.00      0.00    0.08
u_core.u_readback              0.01        0.04   0.00      0.00    0.05
u_core.u_mbist                 0.00        0.01   0.00      0.00    0.01
========================  =========  ==========  =====  ========  ======

Against the baseline, the engine went from 10.48 to 0.67 mW (12 elements), the
banks from 7.55 to 1.00, the sequencer from 7.02 to 0.74 and the packet receiver
from 2.21 to 0.31. What remains is the playback path: the sample window, the play
control rings, the interpolator and the modulators, which run through every sector
that plays, and the link write side, which stays ungated.

The largest register groups left, 12 elements:

==================================================  =====  ======  ======  ==========
Register group                                      Flops  mW      + tree  Load rate
==================================================  =====  ======  ======  ==========
u_core.u_window.window_q                              768   2.909   3.894      0.1119
u_core.u_play.phase_q                                 324   1.361   1.835      0.1466
u_core.u_play.weight_q                                192   0.989   1.269      0.2986
u_core.u_sdm.gen_elem.u_modulator.first_q             264   0.794   1.009      0.1538
u_core.u_sdm.gen_elem.u_modulator.second_q            264   0.766   0.986      0.1596
u_core.u_link_rx.storage_q                            144   0.273   0.398      0.0022
u_core.u_interp.elem_q                                 40   0.217   0.263      0.3126
u_core.u_sdm.mod_sample_q                             192   0.115   0.250      0.0225
u_core.gen_bank.u_bank.read_q                         256   0.087   0.238      0.0074
u_core.gen_bank.u_bank.bm_q                           256   0.082   0.181      0.0005
u_core.gen_bank.u_bank.din_q                          256   0.080   0.180      0.0005
u_core.u_engine.phase_shadow                          324   0.112   0.165      0.0001
u_core.u_interp.shade_high_q9                          24   0.126   0.160      0.2624
u_core.u_sdm.bus_sample_q                              16   0.108   0.147      0.2735
u_core.u_pkt_rx.payload_q                             208   0.077   0.132      0.0012
==================================================  =====  ======  ======  ==========

Power after each kind of change
===============================

Each kind of change was built alone on top of the ones before it, from the RTL of
its commit with the flow of commit 8006a30, and judged with the power check on
its routed layout (``make power``, each with its own output folder). The first
step's own saving includes the flow's changes, since the baseline is the released
layout.

====================================  ==========  ===========  ==========  ===========
Change (RTL commit)                   Core, 12    Saved, 12    Core, 16    Saved, 16
====================================  ==========  ===========  ==========  ===========
baseline (runs pb12, pb16)            53.61                    61.63
delay engine and CORDIC (40afcab)     44.39       9.22         49.37       12.26
memory wrappers and MBIST (d941339)   35.15       9.24         39.89       9.48
host-written units (231daf4)          25.95       9.20         30.63       9.26
playback path (9adfbe6), runs s5/ds2  20.72       5.23         25.18       5.45
====================================  ==========  ===========  ==========  ===========

The savings stated before the RTL changed, from the baseline's groups at about
6.5 uW a stopped flop, were 10.4, 7.9, 9.4 and 6.2 mW at 12 elements (33.9 in all)
and 12.6, 7.9, 9.4 and 6.8 mW at 16 (36.7). The measured savings are 32.9 and
36.5 mW. The estimate counted each stopped flop's share of the tree. It was high
for the engine and the playback path, whose gates also lengthen the tree, and low
for the memories, whose read and access registers had been loading every cycle.

The gates
=========

There are 72 register gates at 12 elements and 80 at 16, besides the two divider
gates ``mod_gate`` and ``rb_gate``. Each is the kit's ``sg13g2_slgcp_1`` with its
test enable on ``scan_en``. Open fractions were counted on the workload of the RTL
(32,885 core cycles at 12 elements, 41,381 at 16). Flops are per gate.

=======================================  ===========  ===========  =========================================================
Gate                                     Flops        Open         Enable
=======================================  ===========  ===========  =========================================================
``u_engine/u_cg_pass``                   956 / 1,128  6.2% / 5.4%  ``pass_start``, ``pass_cancel``, ``running_q`` and a two-cycle tail
``u_engine/u_cg_commit``                 533 / 705    0.06%        the commit cycle, from ``running_q`` and ``cycle_q``
``u_engine/u_cg_attitude``               80           2 cycles     ``att_wr_en``
``u_engine/u_cordic/u_cg_rotation``      94           2.3% / 1.8%  ``start``, a rotation in progress, ``done``
``u_seq/u_cg_table``                     512          0.02%        ``sector_wr_en``
``u_seq/u_cg_check``                     333          0.08%        ARM, a check issued and a four-cycle tail
``u_seq/u_cg_pass``                      129          0.07%        ARM, a fire, and in ARMED a trigger, a free engine or a done pass
``u_cfg/u_cg_config``                    36           0.02%        ``reg_wr_en``
``u_cfg/u_cg_events``                    75           0.02%        ``reg_wr_en`` or any event input
``u_pkt_rx/u_cg_payload``                208          7.7% / 6.1%  a payload byte
``u_pkt_rx/u_cg_framing``                44           8.1% / 6.4%  ``rx_valid``
``u_pkt_rx/u_cg_wave``                   77           1.6% / 1.3%  a checked waveform packet and its words
``u_readback/u_cg_frame``                38           0.12%        a launch, or a readback tick while a frame or gap runs
``u_readback/u_cg_request``              31           0.19%        a request, an MBIST frame, a launch or a settling read
``gen_bank[s].u_bank/u_cg_access`` x8    76 each      6.1% / 6.4%  ``wr_en``, ``rd_en`` and the cycle after an access
``gen_bank[s].u_bank/u_cg_read`` x8      32 each      5.0% / 5.3%  ``read_done_q``, a read of either port on the edge before
``gen_bank[s].u_bank/u_cg_bist`` x8      26 each      0            the BIST enable or the wrapper's own guard state
``u_elem_table/u_cg_access``             107          2.7% / 2.6%  as the banks
``u_elem_table/u_cg_read``               48           1.5%         as the banks
``u_elem_table/u_cg_bist``               25           0            as the banks
``u_mbist/u_cg_control``                 62           0            ``start``, ENTER to FINISH, ``finished``
``u_window/u_cg_window``                 768 / 1,024  68% / 73%    a load or a ring advance (playback)
``u_play/u_cg_ring``                     557 / 733    69% / 73%    a fire, an abort, ``run_q`` and a five-cycle tail
``u_play/u_cg_sector``                   42           16 cycles    a fire
``u_play/u_cg_start``                    64           32 cycles    a start word
``u_play/u_cg_word``                     32           40% / 43%    a bank read three cycles before
``u_interp/u_cg_pipeline``               596          69% / 74%    a ring advance, a clear and a ten-cycle tail
``u_sdm/gen_input[e].u_cg_input``        17 each      1/N          element e's slot on the sample bus, or a clear
``u_sdm/gen_elem[e].u_cg_integrator``    44 each      66% / 70%    an active input and the pulse after it (behind ``mod_clk``)
=======================================  ===========  ===========  =========================================================

Where two figures are given, the first is 12 elements and the second 16. Every
enable also opens its gate while the core reset is asserted. The smallest group
has 17 flops (the modulator inputs of one element); groups under 16 flops are
not gated. The sample window and play control rings are gated on playback only,
not rebuilt as per-element registers: the baseline gives the whole window ring
5.3 mW at 12 elements, and gating it on playback stops it for the 32% of the
workload between sectors. Rebuilding it would have saved most of the rest, at
the cost of retiming the interpolator's first stage.

Power and IR drop per mode
==========================

From the project's IR check per mode and rail (``make ir-modes``) on the layouts of
runs s5 and ds2, at the typical corner. The func figure is sign-off's on the
workload. The mbist figure is sign-off's power check on the window of the bench's
mbist run in which the test runs. The shift figure is the layout tool's, with
every flop toggling on every 25 MHz cycle and the pads left out. Release 1.0 and
1.1 figures are those of runs s4 and ds1, from the same checks.

================  ============  ============  ============  ============
Power (mW)        s4            s5            ds1           ds2
================  ============  ============  ============  ============
func              82.7          49.8          99.2          62.7
mbist             98.1          54.8          105.5         54.6
shift             43.5          43.5          48.0          47.2
================  ============  ============  ============  ============

In mbist the register gates hold the playback path, the engine and the host units
still, so the chip draws about half as much as before, most of it in the macros
(33.9 mW). In shift ``scan_en`` opens every gate, so that figure barely moves.

=========  ======  ================  ================  ================  ================
Mode       Rail    s5, mV            s5, %             ds2, mV           ds2, %
=========  ======  ================  ================  ================  ================
func       VDD     1.70              0.14              1.73              0.14
func       VSS     1.28              0.11              1.93              0.16
mbist      VDD     3.96              0.33              3.23              0.27
mbist      VSS     2.82              0.24              2.80              0.23
shift      VDD     3.36              0.28              3.53              0.29
shift      VSS     3.23              0.27              3.54              0.30
=========  ======  ================  ================  ================  ================

Every rail in every mode stays far within the 3% limit. Electromigration passes in
every mode on both chips: no row is over its limit, and the worst is a Metal1 rail
at 26% of its limit (s5, mbist) and 29% (ds2, shift).
