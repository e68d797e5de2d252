=========================
Sovite-TXBF design review
=========================

The plan was checked before design work by working concrete cases through it: area
and pad counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Only faults shown with a
failing case were kept. Rows D1 to D11 come from the review of the plan, and rows
R1 to R5 from a second review of the fixed plan. Every fix of those rows is written
into the Sovite-TXBF specification, and where it shows at the pins, into the
Sovite-TXBF port interface. Rows F1 to F6 come from a review of the frozen design,
and name the commit, test or run that carries each fix. Rows P1 to P5 come from a
review of the power recovery plan of release 1.2 (register clock gating), made
before its RTL changed. Rows S1 to S5 come from a review of the plan for the
140 MHz grade of release 1.3, first written for 6.38 ns, which S5 moved to
7.14 ns. Rows T1 to T5 come from a review of the manufacturing test plan of release
1.4, made before its generator and checks were written. Rows E1 to E4 come from a
review of the metal-fix readiness plan of release 1.5, made before its RTL and
flow changed.

The plan was reviewed at 16 elements. The chip is built with 12, so where a failing
case depends on the count, the table works it at 12, with an element period of
12 x 8.51 ns = 102.1 ns.

The first review also recomputed these budgets and found them sound: the core size
(2.66 mm\ :sup:`2`, 1,430 by 1,860 um), the bank block (1,133 by 965 um), the 23 east
pads in 1,840 um, the slow-corner SRAM read path, the element output, readback and
link input budgets, and the March C- count of 10,240 cycles.

A test is named by its testbench run (the ``+test`` name) and, where the run plays
case files, by its case. A check of the sign-off command or one of the project's own
scripts is named as such.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The sample step scales every delay. Element 1 at 4.19 periods with step 0.5
       reaches sample 0 after 8.37 element periods, so a 20 degree sector is steered
       to 43 degrees.
     - serious
     - The engine forms each start phase as (t\ :sub:`e` - delay) x step.
     - workload: eight-sector pings at steps from 0.25 to 1.0. cases, case steps:
       steps 1.0, 0.5 and 0.25 on a steered array. Both against the model's
       bitstreams
   * - D2
     - The window lacks the taps ahead of the phase. A four-tap interpolator at
       n + f needs x[n-1] to x[n+2]. With older taps every element lags 2/step
       periods (24 core cycles, or 48 at step 0.5), so element 0's first sample
       reaches the pin at cycle 15 + 24 = 39, or 63 at step 0.5.
     - serious
     - The window holds x[n-1] to x[n+2], and x[n+3] is read on each integer step.
       A start register loads every window at the fire (widened by R4).
     - cases, case delays: delays of 0, 0.5, 1.5 and 2.5 periods at steps 1.0 and
       0.5 against the model. trigger_phases: a ping with sector 0 at step 0.5 held
       to the latency of the first ping at step 1.0
   * - D3
     - The round-robin slot skews the elements, and a free-running slot counter
       breaks the latency. Element 11 is served 11 / 12 = 0.92 of an element period
       after element 0, a sawtooth that raises grating lobes. A trigger with the
       counter at element 1 serves element 0 eleven cycles late (26 cycles).
     - serious
     - The fire restarts the round robin and the half-rate phase on one edge, and
       t\ :sub:`e` enters each start phase.
     - trigger_phases, case trigger_phases: latency at 32 trigger phases, which
       cover every round-robin slot and both divider phases. cases, case
       equal_delays: equal start phases give equal bitstreams on every element
   * - D4
     - A sector can fire with a stale or partial delay set. A trigger 50 cycles after
       arming takes the previous ping's sector 7 set. Sector 1 firing 100 cycles
       after a short sector 0 plays before its set is done at cycle 128.
     - serious
     - Arming clears every set's valid bit, the ping is ready after the first pass,
       and an early trigger is ignored and counted. The run-time skip first chosen
       for the second case was replaced by arm check A (R3).
     - trigger_phases: a trigger in each cycle around ready, either ignored and
       counted or fired. sequencing: one-sample sectors 15 periods apart refused,
       16 and 17 periods apart played
   * - D5
     - Negative delays cut the start of the waveform. An element near the end of
       the array at 2 degrees pitch gets -6.4 periods and never plays samples 0 to 6.
     - minor
     - The array-wide DELAY_OFFSET is added to every delay, and a delay still
       negative is clamped to 0 and flagged.
     - cases, case pitch_clamp: a pitched sector with negative delays, clamped and
       flagged without the offset and played whole with it
   * - D6
     - Bank and sector writes hit a playing sector. With a bank field per sector, a
       write to bank 6 is accepted while sector 1 plays it, and rewriting sector 2's
       entry while sector 1 plays gives new bank, old steering.
     - serious
     - Sector s always plays bank s. Bank s and entry s are writable only while
       sector s is outside the armed ping, the element table only with no ping.
       Other writes are dropped and flagged.
     - cases, case permissions: while armed and playing, writes to the ping's
       banks, entries and the table refused, and an idle bank and entry written.
       sequencing: the same during a two-sector ping
   * - D7
     - MBIST started during a ping overwrites every memory. A start 20 us into a
       1,024-sample sector of 105 us switches ``A_BIST_EN`` under live reads, plays checkerboard data
       at two thirds of full scale and leaves March patterns in every macro.
     - serious
     - MBIST starts only with no ping armed or playing. While it runs, ARM, writes
       and the trigger are refused and flagged. ``A_MEN`` and ``A_BIST_MEN`` are low
       one cycle either side of an ``A_BIST_EN`` change. Afterwards every memory is
       unloaded until written.
     - mbist: MBIST start during a ping refused. mbist, case mbist: trigger, ARM
       and writes during MBIST refused, and ARM after MBIST refused until the
       memories are loaded again. In every run the macro models check both memory
       enables around each change of ``A_BIST_EN``
   * - D8
     - The element table fails MBIST on every good die. The broadcast address runs to
       511 and the table's 8-bit address wraps, so word 0 reads 1 where 0 is expected
       near cycle 1,030. A separate pass would take 15,360 cycles.
     - serious
     - The table wrapper holds ``A_BIST_MEN`` low and masks its compare while
       address bit 8 is set.
     - mbist: a fault-free run passes all nine in at most 12,000 cycles.
       mbist_faults: one stuck bit in each macro fails only that macro, while the
       test runs and at its end
   * - D9
     - A packet is not closed when the link clock stops after it. The end of an arm
       packet would be seen only at a later edge, so a host that stops its clock
       leaves a chip unarmed. A reset released with the link clock stopped drops the
       first bytes of the next packet.
     - serious
     - The length follows from the header, so the CRC is checked on the last byte's
       own edge. ``link_valid`` low only marks truncation. A run whose start was
       missed during reset is discarded, and the first packet follows three idle
       link clock cycles.
     - link: link clock stopped right after a readback request, a register write
       and an ARM, truncated, corrupted, overlong and bad-header runs, and rst_n
       released at each byte of a run. resets: a reset in each cycle of a transfer
       through the link FIFO
   * - D10
     - Hold fails at the fast corner on the SRAM input pins, where nothing may be
       added. Hold on ``A_DIN`` and ``A_BM`` is 0.33 to 0.36 ns against 0.14 ns
       clock-to-output, -0.27 ns of slack on 688 pins.
     - serious
     - Each macro's clocks arrive at least 0.35 ns ahead of its access and BIST
       registers at the fast corner, by the clock tree plan and not by buffers on
       the pins (0.45 ns for the element table).
     - sign-off check slack: hold at the fast corner in the func and mbist modes.
       The SRAM pin check (``make check-sram-pins``) on the final netlist, which
       allows no cell
   * - D11
     - The output pads' Liberty limits are below the board loads. The 30 mA pad
       allows 2.63 pF and 1.2 ns at the slow corner against 8 pF and 10 pF, so the
       capacitance and slew checks fail on all 22 outputs.
     - serious
     - The SDC keeps the full loads, and each output pad's outside pin is listed as
       a macro pin in the sign-off configuration, which holds it to its delay tables
       (up to 30 pF).
     - sign-off check electrical in every mode at both corners
   * - R1
     - Firing times in core cycles put later sectors at any round-robin slot.
       Sector 1 at 1,001 cycles fires at slot 1,001 - 83 x 12 = 5, while the start
       phases assume slot 0, so all its elements are off by 5/12 of a period, and an
       odd time starts it on the other half-rate phase.
     - serious
     - Firing times are whole element periods after the synchronized trigger, so
       every sector fires at slot 0. The engine's tick counter uses the same unit.
     - sequencing: sectors firing 16 and 33 periods after sector 0, and one at 27
       periods, against the testbench's own bitstreams. workload: eight-sector
       pings against the model's
   * - R2
     - A sector with step 0 never ends, so the ping stays playing and every lock
       holds until a chip reset. A step above 1.0 needs two new samples in one
       element period, and a length above 1,024 runs past the bank.
     - serious
     - ARM is refused for step 0, step above 1.0, length 0 or length above 1,024.
       CTRL.ABORT ends an armed or playing ping at once, clears the modulators,
       stops the accumulators, releases the locks and clears ready and armed.
     - sequencing: ARM with step 0, step 0x8001, length 0 and length 1,025, each
       refused and counted. ABORT while armed and while playing, then a new ping
   * - R3
     - A run-time skip decided on each chip splits the array. Sector 1 fires 1,030
       periods after a 1,024-sample sector 0 at step 1.0. Chips whose delays stay
       under about 4 periods play it, and a chip with an element at 8 periods skips
       it, so that chip's 12 elements are silent and the host is not told which.
     - serious
     - No run-time skip. ARM checks A and B from array-wide values only, and every
       delay is clamped to 0 to MAX_DELAY and flagged, so no element on any chip
       still plays sector s-1 when sector s fires.
     - sequencing: sector 1 one period short of check B refused, then played at the
       bound with every delay of sector 0 clamped to MAX_DELAY and counted, and the
       last bits of sector 0 checked. cases, case permissions: a gap one period
       short of check B refused
   * - R4
     - The start register held word 0 only. Element 0 at zero delay starts at
       phase 0 and needs x[-1] to x[2] at the fire, so x[2] would come from a bank
       read on the latency path.
     - serious
     - The start register holds words 0 and 1 (x[0] to x[3]), loaded for sector 0
       while armed and for later sectors while the previous one plays.
     - cases, case delays: delays of 0, 0.5, 1.5 and 2.5 periods at steps 1.0 and
       0.5 against the model. trigger_phases: latency at steps 1.0 and 0.5
   * - R5
     - Readback requests can outrun the port. A frame with its idle nibble takes
       613 ns and a request 100 ns, so later requests either stall ``pkt_rx`` until
       the 16-entry link FIFO overflows, or overwrite each other. An MBIST status
       frame at the end of a test collides with a reply, and nothing tells the two
       apart.
     - serious
     - One reply in progress and one pending. A further request is refused and
       counted, and ``pkt_rx`` never stalls. The MBIST status frame waits for the
       port, after the current frame and a pending reply. Every frame carries a type
       nibble.
     - cases, case link_registers: three requests back to back, two answered in
       order and the third refused and counted. mbist: a test ending during a reply,
       its status frame after that reply and the pending one, typed
   * - F1
     - Odd elements are emitted one core cycle late. The modulators share
       ``mod_clk``, so element e's first pulse comes 2 x ceil(e / 2) core cycles
       after element 0's, while its start phase assumed e cycles, its round-robin
       slot. Element 1 therefore starts 8.5 ns (1/12 of an element period, 1/16 in
       the 16-element derivative) behind its delay, and so does every odd element,
       on every chip.
     - minor
     - Fixed in the RTL at commit ec32981. The engine takes t\ :sub:`e` as the
       actual emission offset, 2 x ceil(e / 2) core cycles rounded to the Q8.8
       step.
     - the testbench's per-element stream check in cases and workload: every
       element's bitstream, placed at its own emission offset, against the model's.
       cases, case emission_times: streams that tell the emission offset from the
       round-robin slot, with the last element one whole sample in. Both pass on
       the RTL and the final netlist in run s4 (commit 93cee78). At 16 elements
       every odd element's t\ :sub:`e` lies 16 Q8.8 steps (one core cycle) after
       its slot time, e / 16 of a period rounded down, so the case tells the
       emission offset from the slot on every odd element. The testbench at 16
       elements places each element's stream at its own offset, and both pass
       there on the RTL and the final netlist in run ds1
   * - F2
     - The port loads leave out the bond pad. The SDC puts 8 pF and 10 pF on the
       output pads' outside pins, but each pad also drives its 70 x 70 um bond pad,
       so every output and forwarded-clock slack of run s3 is optimistic by the
       delay of that capacitance.
     - serious
     - Our own static timing script times the port groups again with the bond
       pad's capacitance added to the board load.
     - run record port-slack. On run s4 (commit 93cee78) no port group misses
       with the bond pad, the worst being +1.048 ns setup on ``trig`` (func, slow)
       and +0.286 ns hold on ``link_valid`` (shift, fast)
   * - F3
     - Two mutant survivors have no test. Draw 2: 104 ends MBIST four cycles early,
       and draw 2: 112 accepts a setting written during the 13-cycle arm check.
       Draw 1: 9, where a start-register load also reads bank 1, survives as well.
     - minor
     - New testbench checks for draw 2: 104 (a bank write bisected over the end of
       MBIST) and draw 2: 112 (a setting sent right behind an accepted and a
       refused ARM). Both mutants still survive: 104 is equivalent (MBIST keeps
       its 10,260 cycles) and 112 cannot be reached, since a setting lands at
       least 16 core cycles after the ARM. Draw 1: 9 has no test, because no host
       write can land in the cycle its extra read needs. The design is not
       changed.
     - run record mutants, which lists the new tests and the survivors that remain.
       Run s4 (commit 93cee78), on the first draw, catches 27 of 30 and 19 of 20
       in control logic
   * - F4
     - The documents describe a 16-element chip. They gave 7.34 MS/s, eight pulses
       a sample, an element period of 136.2 ns, ID 0x5A10 and sixteen chips for a
       256-element array, while the chip is built with 12 elements (102.1 ns,
       9.79 MS/s, six pulses, ID 0x5A0C) and 256 elements need 22 chips.
     - minor
     - Every document gives the built chip's figures first, derived from
       ``NUM_ELEM`` = 12, and keeps 16-element figures only where they describe the
       parameter. Since the 16-element derivative was built, its figures stand
       beside the 12-element ones, each marked with its element count.
     - this documentation pass over the specification, the port interface, the
       floorplan, the integration notes, this table and the hand-off results
   * - F5
     - IR drop was judged in one mode. Run s3 took the static drop on the workload's
       activity in func mode only, while MBIST runs all nine macros every cycle and
       scan shift toggles every flop, neither of which the workload does.
     - serious
     - Static IR drop is taken for every mode and for each rail, VDD and VSS, on
       that mode's own activity.
     - run record ir-modes. On run s4 (commit 93cee78) the worst drop is
       6.18 mV (0.52%) on VDD in mbist, and no rail in any mode exceeds 3%
   * - F6
     - The sign-off records name no worst path. Run s3's record gives each mode's
       slack but not the path, so a reader cannot tell whether a port, a crossing
       or the SRAM read path binds.
     - minor
     - The record of the closing run names the worst setup and hold path of each
       mode and corner.
     - the run s4 record (commit 93cee78), section Worst paths
   * - P1
     - The rings move on every playback cycle. ``window_q`` in the sample window
       and the phase and weight rings of play control shift on every core edge while
       a sector plays, so a gate opened in each element's slot freezes the ring and
       element 1's taps never reach the head.
     - serious
     - The rings are gated on playback only (``u_window/u_cg_window``,
       ``u_play/u_cg_ring``): a fire, an abort, a running sector and five cycles
       after it. They were not rebuilt as per-element registers, since the
       baseline puts the whole window ring at 5.3 mW and gating on playback stops
       it for the 32% of the workload between sectors.
     - workload, cases and trigger_phases on the RTL and, through sign-off's
       gate-level check, on the synthesized and final netlists, with the trigger
       latency at 15 cycles, in runs s5 and ds2 (commit 8006a30)
   * - P2
     - MBIST gated on the BIST enable locks the chip. The controller leaves IDLE one
       edge before the BIST enable rises and writes running, done, fail and the
       cycle count after it falls, and each wrapper's guard registers must see it
       fall. A gate on the BIST enable loses the start or freezes in LEAVE, so every
       later ARM, write and trigger is refused.
     - serious
     - The controller's gate (``u_mbist/u_cg_control``) opens on the start request,
       from ENTER to FINISH and for the ``finished`` pulse. Each wrapper's BIST gate
       opens on the BIST enable or any of its own guard registers, so it stays open
       until the guard has seen the enable fall.
     - mbist on the RTL and both netlists: MBIST start and end, its status frame, a
       second MBIST behind two readbacks, then ARM, a ping and a read of the result
       register, and mbist_faults, one stuck bit a macro, in runs s5 and ds2
   * - P3
     - A registered enable on the link write side loses the last byte. The FIFO
       writes each byte on its own ``link_clk`` edge, so an enable from a register
       would need one more edge for the CRC byte of an ARM, which never comes when
       the host stops its clock after the packet.
     - serious
     - The link write side (``u_link_rx`` storage and write pointers, on
       ``link_clk``) has no gate.
     - link on the RTL and both netlists, with the link clock stopped after each
       packet, in runs s5 and ds2
   * - P4
     - Gating the SRAM access registers removes the SRAM lead. These registers sit
       behind the lead delay cells by design, and a gate that puts them at the
       register tree's insertion delay cuts the lead to 0.24 to 0.39 ns, so hold
       fails on ``A_DIN`` and ``A_BM``, where nothing may be added.
     - serious
     - The access and BIST registers are gated ahead of their delay cells: the
       gates are in the RTL, and the clock tree stage adds the delay cells after the
       tree is built, until each macro leads its registers by 0.40 ns. The SRAM lead
       is the one named offset of the skew rule.
     - fast-corner hold in func, mbist and shift, the clock-tree script's lead
       table and the SRAM pin check, in runs s5 and ds2
   * - P5
     - The listed groups give about 18%, not 20%. At about 3.5 uW a flop, 20% needs
       about 42% of all flop clocks stopped over the workload, and the memory
       enables save nothing, since they already follow the accesses.
     - serious
     - The groups were ranked from the baseline's per-instance power and each
       group's saving was stated before its RTL changed. The register and tree
       power of flops that load on under 1% of cycles is 57% of the core power, so
       the gated set covers far more than 20%.
     - run record power-baseline, and run record power-1.2 with the power after
       each kind of change on each chip
   * - S1
     - The SRAM read budget used the wrong lead and left out its own derate. The
       plan quoted the lead to the access and BIST registers (1.0 ns slow, 0.43 ns
       fast), but the read registers sit at the ordinary insertion. With the access
       derated by 5% and a scan flop's setup, a read at 6.38 ns kept about +0.08 ns,
       not 0.3 ns.
     - serious
     - The lead to the read registers and to the access and BIST registers is a
       designed offset, measured per macro at both corners. The clock-tree script
       traces each macro's A_DOUT to its read registers and tables their lead
       beside the access lead. The onward paths of the registers behind the lead
       delay cells are budgeted at the period less their offset.
     - the clock-tree script's lead table with the read registers (a macro without
       them fails), in run record speed-baseline and in run gs1 (commit f4f4d79):
       read lead 0.46 to 0.57 ns at the fast corner, access lead at least 0.450 ns
   * - S2
     - Clock gate enables were not budgeted. The worst enables kept +2.170 ns (ds2)
       and +1.522 ns (s5) at 8.51 ns, which at 6.38 ns become +0.04 and -0.61 ns,
       and sizing the register paths does not reach them.
     - serious
     - Every gate is timed at the grade's period on the released layout before any
       change, and a gate whose enable misses is moved beside its enable's source
       or takes its enable one stage earlier. At 7.14 ns none missed.
     - the gating slack check on ds2 at 7.14 ns (run record speed-baseline, worst
       setup +0.800 ns, hold +0.346 ns) and in run gs1 (+0.780 ns, +0.347 ns), in
       every mode at every corner
   * - S3
     - The CORDIC micro-rotation and the 35-bit dot-product accumulator are loops
       through one register, which no retiming shortens, and the locked bench
       checks the delay set at 116 cycles, so no cycle can be added.
     - serious
     - Both loops were restructured within the cycle (both rotation directions in
       parallel, parallel-prefix adders) and proved equal to the released RTL, and
       their synthesis figures were taken before layout. In layout the
       restructured chip lost slack, so the RTL stays as released: at 7.14 ns the
       released loops keep +0.871 ns (CORDIC) and +0.894 ns (accumulator).
     - the loops' synthesis timing at 7.14 ns and the trial layout t1 (run record
       speed-1.3), and the locked bench's delay set of 116 cycles at 7.14 ns in run
       gs1
   * - S4
     - The trigger window is the board's. A chip with a narrower window than the
       board delivers captures the trigger one edge late on some chips, which
       then fire a core cycle apart from the rest.
     - serious
     - The grade's window is half its period (3.57 ns), stated as a board change
       with a worked example in the integration notes. The capture register stays
       on the tree, and hold repair sizes its input delay against the 3.57 ns
       setup window.
     - trigger setup at the slow corner (+0.741 ns) and hold at the fast one
       (+0.240 ns), and the locked trigger_phases run at 7.14 ns, in run gs1
   * - S5
     - At 6.38 ns the banks are clocked faster than their own access. The 512x32
       macro's clock-to-data-out at the slow corner is 6.45 ns, so every read would
       complete after the macro is clocked again, which no check shows.
     - serious
     - The period is set by the macro: 6.45 x 1.05 + 0.25 = 7.02 ns, so 7.14 ns
       (140 MHz, 8.75 MS/s at 16 elements). The 9.79 MS/s aim is out of reach with
       these macros.
     - the SRAM read check (each macro's access at its real load, derated, within
       the period less the setup uncertainty; it fails at 6.38 ns in its
       self-test), in run record speed-baseline and in run gs1: margin at least
       +0.139 ns, read slack at least +0.829 ns
   * - T1
     - The macros' functional pins were tested by nothing. With bank 3's
       ``A_ADDR[4]`` stuck at 0, scan passes (the macro is a black box) and MBIST
       passes (it uses the BIST port), while host writes to words 16 to 31 land
       on words 0 to 15. 77 pins a bank and 108 on the table.
     - serious
     - The functional pins join the fault model. A functional pattern with
       ``test_mode`` at 0 loads every macro through the link with words that walk
       a one and a zero over its address and data bits, plays every bank and
       compares the outputs.
     - the functional pattern's fault runs, each macro pin fault injected at its
       own pin in the final netlist (run record atpg-1.4, release 1.4 runs at
       commit a9ac905)
   * - T2
     - The functional inputs of the test-mode multiplexers were counted as
       redundant. Input A0 of the scan-out mux in front of ``elem_out[3]`` stuck
       at 1 cannot be tested while ``test_mode`` is 1, so a chip with
       ``elem_out[3]`` stuck high would ship.
     - serious
     - A fault untestable only because a test pin is held is constrained and
       stays in the denominator. The functional pattern covers the eight
       scan-out muxes, the link clock mux and the reset bypasses.
     - the class table of each chip and the mux input faults of the
       functional pattern, each credited from its own fault run: 22 in run
       record atpg-1.4, 24 in run record release-1.7
   * - T3
     - The falling-edge ``elem_clk`` divider sees the next cycle's ``scan_en`` in
       a two-cycle capture, because inputs change 5 ns after the rising edge, so
       about half of the patterns would miscompare on good dies.
     - serious
     - A three-cycle capture: ``scan_en`` falls in a cycle without a pulse, stays
       low through the pulse's falling edge and rises in a cycle without a pulse.
       The generator clocks the divider from the state after the rising edge.
     - the serial pattern simulation of every pattern at the pins on the final
       netlist, the divider's bit compared in every pattern; it found a generator
       that clocked the divider from the loaded state (run record atpg-1.4)
   * - T4
     - The check on redundant faults could not catch a wrong proof. A model that
       holds ``rst_n`` at 1 proves every reset pin's stuck-at-1 redundant, and no
       pattern simulation would show it.
     - serious
     - A seeded sample of at least 20 redundant faults per chip is proven by the
       equivalence checker on the netlist with the pin tied against the original
       over one capture, registers paired, macro outputs, ``rst_n`` and the capture
       inputs free, ``test_mode`` at 1 and ``scan_en`` at 0.
     - the redundancy proofs of each chip, with a testable fault and an undecided
       proof as bad cases that fail (run record atpg-1.4)
   * - T5
     - Forcing an input pin forces its whole net, so the net's other loads see the
       fault too: a true redundancy miscompares through them, and a wrongly
       credited pin fault can pass through them.
     - serious
     - Each sampled fault is injected at its own pin in a copy of the netlist, the
       pin cut from its net and driven through a fault select, so one build serves
       the sample.
     - 100 detected faults per chip and every functional credit injected that way,
       each miscomparing with its named pattern (run record atpg-1.4)
   * - E1
     - REVISION was planned at 0x11, which holds DELAY_SET_CYCLES and reads
       4 x NUM_ELEM + 52 after a pass (0x0064 or 0x0074). A host would decode base
       revision 6 or 7 with metal revision 4 on a release 1.4 chip, and the locked
       testbench's delay-set figure, read at 0x11, would fail.
     - serious
     - REVISION at 0x16, which has read 0 in every release.
     - the locked testbench unchanged and passing on the RTL and every final
       netlist, and the REVISION testbench, which reads 0x10 to 0x1F in five
       states on the RTL and on each chip's final netlist (run record release-1.5,
       commit 5aee05e); thirty mutants of the read logic, each caught
   * - E2
     - The revision cells would not survive synthesis and placement. Synthesis
       keeps an instantiated cell only when an output depends on it, so the unused
       cell of each pair is removed, and the tie fanout repair gives the bit net an
       anonymous tie of its own and deletes the old one. The bit stays live, so a
       liveness check alone passes, but no tie-high is left to switch to.
     - serious
     - Both cells and both nets of every pair are dont_touch in synthesis and in
       the flow, and the pairs are placed fixed in the spare stage before global
       placement.
     - the revision bit check in CI on the synthesis and placed netlists of every
       chip, which fails on a netlist without the marks (tests/cases/spares), the
       same check on each final netlist among the own checks, and the rehearsed ECO
       (run record eco-rehearsal)
   * - E3
     - The spare flops would fail the scan and flow checks. The scan stitch
       selects flops by cell type and would chain them, the floorplan check and the
       scan shift simulation require every scan flop on a chain, the placement
       report check fails on held clock pins, and a dont_touch flop stops the tree
       builder.
     - serious
     - Every reader takes the spare list. The checks require exactly the listed
       flops off every chain with clock, scan enable and data tied low and reset
       high, the flops are fixed without dont_touch and their tie nets dont_touch,
       and every layout stage compares the spares with the list.
     - the floorplan, placement report and revision checks in CI on every chip's
       placed layout with its clusters, and the scan shift simulation on each final
       netlist; their bad cases in CI, where a list with one spare flop missing
       fails the floorplan check, the scan shift simulation and the report check,
       a list with one cluster removed fails the 200 um rule, and the stage
       comparison fails on a moved, resized, used and lost cell
   * - E4
     - REVISION could not tell the two 16-element mask sets apart. ``sovite_txbf16``
       and ``sovite_txbf16_140`` share ID 0x5A10 and their RTL, so a first metal fix
       of either would read REVISION 0x11 alike.
     - serious
     - REVISION ``[15:8]`` holds a layout code per chip (1, 2, 3), set by the chip's
       design description as NUM_ELEM is.
     - the REVISION testbench with each chip's own code on its final netlist
       (run record release-1.5), and the rehearsed ECO reading 0x0211 (run record
       eco-rehearsal)
