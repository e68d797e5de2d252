Mutant survivors
================

The sign-off mutant check (draw of seed 1, runs s2 and s3) catches 27 of 30 mutants
over all modules and 19 of 20 in control logic. A second draw (``--seed 2``) caught
26 of 30 and 15 of 20. Each survivor was read against the port interface to find a
test that could show it. Two got one (the MBIST fail bits read while the test runs,
and DELAY_SET_CYCLES read after refused ARMs). The others are listed here with the
reason no test at the ports can show them, or with the test that is still missing.

==============  ====================================================  ================================================
Draw            Mutant                                                Why it survives
==============  ====================================================  ================================================
1: 9            play_ctrl: a start-register load also reads bank 1    the extra read lands in a read register that
                                                                      only bank 1's own schedule uses, and a host
                                                                      write in the same cycle wins
1: 14           readback: ``ev_readback_refused`` loses its reset     a one-cycle pulse whose input is 0 in reset;
                                                                      the reset synchronizer gives at least one core
                                                                      edge in reset, so it clears anyway
1: 20, 2: 18    core: the fire does not clear the modulators          since check B keeps three element periods after
                                                                      a sector's last output, every modulator is
                                                                      already clear at the next fire
1: 94, 2: 111   sector_seq: ``pass_busy_q`` stuck at 1                it is read only while armed, where it is 1
                                                                      anyway; a pass cannot end inside the arm check
2: 6            elem_table: BIST read enable stuck high               a read without compare changes nothing seen
2: 12           clk_rst: half-rate phase without reset                the phase before the first fire is free; the
                                                                      fire restarts it
2: 19           link reset synchronizer, first stage without reset    the second stage holds the link in reset
2: 92           needs link bytes on consecutive core cycles           the link and core clock rates never give them
2: 104          MBIST ends four cycles early                          not tested: it needs a memory write swept over
                                                                      the last cycles of MBIST and played back
2: 106          an extra BIST enable two cycles before the switch     the memory enables are low in those cycles
2: 112          a setting written during the 13-cycle arm check       not tested: no packet was landed reliably in
                                                                      that window; the RTL refuses it (ping lock)
==============  ====================================================  ================================================

Two weaknesses were found by reasoning and are specified rather than fixed. An
odd element's first pulse comes one core cycle (8.5 ns) later than its start phase
assumes, the same on every chip (Sovite-TXBF port interface, section Bitstream
alignment and latency). Every delay lies within 256 element periods, which bounds
the array's size and steering (Sovite-TXBF specification, section Operation).
