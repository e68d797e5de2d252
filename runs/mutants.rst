Mutant survivors
================

12-element chip
---------------

The sign-off mutant check was run on commit c45f7ac, whose RTL is that of commit
ec32981 (emission time t_e from each element's first-pulse offset), with
``signoff run signoff/sovite_txbf.toml --only mutants -j 3`` for the first draw and the
same with ``--seed 2`` for the second. Both pass their bars.

The first draw was run again on the tree of commit 4cedc7a, whose RTL takes ``NUM_ELEM``
from the define ``TXBF_NUM_ELEM`` (default 12) and with the bench that reads the case
folder of its element count, as part of
``signoff run signoff/sovite_txbf.toml --only lock,design,bench,coverage,mutants -j 4``.
It leaves the same four survivors under the same numbers (1: 9, 1: 14, 1: 20 and
1: 94). The second draw was not run again.

=================  ======================  ======================  ===========================
Draw               All modules             Control logic           Run
=================  ======================  ======================  ===========================
1 (seed 1)         27 of 30 (90%)          19 of 20 (95%)          define build, 237 s
1 (seed 1)         27 of 30 (90%)          19 of 20 (95%)          c45f7ac, 222 s
2 (seed 2)         26 of 30 (87%)          15 of 20 (75%)          c45f7ac, 314 s
1 (seed 1)         27 of 30                19 of 20                s2 and s3
2 (seed 2)         26 of 30                15 of 20                earlier record
=================  ======================  ======================  ===========================

Each survivor was read against the port interface to find a test that could show it. Earlier
draws gave two of them a test (the MBIST fail bits read while the test runs, and
DELAY_SET_CYCLES read after refused ARMs). The rest are listed below with the reason no test
at the ports can show them. Mutant numbers follow the run at c45f7ac, so the second draw's
read enable of the element table is now 5 (it was 6).

==============  ====================================================  ================================================
Draw            Mutant                                                Why it survives
==============  ====================================================  ================================================
1: 9            play_ctrl: a start-register load also reads bank 1    the extra read lands in bank 1's read register,
                                                                      which is taken only a fixed three cycles after
                                                                      bank 1's own reads, and a host write in the same
                                                                      cycle wins. A host write cannot meet it either:
                                                                      bank 1 is locked in every ping that loads a start
                                                                      register after a fire, and a packet lands at least
                                                                      16 cycles after the ARM whose load it would meet
1: 14           readback: ``ev_readback_refused`` loses its reset     a one-cycle pulse whose input is 0 in reset;
                                                                      the reset synchronizer gives at least one core
                                                                      edge in reset, so it clears anyway
1: 20, 2: 18    core: the fire does not clear the modulators          since check B keeps three element periods after
                                                                      a sector's last output, every modulator is
                                                                      already clear at the next fire
1: 94           sector_seq: ``pass_busy_q`` stuck at 1                it is read only while armed, where it is 1
                                                                      anyway. A pass cannot end inside the arm check
                                                                      (set aside by rule in the second draw)
2: 111          sector_seq: a refused ARM leaves ``pass_busy_q``      it is not read while idle, and the next ARM sets
                at 1                                                  it anyway
2: 5            elem_table: BIST read enable stuck high               a read without compare changes nothing seen
2: 12           clk_rst: half-rate phase without reset                the phase before the first fire is free; the
                                                                      fire restarts it
2: 19           link reset synchronizer, first stage without reset    the second stage holds the link in reset
2: 92           needs link bytes on consecutive core cycles           the testbench's simulation has no delays, so it
                                                                      never gives them. On silicon bytes come every
                                                                      20 ns, and the 8.0 ns crossing bound (6.5 ns on
                                                                      the grade) lets two Gray pointer bits whose
                                                                      paths differ by more than about 3 ns (5.7 ns)
                                                                      land on consecutive core edges, so two bytes
                                                                      can reach the receiver on consecutive cycles.
                                                                      It takes a byte every cycle, so the ports are
                                                                      not affected
2: 104          mbist: bit 2 of ``wait_q``'s next value inverted in   equivalent. Every load of 6 becomes 2 and the
                every state                                           count runs 2, 5, 0, 3, 6, 1, so ENTER, DRAIN and
                                                                      LEAVE still last six cycles each. MBIST_CYCLES
                                                                      stays 10,260 with the mutant on
2: 106          an extra BIST enable two cycles before the switch     the memory enables are low in those cycles
2: 112          sector_seq: ``ping_locked`` stuck at 0, so a setting  a setting write lands at least 16 core cycles
                written during the arm check is taken                 after the ARM (one idle link cycle, 7 link
                                                                      periods), while the check ends 13 cycles after
                                                                      it with eight sectors
==============  ====================================================  ================================================

Two directed tests were added for 2: 104 and 2: 112 and pass with either mutant on, as
the reasons above predict. The MBIST run bisects a bank write over the end of MBIST down to the
first cycle that accepts it (10,262 cycles after the start packet lands, the last refused
one at 10,261) and plays every accepted write back. The sequencing run sends a setting
one idle link cycle behind an ARM and pauses the link clock to land it 16 to 20 core cycles
after the ARM. Behind an accepted ARM the write is refused, and behind one that check B
refuses it is taken. A test for 1: 9 was not written, since no legal traffic can meet
the extra read.

One weakness found by reasoning is specified rather than fixed. Every delay lies within
256 element periods, which bounds the array's size and steering (Sovite-TXBF
specification, section Operation).

16-element derivative
---------------------

``sovite_txbf16`` is the same RTL built with ``TXBF_NUM_ELEM`` = 16, and its bench plays
the 16-element case folder. Both draws ran on the define build, the first with
``signoff run signoff/sovite_txbf16.toml --only lock,design,bench,coverage,mutants -j 4``
and the second with ``--only mutants --seed 2 -j 4``. Both pass their bars.

=================  ======================  ======================  ===========================
Draw               All modules             Control logic           Run
=================  ======================  ======================  ===========================
1 (seed 1)         27 of 30 (90%)          19 of 20 (95%)          define build, 270 s
2 (seed 2)         26 of 30 (87%)          15 of 20 (75%)          define build, 273 s
=================  ======================  ======================  ===========================

The same function run passed the bench (ten runs, 3.3 s of simulation together) and
coverage at 99.5% of lines and 99.2% of branches. For both chips the sequencing run now
ends with a ping whose sector 0 fires five element periods after the trigger, which
covers the sequencer's countdown to a late first sector. The four branches left are the
link FIFO's full case, a second reply queued while no frame is going out, and the two
saturation arms of the modulator's first integrator.

Apart from 2: 105, each survivor matches one that the 12-element draws leave, with a
reason that does not depend on the element count. Each was read again against the port
interface at 16 elements, and no test at the ports can show any of them, 2: 105
included.

==============  ====================================================  ================================================
Draw            Mutant                                                Why it survives
==============  ====================================================  ================================================
1: 9            play_ctrl: a start-register load also reads bank 1    as 1: 9 at 12 elements. The extra read takes
                                                                      the bank only in cycles where playback does
                                                                      not read it, and its data is never selected
1: 13           readback: ``ev_readback_refused`` loses its reset     as 1: 14 at 12 elements
1: 20, 2: 18    core: the fire does not clear the modulators          as at 12 elements. Check B ends every element's
                                                                      sector at least three element periods (48 core
                                                                      cycles) before the next fire, so the cleared
                                                                      input reaches every modulator more than 30
                                                                      cycles before that fire
1: 94           sector_seq: ``pass_busy_q`` stuck at 1                as at 12 elements. A pass takes 116 cycles and
                                                                      the arm check at most 13, so no pass ends
                                                                      inside it
2: 5            elem_table: BIST read enable stuck high               a read without compare changes nothing seen
2: 12           clk_rst: half-rate phase without reset                the phase before the first fire is free; the
                                                                      fire restarts it
2: 19           link reset synchronizer, first stage without reset    the second stage holds the link in reset
2: 92           pkt_rx: ``check_type_q`` taken in cycles without a    the value is the same in every cycle between the
                byte                                                  last two bytes, and the testbench's simulation,
                                                                      which has no delays, never gives two bytes on
                                                                      consecutive core cycles. On silicon the
                                                                      crossing can give them (12-element row)
2: 103          mbist: bit 2 of ``wait_q``'s next value inverted      equivalent, as 2: 104 at 12 elements.
                                                                      MBIST_CYCLES stays 10,260 with the mutant on
2: 105          elem_table: no memory-enable hold in the cycle that   no access of either kind can fall in that cycle.
                starts a change of ``A_BIST_EN``                      The controller keeps six idle cycles on each
                                                                      side of the change, host writes are refused
                                                                      from the MBIST start to its end, and the engine
                                                                      reads the table only while a ping is armed
2: 111          sector_seq: a refused ARM leaves ``pass_busy_q``      it is not read while idle, and the next ARM sets
                at 1                                                  it anyway
2: 112          sector_seq: ``ping_locked`` stuck at 0                as at 12 elements. A setting lands at least 16
                                                                      core cycles after the ARM, while the check ends
                                                                      13 cycles after it
==============  ====================================================  ================================================

The second draw also set aside 2: 94 by rule (a bank's read enable stuck high on its
idle memory enable). No test was added for these survivors, and the RTL was not changed
for them.

Release 1.2
-----------

Release 1.2 adds register clock gates to the RTL without changing its function. The
testbench and its cases are locked, so the bench got no new tests in this release and
no survivor was answered with one. The mutant check ran in runs fn12b and fn16 on the
RTL of commit 9adfbe6 (later commits change only the flow and documents), first draw
only::

   signoff run signoff/sovite_txbf.toml --only lock,design,bench,coverage,mutants -j 6
   signoff run signoff/sovite_txbf16.toml --only lock,design,bench,coverage,mutants -j 4

Both end SIGNOFF PARTIAL with every selected check passed. An earlier 12-element run on
the RTL before 9adfbe6 failed with 19 of 30 and nothing proved equivalent, because the
prover could not model the modulator input words as an unpacked array. 9adfbe6 packs them.

=================  ===============  ===============  =============  ======  =====
Chip               All modules      Control logic    Equivalent     Time    Run
=================  ===============  ===============  =============  ======  =====
``sovite_txbf``    26 of 30 (87%)   17 of 20 (85%)   8 and 1        220 s   fn12b
``sovite_txbf16``  27 of 30 (90%)   17 of 20 (85%)   9 and 1        305 s   fn16
Bar                26 of 30         14 of 20
=================  ===============  ===============  =============  ======  =====

The prover left every survivor undecided within its limits. Four are the four survivors
of the first draw of releases 1.0 and 1.1 under new numbers, and three are new. Where
two numbers stand, the first is the 12-element one.

=======  ============================================  =======  ====================================================
Mutant   Change                                        Earlier  Why it survives
=======  ============================================  =======  ====================================================
8        play_ctrl: a start-register load also reads   1: 9     unreachable at the ports. Playback's address wins in
         bank 1                                                 a shared cycle and a host write wins in the bank, and
                                                                both readers sample bank 1's read register only
                                                                three cycles after their own reads. Costs power only
15, 14   readback: ``ev_readback_refused`` loses its   1: 14,   equivalent in practice. Its input is 0 in reset, and
         reset                                         1: 13    the synchronizer gives at least two edges in reset
20       core: the fire no longer clears the           1: 20,   equivalent in practice. Check B ends every sector
         modulators and the interpolator               2: 18    three element periods before the next fire, so all
                                                                they hold is inactive. The input and pipeline gates
                                                                lose their fire edge, on which nothing would change
25       sector_seq: ``next_fire_q`` loses its reset   new      equivalent in practice, since every ARM loads it
         (12 only, proved equivalent at 16)                     before a fire reads it
93       delay_engine: ``clamped_q`` toggles in each   new      a weak test. The flag is wrong only when an odd
         clamp slot whose delay is in range                     number of in-range elements follow the last clamped
                                                                one. The bench clamps the last elements (8 and up in
                                                                pitch_clamp, 1 and up in the sequencing run) or all.
                                                                Clamping element 0 alone would show in the flag
95       sector_seq: ``pass_busy_q`` stuck at 1        1: 94    equivalent in practice. It is read only while armed,
                                                                where it is 1 since no pass ends inside the arm
                                                                check. So the pass gate's opening on a free engine,
                                                                which it removes, is never used while armed either
99       readback: ``gap_q`` loads on every frame      new      equivalent while ``scan_en`` is low. The frame gate
         clock edge, not only on ``rb_tick``                    opens outside a tick only for a launch, which takes
                                                                priority, or in reset
=======  ============================================  =======  ====================================================

The prover replaced 0 (``roll_snap_q`` without reset, loaded by every pass), 2 (the
element table's BIST guard drops a hold cycle in which no access falls), 5 (a case match
that ``pass_start`` does not use), 7 (a CORDIC state decode in ``done``, which only FINISH
sets), 23 (bit 2 of ``rotate_angle_q`` cleared while it holds, never read then), 36
(``element_q`` cleared in MBIST IDLE, where it is 0) and control mutant 102 (109 at 16),
where the weight ring also turns in the ring gate's tail and each fire reloads it. Mutants 4
and 24 are gate enables. They drop ``~rst_n`` from element 9's modulator input gate and
from the delay engine's commit gate, so those gates open less often, but only in reset,
where every register behind them is held by its asynchronous reset. Nothing freezes and
the workload's power is unchanged.

Survivor 8 alone adds gate openings. The 14 start loads of other banks in the workload
(two pings of eight sectors) add 28 reads of bank 1, each opening its access gate for
two edges and its read gate for one. In the baseline group table one bank's access group
(76 flops) takes 0.55 mW (12) or 0.66 mW (16) with its clock free and its read register
0.19 mW, so over 32,900 and 41,400 workload cycles this costs about 1 uW on either chip.
This is an estimate from the table, not a power run.

=================  ======================  ===================  ============
Chip               Lines                   Branches             Toggles
=================  ======================  ===================  ============
``sovite_txbf``    99.1% (1,320 of 1,332)  97.4% (520 of 534)   not measured
``sovite_txbf16``  99.1% (1,320 of 1,332)  97.2% (519 of 534)   not measured
=================  ======================  ===================  ============

The coverage check counts toggles only for emitted Verilog, so report.json has no toggle
figure for this RTL. The four branches open in release 1.1 are still open. Most new ones
are hold arms behind a gate that opens only on its load condition (the else of ``if
(rb_tick)`` in readback is mutant 99's place). Three need traffic that no run sends: ARM
and ABORT in one write while armed, an ARM during playback, and at 16 elements a pass
cancelled or restarted in its commit cycle.

Release 1.3
-----------

Release 1.3 adds the 140 MHz grade ``sovite_txbf16_140``, the 16-element RTL of
release 1.2 with no change, run by the locked bench at 7.14 ns. The mutant and coverage
checks ran inside the grade's whole sign-off (run gs1, commit f4f4d79)::

   signoff run signoff/sovite_txbf16_140.toml -j 8 --record

=====================  ===============  ===============  ==========  =====
Chip                   All modules      Control logic    Equivalent  Run
=====================  ===============  ===============  ==========  =====
``sovite_txbf16_140``  27 of 30 (90%)   17 of 20 (85%)   9 and 1     gs1
Bar                    26 of 30         14 of 20
=====================  ===============  ===============  ==========  =====

The draw and the survivors are those of ``sovite_txbf16`` in release 1.2 (8, 14 and 20
over all modules, 93, 95 and 99 in control logic), since the RTL, the bench and the
element count are the same, and the period moves no mutant. Each is explained in the
table of release 1.2 above. Coverage is 99.1% of lines and 97.2% of branches, as at 16
elements in release 1.2.

Release 1.6
-----------

Release 1.6 changes the memory write path (the word sequencer of ``pkt_rx``, the
write permission of ``sector_seq`` and the access enables of the wrappers leave the
reset for ``write_clear``) and the base-layer revision. The mutant and coverage
checks ran inside each chip's whole sign-off from a clean clone of commit fa7f8ff
(run record release-1.6)::

   make signoff CHIP=... SIGNOFF_FLAGS=--record

=====================  ===============  ===============  =====
Chip                   All modules      Control logic    Run
=====================  ===============  ===============  =====
``sovite_txbf``        26 of 30 (87%)   17 of 20 (85%)   m2
``sovite_txbf16``      26 of 30 (87%)   17 of 20 (85%)   m2
``sovite_txbf16_140``  26 of 30 (87%)   17 of 20 (85%)   m2
Bar                    26 of 30         14 of 20
=====================  ===============  ===============  =====

The survivors are those of release 1.2 under the same numbers, 8, 15 (14 at 16
elements), 20 and 25 over all modules and 93, 95 and 99 in control logic, each with
the reason in the table of release 1.2. One caught mutant of the draw lies in the
changed logic: 34, the refusal event of a WAVE packet's check cycle inverted, which
the link run catches. At 16 elements mutant 25
(``next_fire_q`` without reset) now survives as it does at 12, where the prover
had shown it equivalent before; every ARM still loads the register before a fire
reads it. Coverage is 99.0% of lines and 97.2% of branches at 12 elements, 99.0%
and 97.0% on ``sovite_txbf16`` and 99.1% and 97.2% on the grade.

Release 1.7
-----------

Release 1.7 resets ``pkt_rx`` from ``packet_rst_n``, the core reset taken through one
more ``core_clk`` register, and feeds ``write_hold_q`` from that register. The mutant
and coverage checks ran inside each chip's whole sign-off from a clean clone of
commit 521eb27 (run record release-1.7)::

   make signoff CHIP=... SIGNOFF_FLAGS=--record

=====================  ===============  ===============  =====
Chip                   All modules      Control logic    Run
=====================  ===============  ===============  =====
``sovite_txbf``        27 of 30 (90%)   16 of 20 (80%)   n1
``sovite_txbf16``      26 of 30 (87%)   16 of 20 (80%)   n1
``sovite_txbf16_140``  26 of 30 (87%)   16 of 20 (80%)   n1
Bar                    26 of 30         14 of 20
=====================  ===============  ===============  =====

Over all modules the survivors are those of release 1.2 under the same numbers: 8,
15 (14 at 16 elements) and 20, and 25 at 16 elements, each with the reason in the
table of release 1.2; at 12 elements the prover shows mutant 25 (``next_fire_q``
without reset) equivalent this time. In control logic 93, 95 and 99 survive as
before, and the draw now holds one mutant in the changed logic that survives:

=====  ==========================================  ===================================================
No.    Mutant                                      Why the locked bench's two-state runs cannot see it
=====  ==========================================  ===================================================
101    ``~write_hold_q[7]`` stuck at 0 in          ``write_clear`` then never rises. A burst cut by a
       ``write_clear``, so ``write_clear`` is      reset runs out whole as before, and the only other
       held low                                    work of ``write_clear`` is to clear the write path's
                                                   registers after power-up. In the two-state runs
                                                   they start from random values, and at most one
                                                   random burst of four words falls into a memory
                                                   before the bench loads it.
=====  ==========================================  ===================================================

The four-state simulator sees it: with ``write_clear`` held low the burst registers
stay unknown, and in the locked bench's link run ``rb_data`` is unknown from
9.2 us on (50 errors, ``make sim-poppy-one SIM_ONE_ARGS=+test=link`` on the
patched RTL). CI now runs that run on the RTL and the same run with
``tests/cases/four_state_bench/write_clear_held_low.patch`` applied, which must fail
(``make ci-four-state-bench`` and ``make ci-four-state-bench-selftest``). Sign-off's
mutant check runs two-state simulations only, so its count keeps 101 as a survivor.

The reset sweep (``make reset-sweep-generic``) is a further test of the changed
logic; its bad cases, ``pkt_rx`` reset straight from the core reset and
``write_clear`` raised one cycle into the reset, each fail it. Coverage is 99.1% of
lines on all three chips, and 97.4% of branches at 12 elements and 97.2% on each
16-element chip.
