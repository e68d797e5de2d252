==========================
Sovite-TXBF port interface
==========================

Sovite-TXBF is a 12-element sonar transmit beamformer. A host configures it
over a byte-wide link: waveforms, a table of up to eight sectors, the element
geometry with per-sector shading and trim, and attitude samples. The host then
arms a ping, and a trigger pin fires it. Each sector fires at its own time
after the trigger, is steered by per-element fractional delays corrected for
roll and pitch, and leaves the chip as one sigma-delta bitstream per element.
Replies to readback requests leave on a 4-bit port.

This document gives what can be seen at the pins, to the bit and the cycle
where a testbench needs it. The arithmetic is defined exactly. The reference
model in the repository implements it and produces the expected bitstreams of
the test cases. The element count ``NUM_ELEM`` is 12, so elements 0 to 11
drive ``elem_out[11:0]`` and ``elem_out[15:12]`` stay 0. Where a rule depends
on the count, the general form is given too, and ``NUM_ELEM`` must be even
(12, 14 or 16).

The 16-element derivative ``sovite_txbf16`` follows every rule here at
``NUM_ELEM`` = 16 and drives all of ``elem_out[15:0]``. Where a figure depends
on the count, its value at 16 elements is given beside the one at 12.

Ports
=====

============== ===== ============ ==========================================
Port           Dir   Clock        Function
============== ===== ============ ==========================================
core_clk       in                 core clock, 117.5 MHz (8.51 ns)
rst_n          in    async        chip reset, active low
trig           in    core_clk     ping trigger, valid 0 to 4.25 ns after the
                                  rising core_clk edge at the pin
link_clk       in                 link clock, 50 MHz, asynchronous to core_clk
link_data[7:0] in    link_clk     link byte, sampled on the rising edge
link_valid     in    link_clk     high for every byte of a packet
elem_out[15:0] out   elem_clk     modulator bit of element e on bit e,
                                  bits 15:12 0 at 12 elements
elem_clk       out                forwarded element clock, core_clk / 2
rb_data[3:0]   out   rb_clk       readback nibbles, idle value 0x0
rb_clk         out                forwarded readback clock, core_clk / 8
test_mode      in    static       0 in functional use
scan_en        in    core_clk     0 in functional use
============== ===== ============ ==========================================

In test mode (``test_mode`` = 1) ``link_data[7:0]`` are the scan inputs and
``elem_out[7:0]`` the scan outputs. Everything below assumes ``test_mode`` and
``scan_en`` at 0.

Output timing
-------------

``elem_clk`` is divided from the falling edge of core_clk, so each
``elem_out`` bit changes on a rising core_clk edge half a core cycle after a
rising ``elem_clk`` edge. A bit lasts two core cycles. The board and the
testbench sample ``elem_out`` on the rising edge of ``elem_clk``, in the
middle of the bit. All element outputs change on the same edges.

``rb_clk`` is high for four core cycles and low for four. ``rb_data`` changes
two core cycles after a rising edge of ``rb_clk`` and is sampled on the next
rising edge of ``rb_clk``. One nibble lasts one ``rb_clk`` period.

Both forwarded clocks run whenever the core domain is out of reset. At the
fire of sector 0 the ``elem_clk`` divider is brought into a fixed phase with
the trigger. When it is already in that phase nothing changes, otherwise it
holds for one core cycle, so an ``elem_clk`` period is lengthened to three
core cycles once and never shortened.

Link packets
============

The link carries one byte per ``link_clk`` cycle in which ``link_valid`` is
high. A run is a sequence of consecutive cycles with ``link_valid`` high, and
every packet is sent as one run. The first byte of a run is the header,
``[7:4]`` type and ``[3:0]`` select. Multi-byte fields are sent most
significant byte first.

============= ===== ======== =========================================== =====
Packet        Type  Select   Payload                                     Bytes
============= ===== ======== =========================================== =====
REG_WRITE     0x1   0        ADDR, DATA (2)                              6
SECTOR        0x2   sector   FIRE (2), ANGLE (2), STEP (2), LENGTH (2)   11
WAVE (bank)   0x3   0 to 7   ADDR (2), four 32-bit words (4 each)        21
WAVE (table)  0x3   8        ADDR (2), four 48-bit words (6 each)        29
ATTITUDE      0x4   0        ROLL, PITCH, ROLL_RATE, PITCH_RATE (2 each) 11
READBACK      0x5   0        ADDR                                        4
============= ===== ======== =========================================== =====

The byte count includes the header and the two CRC bytes. The length follows
from the header alone, so the receiver knows the last byte when it arrives and
needs no later edge of ``link_clk`` to close the packet.

A WAVE packet writes its four words to ADDR, ADDR + 1, ADDR + 2 and ADDR + 3 in
that order, wrapping inside the memory (nine address bits for a bank, eight
for the element table). Address bits above those are ignored. A bank word
holds sample 2w in bits ``[15:0]`` and sample 2w + 1 in bits ``[31:16]``, and
goes on the link as four bytes from bit 31 down, so the later sample is sent
first.

CRC
---

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, no
reflection and no final XOR. It covers every byte from the header to the last
payload byte and is sent high byte first. Its check value for the ASCII string
``123456789`` is 0x29B1.

For example, a readback request for ID (address 0x10) is the header 0x50 and
the address 0x10. The CRC register runs 0xFFFF, then 0xBB05 after the header,
then 0x0181 after the address, so the packet on the link is
``50 10 01 81``. A register write of 3 to PING_CFG is ``10 01 00 03 98 34``,
and a write of ARM to CTRL is ``10 00 00 01 8F 46``.

Framing rules
-------------

A packet takes effect in the core domain after its last byte, and only if its
CRC checks. It takes effect within 16 core cycles after the rising
``link_clk`` edge that samples its last byte. Packets take effect in the
order they were sent. bad_header is raised within 16 core cycles after the
header's ``link_clk`` edge, and overlong within 16 core cycles after the edge
of the first byte past the packet.

============================================= =====================================
Run                                           Outcome
============================================= =====================================
exactly one packet, CRC good                  packet takes effect
exactly one packet, CRC bad                   no effect, crc_error
shorter than the length given by its header   no effect, truncated (counted
                                              when the next run starts)
longer than that length                       the packet is handled as above from
                                              its own bytes, then overlong, and the
                                              extra bytes are discarded
unknown type, or select out of range          no effect, bad_header, the whole run
                                              is discarded
already running at the first link_clk edge    discarded without any event
after rst_n rises
============================================= =====================================

Types 0x0 and 0x6 to 0xF are unknown. A select other than 0 is out of range
for REG_WRITE, ATTITUDE and READBACK, above 7 for SECTOR and above 8 for WAVE.
A run that is both overlong and carries a bad CRC raises both events. Every
event is counted once per run.

Packets must be separated by at least one idle ``link_clk`` cycle, since a
packet can only start a run. After a reset the first packet must follow at
least three idle ``link_clk`` cycles, counted from the rise of ``rst_n``, or
from the release of the core domain where ``core_clk`` starts later. The link
stays far below the core's rate, so the link FIFO cannot overflow. If it ever
did, bytes would be lost and fifo_overflow raised.

Registers
=========

Registers have 8-bit addresses and 16-bit data. REG_WRITE writes them and a
READBACK request returns one of them in a reply frame. All registers reset to
0, except ID and REVISION.

Writable registers
------------------

======= ============ ================================================= =======
Address Name         Content                                           Reset
======= ============ ================================================= =======
0x00    CTRL         write strobes (below), reads 0                    0
0x01    PING_CFG     ``[3:0]`` sectors in the ping, 1 to 8              0
0x02    DELAY_OFFSET signed Q8.8 element periods, added to every delay 0
0x03    MAX_DELAY    unsigned Q8.8 element periods, clamp bound        0
======= ============ ================================================= =======

A write to PING_CFG, DELAY_OFFSET or MAX_DELAY while a ping is armed or
playing is refused and raises write_refused. Only ``[3:0]`` of PING_CFG is
stored. Addresses 0x00 to 0x03 read as 0; the three settings are read back at
0x13 to 0x15. A write to any other address has no effect and raises no event.

====== =========== ==========================================================
CTRL   Name        Action of a 1
====== =========== ==========================================================
[0]    ARM         arm a ping (see Arming)
[1]    ABORT       end an armed or playing ping at once
[2]    MBIST_START start the memory self-test
[3]    CLEAR       clear FLAGS and the four COUNT registers
====== =========== ==========================================================

Bits [15:4] are ignored.

A CTRL write that sets several bits is handled as follows. CLEAR acts first,
so events of the same write are recorded after it. ABORT excludes ARM and
MBIST_START, which are then ignored without an event. ARM together with
MBIST_START is handled as ARM, and MBIST_START is refused with mbist_refused.

Read-only registers
-------------------

=============== ================ =============================================
Address         Name             Content
=============== ================ =============================================
0x08            STATUS           ``[0]`` armed, ``[1]`` ready, ``[2]`` playing,
                                 ``[3]`` mbist_running, ``[4]`` mbist_done,
                                 ``[7:5]`` sector playing
0x09            MBIST_RESULT     ``[8:0]`` fail per macro (bit s for bank s,
                                 bit 8 for the element table), ``[15]`` done
0x0A            LOADED           ``[8:0]`` memory written since reset or
                                 MBIST (bit s bank s, bit 8 element table)
0x0B            FLAGS            sticky event flags (below)
0x0C            COUNT_LINK       ``[7:0]`` crc_error, ``[15:8]`` truncated
0x0D            COUNT_REFUSED    ``[7:0]`` write_refused, ``[15:8]``
                                 trigger_ignored
0x0E            COUNT_ARM        ``[7:0]`` arm_refused, ``[15:8]``
                                 delay_clamped
0x0F            COUNT_READBACK   ``[7:0]`` readback_refused, ``[15:8]``
                                 bad_header and overlong together
0x10            ID               0x5A00 + NUM_ELEM (0x5A0C, or 0x5A10
                                 at 16 elements)
0x11            DELAY_SET_CYCLES core cycles of the last completed delay pass
0x12            MBIST_CYCLES     core cycles of the last MBIST run, from the
                                 start strobe to done; while MBIST runs, the
                                 cycles counted so far
0x13            DELAY_OFFSET     as written
0x14            MAX_DELAY        as written
0x15            PING_CFG         ``[3:0]`` as written
0x16            REVISION         ``[15:8]`` layout code, ``[7:4]`` base-layer
                                 revision, ``[3:0]`` metal revision
0x20 + 4s + f   sector s entry   f = 0 FIRE, 1 ANGLE, 2 STEP, 3 LENGTH,
                                 16 bits as written
=============== ================ =============================================

Every other address reads 0. STATUS ``[7:5]`` holds the sector that fired
last while the ping plays, and 0 otherwise. Ready is 1 only while armed and
not yet triggered. MBIST_RESULT ``[8:0]`` shows the fail bits found so far
while MBIST runs, and ``[15]`` equals STATUS ``[4]``.

REVISION tells the host which mask set it talks to. The layout code names the
chip, the base-layer revision is 3, and the metal revision is 0 until a fix in
the metal layers alone raises it. At metal revision 0 the chips read:

===================== =========== ======== ========== ==========
Chip                  Layout code NUM_ELEM ID         REVISION
===================== =========== ======== ========== ==========
``sovite_txbf``       1           12       0x5A0C     0x0130
``sovite_txbf16``     2           16       0x5A10     0x0230
``sovite_txbf16_140`` 3           16       0x5A10     0x0330
===================== =========== ======== ========== ==========

Address 0x16 read 0 on releases 1.0 to 1.4, so a host that reads 0 there
talks to one of those. Release 1.5 gave base-layer revision 1 (0x0110, 0x0210
and 0x0310), and release 1.6 revision 2 (0x0120, 0x0220 and 0x0320). The two 16-element chips share ID 0x5A10 and differ
only in their layout, so the layout code is the one field that tells a metal
fix of one from a fix of the other. A read of REVISION on ``sovite_txbf``
gives the nibbles ``A 1 1 6 0 1 3 0``.

Events
------

==== ================ ======================================================
Bit  Flag             Raised by
==== ================ ======================================================
0    crc_error        a packet whose CRC does not check
1    truncated        a run shorter than its packet
2    bad_header       a run with an unknown type or select
3    overlong         a run longer than its packet
4    write_refused    a register, sector or memory write that is refused
5    arm_refused      an ARM that is refused
6    trigger_ignored  a trigger that does not fire a ping
7    mbist_refused    an MBIST_START that is refused
8    delay_clamped    a sector fired with at least one clamped delay
9    readback_refused a readback request with no room to queue it
10   fifo_overflow    a byte lost in the link FIFO
==== ================ ======================================================

Each flag stays set until CLEAR. Each counter is 8 bits wide and saturates at
255. The counter in ``[15:8]`` of COUNT_READBACK counts bad_header and
overlong events together. fifo_overflow and mbist_refused have a flag but no
counter. An event in the same cycle as CLEAR is kept, with its counter at 1.

delay_clamped is raised once for each sector that fires with a delay set in
which the engine clamped any element's delay. It is not raised for the passes
of sector 0 that are computed while the ping waits for its trigger and then
superseded, so the count does not depend on how long the ping waited.

Readback frames
===============

A reply frame has eight nibbles: 0xA (sync), TYPE, ADDR ``[7:4]``, ADDR
``[3:0]``, then DATA ``[15:12]``, ``[11:8]``, ``[7:4]`` and ``[3:0]``. TYPE is
0x1 for a reply and 0x2 for an MBIST status frame, which carries ADDR 0x09
and the value of MBIST_RESULT. The register is sampled when the frame's sync
nibble starts. Frames are separated by at least one idle nibble (0x0), so a
receiver starts a frame at the first 0xA after an idle nibble.

For example, a read of ID gives the nibbles ``A 1 1 0 5 A 0 C``, and
``A 1 1 0 5 A 1 0`` at 16 elements.

The readback unit holds one frame in progress and one pending reply.

- A request with the port idle starts its frame within 16 core cycles after
  the request takes effect.
- A request while a frame is going out becomes the pending reply and goes out
  after that frame.
- A request while a reply is pending is refused and raises readback_refused.
  The link is never stalled.
- When MBIST ends, its status frame waits for the frame in progress and for a
  reply that was already pending at that moment. A reply requested later
  goes out after the status frame. The status frame does not take the pending
  slot, so it is never refused and cannot be starved.

A request is in progress from the moment it is accepted, even before its
sync nibble appears. For example, three requests sent back to back give two
frames and one readback_refused.

Sectors and pings
=================

Sector entries
--------------

A SECTOR packet writes entry s (the select) of the sector table. Sector s
always plays bank s.

====== =============== ========================================= ============
Field  Format          Meaning                                   Valid range
====== =============== ========================================= ============
FIRE   unsigned 16     element periods from the trigger          0 to 65535
ANGLE  signed 16       steering angle, binary angle (32768 = pi) any
STEP   UQ1.15          samples advanced per element period       1 to 0x8000
LENGTH unsigned 16     samples in bank s                         1 to 1024
====== =============== ========================================= ============

An element period is ``NUM_ELEM`` core cycles (102.1 ns at 12 elements and
136.2 ns at 16).
Entries outside their range are stored as written. They are refused only at
ARM.

Arming
------

A ping consists of sectors 0 to N - 1, where N is PING_CFG. ARM is accepted
only if all of the following hold, and is otherwise refused with
arm_refused:

- no ping is armed or playing and MBIST is not running,
- N is 1 to 8,
- every sector of the ping has STEP in 1 to 0x8000 and LENGTH in 1 to 1024,
- banks 0 to N - 1 and the element table are loaded (LOADED),
- for each s = 1 to N - 1, with g = FIRE[s] - FIRE[s-1] and
  MAXD_CEIL = ceil(MAX_DELAY / 256):

  - check A: g >= 16,
  - check B: (g - MAXD_CEIL - 3) * STEP[s-1] >= (LENGTH[s-1] + 2) * 2^15.

Both checks use array-wide values only, so every chip of an array makes the
same decision. Check A gives the delay engine at least 16 element periods
(192 core cycles at 12 elements and 256 at 16) to finish the next set. Check B
makes sure that every element has finished sector s - 1 at least one element
period before sector s fires. Every delay is at most MAX_DELAY, so an
element's start phase is at least -MAXD_CEIL * STEP and it reaches sample
LENGTH + 1 within g - 4 periods.
The three periods more let the last output's pulses leave the pipeline (15
core cycles of latency and one period of pulses, up to 2 * ceil(e / 2) cycles
later on element e) before the fire of sector s clears the modulators.

For example, with MAX_DELAY = 0x0400 (4 periods), a sector of 64 samples at
STEP 0x4000 (0.5) needs g - 7 >= 132, so the next sector may fire 139
element periods later at the earliest.

An accepted ARM sets armed and clears every delay set. The delay engine then
computes sector 0 and sets ready when that pass completes, within 160 core
cycles of the ARM taking effect. While the ping is armed and ready, the engine
recomputes sector 0 back to back. Each pass extrapolates the attitude to
T = (tick at the start of the pass) + FIRE[0], and the trigger takes the last
completed set, which started at most 2 passes (200 core cycles, 16.7 element
periods at 12 elements, and 232 core cycles, 14.5 element periods at 16)
before the trigger.

Trigger and fire
----------------

``trig`` passes through two registers on core_clk. The output of the second
is the synchronized trigger, and a trigger is a cycle in which it is 1 after a
cycle in which it was 0, so ``trig`` held high counts once. ``trig`` must be
low for at least one core cycle between triggers.

A trigger fires the ping if it is armed and ready. It is ignored and raises
trigger_ignored if no ping is armed, if the ping is armed and not yet ready,
if the ping is playing, or if MBIST is running. While the core domain is in
reset ``trig`` has no effect and raises nothing. Reset clears both trigger
registers, so ``trig`` held high as the core domain leaves reset is a trigger
(ignored and counted, since no ping is armed).

At the trigger, ready clears and playing sets. Sector s fires
FIRE[s] * NUM_ELEM core cycles after the trigger. All fires therefore fall in
the same slot of the element round robin and the same phase of the
modulator clock. After the trigger the engine computes each later sector s
for its exact target tick T = trig_tick + FIRE[s], starting right after the
previous sector fires.

The ping ends when every element of sector N - 1 has finished. Armed and
playing then clear, and new writes to the ping's banks and entries are
accepted.

Abort
-----

A CTRL write with ABORT does the following, depending on the state:

================= ===========================================================
State             Outcome
================= ===========================================================
idle              nothing
armed             armed and ready clear, write locks are released
playing           every modulator is cleared at once, so every element output is
                  0 within 24 core cycles after the write takes effect; the
                  accumulators stop; armed, ready and playing clear and the
                  write locks are released
MBIST running     nothing; MBIST runs to its end
================= ===========================================================

ABORT raises no event. A trigger in the same cycle as an ABORT takes effect
does not fire, and raises trigger_ignored.

Arithmetic
==========

The delay engine and the playback path are bit-exact to the rules below.
All values are integers. ``a >> k`` is an arithmetic shift right, which
rounds toward minus infinity. ``sat_n(v)`` limits v to the range of an
n-bit signed number. ``mod 2^16`` keeps the low 16 bits, and a result called
signed is then read as two's complement.

Tick and attitude
-----------------

The tick is a free-running 16-bit count of element periods, 0 after reset.
An ATTITUDE packet holds roll and pitch (int16 binary angles) and roll_rate
and pitch_rate (int16, in 2^-16 binary-angle LSB per tick). It is stamped
with the tick in which it takes effect. Before the first ATTITUDE packet all
four values and the stamp are 0. A pass uses the sample in force in its first
cycle. A sample that takes effect later, or in that same cycle, is used from
the next pass.

For a target tick T each angle is extrapolated with::

    dt  = (T - stamp) mod 2^16                  unsigned
    ext = (angle + ((rate * dt) >> 16)) mod 2^16, signed

The product is a signed 33-bit number. For example, with pitch = 100,
pitch_rate = -3000 and dt = 500, the product is -1,500,000,
``-1500000 >> 16`` is -23, and the extrapolated pitch is 77.

Steering vector
---------------

With ``pitch_ext`` and ``roll_ext`` at the pass's target tick::

    a = (ANGLE[s] - pitch_ext) mod 2^16, signed
    r = roll_ext
    (ca, sa) = CORDIC(a)
    (cr, sr) = CORDIC(r)
    ux = sa
    uy = -((ca * sr) >> 15)
    uz = (ca * cr) >> 15

All are Q1.15. ux and uy fit 16 bits. uz reaches +32768 when
ca = cr = -32768, so it is carried as a 17-bit signed number and is not
saturated.

CORDIC(z) takes a signed 16-bit binary angle and returns (cos, sin)::

    neg = (z > 16384) or (z < -16384)
    if neg: z = (z + 32768) mod 2^16, signed
    x = 19898, y = 0
    for i = 0 .. 15:
        if z >= 0: x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:      x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    if neg: x = -x, y = -y
    return (sat_16(x), sat_16(y))

x, y and z are signed 18-bit registers, all three updated from the old
values in each iteration. The largest magnitude they reach is 32,773, so
they never wrap. 19898 is 32768 divided by the CORDIC gain of 1.64676.

== ==== == ==== == ==== == ==== == ==== == ==== == ==== == ====
i  ATAN i  ATAN i  ATAN i  ATAN i  ATAN i  ATAN i  ATAN i  ATAN
== ==== == ==== == ==== == ==== == ==== == ==== == ==== == ====
0  8192 2  2555 4  651  6  163  8  41   10 10   12 3    14 1
1  4836 3  1297 5  326  7  81   9  20   11 5    13 1    15 0
== ==== == ==== == ==== == ==== == ==== == ==== == ==== == ====

ATAN[i] is round(atan(2^-i) * 32768 / pi). Over all 65,536 inputs the result
is within 12 LSB of 32768 times the exact cosine and sine. For example,
CORDIC(0) = (32767, 1) and CORDIC(8192) = (23169, 23172).

Element delays
--------------

The element table holds, in word e (e = 0 to NUM_ELEM - 1), the element
position as travel times in element periods: ``[47:32]`` px, ``[31:16]``
py, ``[15:0]`` pz, each signed Q8.8. Word 16 + 16s + e holds element e's
shading for sector s: ``[47:32]`` weight (unsigned Q0.16) and ``[31:16]``
trim (signed Q8.8). Bits ``[15:0]`` of a shading word are unused and should
be written 0. For each element::

    dot = px * ux + py * uy + pz * uz             signed, 33 bits
    d   = (dot >> 15) + trim + DELAY_OFFSET       signed Q8.8, 19 bits
    if d < 0:         d = 0,         clamped
    if d > MAX_DELAY: d = MAX_DELAY, clamped

Element e emits its first pulse ``c_e = 2 * ceil(e / 2)`` core cycles after
element 0's (see Bitstream alignment and latency). Its emission time is that
offset in Q8.8 element periods, rounded to the nearest step::

    t_e  = floor((c_e * 256 + NUM_ELEM / 2) / NUM_ELEM)   unsigned, 9 bits
    ph_e = ((t_e - d) * STEP) >> 8                signed Q12.15, 27 bits

At 12 elements t_e is 0, 43, 43, 85, 85, 128, 128, 171, 171, 213, 213 and
256 for elements 0 to 11 (at 16 elements: 0, 32, 32, 64, 64, ... 256). Its
error against the exact offset c_e / NUM_ELEM is at most half a Q8.8 step
(1/512 of an element period, 0.2 ns at 12 elements); at 16 elements it is
exact. The delay set of a pass is ph_e and weight_e of every element.
Because t_e <= 256 and d >= 0, ph_e is at most one sample (32768), reached
only by the last element with d = 0 and STEP = 1.0; its first taps are then
x[0] to x[3].

Playback
--------

When sector s fires, element e produces one output per element period, for
k = 0, 1, 2, and so on::

    phase_k = ph_e + k * STEP                     Q12.15
    n_k     = phase_k >> 15
    mu_k    = (phase_k >> 7) mod 256              phase_k[14:7]

The samples are x[j] = sample j of bank s for 0 <= j < LENGTH, and 0 for
every other j, including j < 0. The interpolator takes the taps
``xm1, x0, x1, x2 = x[n_k - 1], x[n_k], x[n_k + 1], x[n_k + 2]``.

The element is active for every output k with n_k <= LENGTH. At the first k
with n_k > LENGTH its modulator is cleared and its output stays 0 until the
element's next sector. The element is therefore active for K_e outputs, where
K_e is the smallest k with ph_e + k * STEP >= (LENGTH + 1) * 2^15. K_e is at
least 1.

Interpolation and shading (Catmull-Rom in Horner form)::

    d1 = x1 - xm1
    d2 = 2*xm1 - 5*x0 + 4*x1 - x2
    d3 = -xm1 + 3*x0 - 3*x1 + x2
    t2 = d2 + ((d3 * mu) >> 8)
    t1 = d1 + ((t2 * mu) >> 8)
    y2 = 2*x0 + ((t1 * mu) >> 8)
    y  = sat_16(y2 >> 1)
    u  = (y * weight) >> 16                       int16

d2, d3, t2, t1 and y2 stay within 21-bit signed numbers for any 16-bit
input, so no intermediate value wraps. At mu = 0 the result is exactly x0.

Modulator
---------

Each element has a second-order modulator with two 22-bit integrators. It
steps once per modulator pulse, every second core cycle, so there are
P = NUM_ELEM / 2 pulses per output (6 at 12 elements, 8 at 16). Pulse j of
an active element, counted from j = 0 at its first active pulse, uses u of
output floor(j / P)::

    bit = 1 if i2 >= 0 else 0
    v   = +32768 if bit else -32768
    i1' = sat_22(i1 + u - v)
    i2' = sat_22(i2 + i1 - 2*v)                   uses the old i1

The bit of a pulse is driven on ``elem_out[e]``. A cleared modulator holds
i1 = i2 = 0 and drives 0. Every sector starts from the cleared state, so the
first active bit is always 1, and an element's active bitstream in a sector is
exactly P * K_e bits long.

Bitstream alignment and latency
===============================

The trigger edge E is the rising core_clk edge that loads 1 into the second
trigger register. The latency L is the number of core cycles from E to the
rising core_clk edge after which element 0's first bit of sector 0 is on
``elem_out[0]``, with FIRE[0] = 0. L must be at most 17 and the same on every
ping, whatever the phase of the trigger against the modulator clock. The
testbench measures L on the first ping and holds every later ping to it.

Bit j of element e in sector s is on ``elem_out[e]`` for the two core cycles
that start at the edge::

    E + L + FIRE[s] * NUM_ELEM + 2 * ceil(e / 2) + 2 * j

so element 1 and element 2 start two core cycles after element 0, elements 3
and 4 four cycles after, and so on up to 12 cycles for element 11 (16 cycles
for element 15 at 16 elements). The offset is the first modulator pulse at or
after the element's round-robin slot, as the modulators share one clock.
Outside its active bitstreams an element drives 0.

The start phase of element e uses this same offset (t_e under Element
delays), so every element's bitstream starts at the waveform position that
its delay asks for at the moment the element actually emits.

Write permissions and collisions
================================

Playback reads bank s and the engine reads the element table only while a
ping is armed or playing. The locks below keep host writes away from both, so
a sector never plays half-old data and no SRAM sees a host write and a read
of the same ping. A refused write is dropped whole (all four words of a WAVE
packet) and raises write_refused. An accepted write to a memory sets its
LOADED bit.

============================================== ==============================
Request                                        Outcome
============================================== ==============================
WAVE to bank s, s < PING_CFG, ping armed or    refused
playing
WAVE to bank s, s >= PING_CFG, during a ping   accepted; the ping never reads
                                               bank s
WAVE to the element table during a ping        refused
SECTOR entry s, s < PING_CFG, during a ping    refused
SECTOR entry s, s >= PING_CFG, during a ping   accepted
PING_CFG, DELAY_OFFSET, MAX_DELAY during a     refused
ping
WAVE or SECTOR while MBIST runs                refused
REG_WRITE of a setting while MBIST runs        accepted
ATTITUDE at any time                           accepted; a pass already
                                               running keeps its sample
READBACK at any time                           accepted, or refused only
                                               when the queue is full
ARM during a ping or while MBIST runs          refused (arm_refused)
MBIST_START during a ping or while MBIST runs  refused (mbist_refused)
trigger while idle, armed but not ready,       ignored (trigger_ignored)
playing, or while MBIST runs
trigger in the same cycle as ARM takes effect  ignored, as the ping is not
                                               yet armed
trigger in the same cycle as ready rises       either fires or is ignored;
                                               the order is free
trigger in the same cycle as ABORT             ignored; ABORT wins
event in the same cycle as CLEAR               kept, counter at 1
============================================== ==============================

Two hazards of a plain sequencer cannot occur. A sector cannot fire before
its delay set is complete, because check A leaves at least 192 core cycles
(256 at 16 elements) for a pass of at most 128. An element cannot still play
sector s - 1 when sector s fires, because of check B. A ping that would break
either is refused at ARM, so there is no run-time skip, and every chip of an
array plays the same sectors.

MBIST
=====

A CTRL write with MBIST_START, accepted only with no ping armed or playing and
MBIST not running, starts the self-test of all nine SRAMs at once through
their BIST ports. At the start MBIST_RESULT is cleared and mbist_running is
set. LOADED keeps its value while the test runs and is cleared at its end.

Each background runs March C-, one operation per core cycle:

======= =========== ==================
Element Order       Operations
======= =========== ==================
1       up          write D
2       up          read D, write ~D
3       up          read ~D, write D
4       down        read D, write ~D
5       down        read ~D, write D
6       up          read D
======= =========== ==================

The first background is solid (D all 0), the second checkerboard (D =
0x5555... at even addresses and 0xAAAA... at odd ones). Addresses run over
512 words and are broadcast to all macros. The element table has 256 words
and ignores the upper half. Ten operations per address give
2 x 10 x 512 = 10,240 cycles plus a few of overhead, and MBIST_CYCLES must be
at most 12,000.

At the end, mbist_running clears and mbist_done sets, MBIST_RESULT holds one
fail bit per macro and bit 15 set, every memory is marked unloaded, and an
MBIST status frame is sent on the readback port. A fault-free chip gives
MBIST_RESULT = 0x8000, so the status frame reads ``A 2 0 9 8 0 0 0``. The
memories must be loaded again before the next ARM. ABORT does not stop
MBIST.

Resets
======

``rst_n`` is asserted asynchronously and must be held low for at least
200 ns. The core and link domains are each released through their own reset
synchronizer, on the second edge of their own clock after ``rst_n`` rises.
Reset clears the ping state, all registers, flags and counters, the attitude
sample and the tick, and marks every memory unloaded. SRAM contents are kept.
While the core domain is in reset, ``elem_out`` is 0, ``rb_data`` is 0x0 and
``trig`` has no effect.

One domain can stay in reset while the other runs:

- If ``link_clk`` is stopped, the link domain stays in reset after ``rst_n``
  rises. The core sees an empty link and works normally, and the link
  resumes once ``link_clk`` runs.
- If the core domain is in reset, the link receiver accepts no byte. It
  waits until it has seen, through a synchronizer, that the core domain is
  out of reset.

The first packet after a reset follows the rule under Framing rules. A reset
in the middle of a ping ends it at once, as ABORT does, and a packet cut by a
reset has no effect. The packet receiver takes a reset at the first
``core_clk`` edge that finds the core reset asserted, a few nanoseconds after
``rst_n`` falls at the pad. A reset inside the 16 cycles in which a WAVE packet
takes effect leaves its four words all old or all new, and no other memory
word changes, whatever the instant at which ``rst_n`` falls. A packet whose
CRC has checked before that edge is written whole, or refused whole, and any
other is dropped.

Points to note
==============

A few consequences of the rules above are easy to miss:

- The first pulse of element e follows element 0's by 2 * ceil(e / 2) core
  cycles, since all modulators share one clock; t_e is that offset, so odd
  elements carry no extra phase error.
- ``uz`` can reach +32768 and is carried in 17 bits without saturation.
- delay_clamped counts once per fired sector whose set had a clamped delay,
  not once per pass, so the count is independent of the wait before the
  trigger.
- A CTRL write with several strobes is resolved as given under Writable
  registers.
- Address bits of a WAVE packet beyond the memory's depth are ignored.
- ``NUM_ELEM`` must be even, so that an element period holds a whole number
  of modulator pulses.
- "Equal delays give equal bitstreams" holds for equal start phases. Equal
  delays give streams that differ by each element's emission time t_e,
  and delays of d + t_e give identical streams on all elements.
