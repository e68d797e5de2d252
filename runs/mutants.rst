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
2: 92           needs link bytes on consecutive core cycles           the link and core clock rates never give them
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
                byte                                                  last two bytes, and the link never gives two
                                                                      bytes on consecutive core cycles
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
