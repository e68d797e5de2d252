"""Bit-exact reference model of Sovite-TXBF (packets, registers, delay engine, playback)."""

import json
import math
import os
import re


PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "txbf_pkg.sv")


class PackageError(Exception):
    pass


def package_elements(path=PACKAGE):
    """NUM_ELEM of the RTL package, or the default of the define that sets it."""
    try:
        text = open(path).read()
    except OSError as error:
        raise PackageError(f"cannot read the element count from {path}: {error}") from None
    match = re.search(r"localparam\s+int\s+NUM_ELEM\s*=\s*(?:(\d+)|`(\w+))\s*;", text)
    if match is None:
        raise PackageError(f"{path} has no NUM_ELEM localparam")
    if match.group(1) is not None:
        return int(match.group(1))
    default = re.search(rf"`define\s+{match.group(2)}\s+(\d+)\s*$", text, re.MULTILINE)
    if default is None:
        raise PackageError(f"{path} gives no default for `{match.group(2)}")
    return int(default.group(1))


def package_layout_code(path=PACKAGE):
    """Default of the define that sets the layout code, as the RTL package gives it."""
    try:
        text = open(path).read()
    except OSError as error:
        raise PackageError(f"cannot read the layout code from {path}: {error}") from None
    default = re.search(r"`define\s+TXBF_LAYOUT_CODE\s+(\d+)\s*$", text, re.MULTILINE)
    if default is None:
        raise PackageError(f"{path} gives no default for `TXBF_LAYOUT_CODE")
    return int(default.group(1))


def design_layout_code(path):
    """Layout code of a chip from its design description, or the package default."""
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise PackageError(f"cannot read the design description {path}: {error}") from None
    defines = design.get("defines") or {}
    if "TXBF_LAYOUT_CODE" in defines:
        return int(defines["TXBF_LAYOUT_CODE"])
    return package_layout_code()


def element_count(text):
    """An element count given on a command line: even, 12 to 16."""
    count = int(text)
    if count % 2 or not 12 <= count <= 16:
        raise ValueError(f"element count {count} is not 12, 14 or 16")
    return count


NUM_ELEM = element_count(package_elements())
LAYOUT_CODE = package_layout_code()
BASE_REVISION = 3
METAL_REVISION = 0
NUM_SECTORS = 8
BANK_WORDS = 512
TABLE_WORDS = 256
MAX_LENGTH = 1024
STEP_ONE = 0x8000

# element periods kept clear after a sector's last output before the next fire
DRAIN_PERIODS = 3

# packet types
TYPE_REG_WRITE = 0x1
TYPE_SECTOR = 0x2
TYPE_WAVE = 0x3
TYPE_ATTITUDE = 0x4
TYPE_READBACK = 0x5
TABLE_SELECT = 8

# register addresses
REG_CTRL = 0x00
REG_PING_CFG = 0x01
REG_DELAY_OFFSET = 0x02
REG_MAX_DELAY = 0x03
REG_STATUS = 0x08
REG_MBIST_RESULT = 0x09
REG_LOADED = 0x0A
REG_FLAGS = 0x0B
REG_COUNT_LINK = 0x0C
REG_COUNT_REFUSED = 0x0D
REG_COUNT_ARM = 0x0E
REG_COUNT_READBACK = 0x0F
REG_ID = 0x10
REG_DELAY_SET_CYCLES = 0x11
REG_MBIST_CYCLES = 0x12
REG_DELAY_OFFSET_RD = 0x13
REG_MAX_DELAY_RD = 0x14
REG_PING_CFG_RD = 0x15
REG_REVISION = 0x16
REG_SECTOR_BASE = 0x20

CTRL_ARM = 0x1
CTRL_ABORT = 0x2
CTRL_MBIST_START = 0x4
CTRL_CLEAR = 0x8

# FLAGS bits, in register order
FLAG_NAMES = (
    "crc_error", "truncated", "bad_header", "overlong", "write_refused",
    "arm_refused", "trigger_ignored", "mbist_refused", "delay_clamped",
    "readback_refused", "fifo_overflow",
)
FLAG_BIT = {name: bit for bit, name in enumerate(FLAG_NAMES)}

# readback frames
FRAME_SYNC = 0xA
FRAME_REPLY = 0x1
FRAME_MBIST = 0x2


# Integer helpers

def wrap(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def unsigned16(value):
    return value & 0xFFFF


# CRC and packets

def crc16(data, crc=0xFFFF):
    """CRC-16/CCITT-FALSE: poly 0x1021, init 0xFFFF, no reflection, no final xor."""
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def packet(packet_type, select, payload):
    body = bytes([(packet_type << 4) | select]) + bytes(payload)
    crc = crc16(body)
    return body + bytes([crc >> 8, crc & 0xFF])


def be16(value):
    value = unsigned16(value)
    return [value >> 8, value & 0xFF]


def reg_write_packet(addr, data):
    return packet(TYPE_REG_WRITE, 0, [addr & 0xFF] + be16(data))


def sector_packet(sector, fire, angle, step, length):
    payload = be16(fire) + be16(angle) + be16(step) + be16(length)
    return packet(TYPE_SECTOR, sector, payload)


def wave_packet(select, addr, words):
    """Four words to a bank (select 0..7, 32-bit words) or the element table (select 8, 48-bit)."""
    assert len(words) == 4
    width = 6 if select == TABLE_SELECT else 4
    payload = be16(addr)
    for word in words:
        payload += list(word.to_bytes(width, "big"))
    return packet(TYPE_WAVE, select, payload)


def attitude_packet(roll, pitch, roll_rate, pitch_rate):
    payload = be16(roll) + be16(pitch) + be16(roll_rate) + be16(pitch_rate)
    return packet(TYPE_ATTITUDE, 0, payload)


def readback_packet(addr):
    return packet(TYPE_READBACK, 0, [addr & 0xFF])


def packet_length(header):
    """Total packet length in bytes for a header byte, or None for a bad header."""
    packet_type = header >> 4
    select = header & 0xF
    if packet_type == TYPE_REG_WRITE and select == 0:
        return 6
    if packet_type == TYPE_SECTOR and select < NUM_SECTORS:
        return 11
    if packet_type == TYPE_WAVE and select < NUM_SECTORS:
        return 21
    if packet_type == TYPE_WAVE and select == TABLE_SELECT:
        return 29
    if packet_type == TYPE_ATTITUDE and select == 0:
        return 11
    if packet_type == TYPE_READBACK and select == 0:
        return 4
    return None


def split_run(run):
    """Frame one link run. Returns (packet bytes or None, list of link events)."""
    length = packet_length(run[0])
    if length is None:
        return None, ["bad_header"]
    if len(run) < length:
        return None, ["truncated"]

    events = []
    body = bytes(run[:length])
    good = crc16(body[:-2]) == (body[-2] << 8 | body[-1])
    if not good:
        events.append("crc_error")
    if len(run) > length:
        events.append("overlong")
    return (body if good else None), events


def decode_packet(body):
    """Fields of a packet whose CRC has already been checked."""
    packet_type = body[0] >> 4
    select = body[0] & 0xF
    payload = body[1:-2]
    fields = [payload[i] << 8 | payload[i + 1] for i in range(0, len(payload) - 1, 2)]
    if packet_type == TYPE_REG_WRITE:
        return {"type": packet_type, "addr": payload[0], "data": payload[1] << 8 | payload[2]}
    if packet_type == TYPE_SECTOR:
        fire, angle, step, length = fields
        return {"type": packet_type, "sector": select, "fire": fire, "angle": angle,
                "step": step, "length": length}
    if packet_type == TYPE_WAVE:
        width = 6 if select == TABLE_SELECT else 4
        words = [int.from_bytes(payload[2 + width * i:2 + width * (i + 1)], "big") for i in range(4)]
        return {"type": packet_type, "select": select, "addr": fields[0], "words": words}
    if packet_type == TYPE_ATTITUDE:
        roll, pitch, roll_rate, pitch_rate = fields
        return {"type": packet_type, "roll": roll, "pitch": pitch,
                "roll_rate": roll_rate, "pitch_rate": pitch_rate}
    return {"type": packet_type, "addr": payload[0]}


def frame_nibbles(frame_type, addr, data):
    return [FRAME_SYNC, frame_type, addr >> 4 & 0xF, addr & 0xF,
            data >> 12 & 0xF, data >> 8 & 0xF, data >> 4 & 0xF, data & 0xF]


# CORDIC

CORDIC_ITERATIONS = 16
CORDIC_X0 = 19898
CORDIC_ATAN = [round(math.atan(2.0 ** -i) * 32768 / math.pi) for i in range(CORDIC_ITERATIONS)]
CORDIC_W = 18


def cordic(z):
    """(cos, sin) in Q1.15 of a signed 16-bit binary angle (32768 = pi)."""
    z = wrap(z, 16)
    negate = z > 16384 or z < -16384
    if negate:
        z = wrap(z + 32768, 16)

    x = CORDIC_X0
    y = 0
    for i in range(CORDIC_ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
        x = wrap(x, CORDIC_W)
        y = wrap(y, CORDIC_W)
        z = wrap(z, CORDIC_W)

    if negate:
        x = -x
        y = -y
    return saturate(x, 16), saturate(y, 16)


# Attitude and steering

def extrapolate(angle, rate, stamp, target):
    """Angle (int16) moved on by rate (2^-16 LSB a tick) from tick stamp to tick target."""
    dt = (target - stamp) & 0xFFFF
    return wrap(wrap(angle, 16) + ((wrap(rate, 16) * dt) >> 16), 16)


def steering_vector(sector_angle, roll_ext, pitch_ext):
    """(ux, uy, uz) in Q1.15. uz reaches +32768 at a = r = pi, so it needs 17 bits."""
    a = wrap(sector_angle - pitch_ext, 16)
    r = wrap(roll_ext, 16)
    ca, sa = cordic(a)
    cr, sr = cordic(r)
    ux = sa
    uy = -((ca * sr) >> 15)
    uz = (ca * cr) >> 15
    return ux, uy, uz


class Attitude:
    def __init__(self, roll=0, pitch=0, roll_rate=0, pitch_rate=0, stamp=0):
        self.roll = wrap(roll, 16)
        self.pitch = wrap(pitch, 16)
        self.roll_rate = wrap(roll_rate, 16)
        self.pitch_rate = wrap(pitch_rate, 16)
        self.stamp = stamp & 0xFFFF

    def at(self, target):
        roll = extrapolate(self.roll, self.roll_rate, self.stamp, target)
        pitch = extrapolate(self.pitch, self.pitch_rate, self.stamp, target)
        return roll, pitch


# Element table

def table_position_word(px, py, pz):
    return (unsigned16(px) << 32) | (unsigned16(py) << 16) | unsigned16(pz)


def table_shading_word(weight, trim):
    return (unsigned16(weight) << 32) | (unsigned16(trim) << 16)


def shading_address(sector, elem):
    return 16 + 16 * sector + elem


def element_position(table, elem):
    word = table[elem]
    return wrap(word >> 32, 16), wrap(word >> 16, 16), wrap(word, 16)


def element_shading(table, sector, elem):
    word = table[shading_address(sector, elem)]
    return word >> 32 & 0xFFFF, wrap(word >> 16, 16)


# Delays and start phases

def element_delay(position, vector, trim, delay_offset, max_delay):
    """Clamped delay in Q8.8 element periods, and whether it was clamped."""
    px, py, pz = position
    ux, uy, uz = vector
    dot = px * ux + py * uy + pz * uz
    delay = (dot >> 15) + wrap(trim, 16) + wrap(delay_offset, 16)
    max_delay &= 0xFFFF
    if delay < 0:
        return 0, True
    if delay > max_delay:
        return max_delay, True
    return delay, False


def emission_cycles(elem):
    """Core cycles from element 0's first modulator pulse to element elem's."""
    return 2 * ((elem + 1) // 2)


def element_time(elem, num_elem=NUM_ELEM):
    """Emission time t_e in Q8.8 element periods, 0 to 256, rounded to the nearest step."""
    return (emission_cycles(elem) * 256 + num_elem // 2) // num_elem


def start_phase(elem_time, delay, step):
    """Signed Q12.15 start phase, at most one sample (32768) since t_e <= 256 and delay >= 0."""
    return ((elem_time - delay) * step) >> 8


def delay_set(table, sector, angle, step, attitude, target, delay_offset, max_delay,
              num_elem=NUM_ELEM):
    """One delay-engine pass: (phases, weights, clamped) for target tick `target`."""
    roll_ext, pitch_ext = attitude.at(target)
    vector = steering_vector(angle, roll_ext, pitch_ext)
    phases = []
    weights = []
    clamped = False
    for elem in range(num_elem):
        weight, trim = element_shading(table, sector, elem)
        delay, hit = element_delay(element_position(table, elem), vector, trim,
                                   delay_offset, max_delay)
        clamped = clamped or hit
        phases.append(start_phase(element_time(elem, num_elem), delay, step))
        weights.append(weight)
    return phases, weights, clamped


# Interpolator and shading

def bank_sample(words, index, length):
    if index < 0 or index >= length:
        return 0
    word = words[index >> 1]
    return wrap(word >> (16 * (index & 1)), 16)


def interpolate(xm1, x0, x1, x2, mu):
    """Catmull-Rom at fraction mu/256 between x0 and x1, in Horner form."""
    d1 = x1 - xm1
    d2 = 2 * xm1 - 5 * x0 + 4 * x1 - x2
    d3 = -xm1 + 3 * x0 - 3 * x1 + x2
    t2 = d2 + ((d3 * mu) >> 8)
    t1 = d1 + ((t2 * mu) >> 8)
    y2 = 2 * x0 + ((t1 * mu) >> 8)
    return saturate(y2 >> 1, 16)


def shade(sample, weight):
    return (sample * (weight & 0xFFFF)) >> 16


def element_outputs(words, length, step, phase, weight):
    """Modulator inputs u of one element for every active output k."""
    outputs = []
    end = (length + 1) << 15
    while phase < end:
        n = phase >> 15
        mu = (phase >> 7) & 0xFF
        taps = [bank_sample(words, n + j, length) for j in (-1, 0, 1, 2)]
        outputs.append(shade(interpolate(*taps, mu), weight))
        phase += step
    return outputs


# Modulator

MOD_W = 22


def modulate(inputs, pulses_per_output=NUM_ELEM // 2):
    """Second-order modulator from the cleared state; one bit per pulse."""
    i1 = 0
    i2 = 0
    bits = []
    for u in inputs:
        for _ in range(pulses_per_output):
            bit = 1 if i2 >= 0 else 0
            v = 32768 if bit else -32768
            i1, i2 = saturate(i1 + u - v, MOD_W), saturate(i2 + i1 - 2 * v, MOD_W)
            bits.append(bit)
    return bits


def element_stream(words, length, step, phase, weight, num_elem=NUM_ELEM):
    return modulate(element_outputs(words, length, step, phase, weight), num_elem // 2)


# Sector entries and the arm check

class Sector:
    def __init__(self, fire=0, angle=0, step=0, length=0):
        self.fire = fire & 0xFFFF
        self.angle = wrap(angle, 16)
        self.step = step & 0xFFFF
        self.length = length & 0xFFFF

    def valid(self):
        return 1 <= self.step <= STEP_ONE and 1 <= self.length <= MAX_LENGTH

    def field(self, index):
        return (self.fire, unsigned16(self.angle), self.step, self.length)[index]


def max_delay_ceil(max_delay):
    return ((max_delay & 0xFFFF) + 255) >> 8


def sector_spacing_ok(previous, current, max_delay):
    """Checks A and B between consecutive sectors of a ping."""
    gap = current.fire - previous.fire
    if gap < 16:
        return False
    return (gap - max_delay_ceil(max_delay) - DRAIN_PERIODS) * previous.step >= (previous.length + 2) << 15


def arm_check(sectors, ping_sectors, max_delay):
    """True when a ping of `ping_sectors` sectors passes the entry and spacing checks."""
    if not 1 <= ping_sectors <= NUM_SECTORS:
        return False
    ping = sectors[:ping_sectors]
    if not all(sector.valid() for sector in ping):
        return False
    return all(sector_spacing_ok(ping[s - 1], ping[s], max_delay) for s in range(1, ping_sectors))


# Ping simulation

def sector_targets(sectors, ping_sectors, trig_tick, sector0_pass_tick=None):
    """Target tick of each sector's delay set. Sector 0 uses its last pass before the trigger."""
    targets = [(trig_tick + sectors[s].fire) & 0xFFFF for s in range(ping_sectors)]
    if sector0_pass_tick is not None:
        targets[0] = (sector0_pass_tick + sectors[0].fire) & 0xFFFF
    return targets


def simulate_ping(banks, table, sectors, ping_sectors, delay_offset, max_delay, attitudes,
                  targets, num_elem=NUM_ELEM):
    """Active bitstream of every element in every sector of a ping.

    attitudes[s] is the attitude sample that sector s's pass used and targets[s] its
    target tick. Returns (streams, clamped): streams[s][e] is a list of bits, bit j
    being pulse j from the element's first active pulse.
    """
    streams = []
    clamped = []
    for s in range(ping_sectors):
        sector = sectors[s]
        phases, weights, hit = delay_set(table, s, sector.angle, sector.step, attitudes[s],
                                         targets[s], delay_offset, max_delay, num_elem)
        streams.append([element_stream(banks[s], sector.length, sector.step, phases[e],
                                       weights[e], num_elem) for e in range(num_elem)])
        clamped.append(hit)
    return streams, clamped


def outputs_active(sector, phase):
    """Number of outputs k for which an element with this start phase stays active."""
    end = (sector.length + 1) << 15
    if phase >= end:
        return 0
    return -((phase - end) // sector.step)


# Registers, permissions and flags

class Chip:
    """Register-level behaviour at the ports, without cycle timing.

    Events are applied in the order the host makes them. Ping timing is reduced
    to trigger(), end_ping() and end_mbist(), which the caller places. The
    layout code defaults to the 12-element chip's, so the 16-element chips give
    their own (design_layout_code).
    """

    def __init__(self, num_elem=NUM_ELEM, layout_code=LAYOUT_CODE, metal_revision=METAL_REVISION):
        self.num_elem = num_elem
        self.layout_code = layout_code
        self.metal_revision = metal_revision
        self.reset()

    def reset(self):
        self.ping_cfg = 0
        self.delay_offset = 0
        self.max_delay = 0
        self.sectors = [Sector() for _ in range(NUM_SECTORS)]
        self.banks = [[0] * BANK_WORDS for _ in range(NUM_SECTORS)]
        self.table = [0] * TABLE_WORDS
        self.loaded = 0
        self.flags = 0
        self.counts = {}
        self.armed = False
        self.ready = False
        self.playing = False
        self.playing_sector = 0
        self.mbist_running = False
        self.mbist_done = False
        self.mbist_fail = 0
        self.attitude = Attitude()

    # events and counters
    def event(self, name):
        self.flags |= 1 << FLAG_BIT[name]
        self.counts[name] = min(255, self.counts.get(name, 0) + 1)

    def count(self, name):
        return self.counts.get(name, 0)

    def clear(self):
        self.flags = 0
        self.counts = {}

    # state
    def in_ping(self):
        return self.armed or self.playing

    def sector_locked(self, sector):
        return self.in_ping() and sector < self.ping_cfg

    # link
    def receive_run(self, run, tick=0):
        body, events = split_run(list(run))
        for name in events:
            self.event(name)
        if body is not None:
            self.apply(decode_packet(body), tick)
        return body is not None

    def apply(self, fields, tick=0):
        kind = fields["type"]
        if kind == TYPE_REG_WRITE:
            self.write_register(fields["addr"], fields["data"])
        elif kind == TYPE_SECTOR:
            self.write_sector(fields)
        elif kind == TYPE_WAVE:
            self.write_memory(fields["select"], fields["addr"], fields["words"])
        elif kind == TYPE_ATTITUDE:
            self.attitude = Attitude(fields["roll"], fields["pitch"], fields["roll_rate"],
                                     fields["pitch_rate"], tick)
        elif kind == TYPE_READBACK:
            pass

    def write_register(self, addr, data):
        if addr == REG_CTRL:
            self.write_ctrl(data)
            return
        if addr not in (REG_PING_CFG, REG_DELAY_OFFSET, REG_MAX_DELAY):
            return
        if self.in_ping():
            self.event("write_refused")
            return
        if addr == REG_PING_CFG:
            self.ping_cfg = data & 0xF
        elif addr == REG_DELAY_OFFSET:
            self.delay_offset = data & 0xFFFF
        else:
            self.max_delay = data & 0xFFFF

    def write_ctrl(self, data):
        if data & CTRL_CLEAR:
            self.clear()
        if data & CTRL_ABORT:
            self.abort()
            return
        if data & CTRL_ARM:
            self.arm()
            if data & CTRL_MBIST_START:
                self.event("mbist_refused")
            return
        if data & CTRL_MBIST_START:
            self.start_mbist()

    def write_sector(self, fields):
        sector = fields["sector"]
        if self.mbist_running or self.sector_locked(sector):
            self.event("write_refused")
            return
        self.sectors[sector] = Sector(fields["fire"], fields["angle"], fields["step"],
                                      fields["length"])

    def write_memory(self, select, addr, words):
        if select == TABLE_SELECT:
            refused = self.mbist_running or self.in_ping()
        else:
            refused = self.mbist_running or self.sector_locked(select)
        if refused:
            self.event("write_refused")
            return
        for i, word in enumerate(words):
            if select == TABLE_SELECT:
                self.table[(addr + i) % TABLE_WORDS] = word & ((1 << 48) - 1)
            else:
                self.banks[select][(addr + i) % BANK_WORDS] = word & 0xFFFFFFFF
        self.loaded |= 1 << select

    def arm_allowed(self):
        if self.in_ping() or self.mbist_running:
            return False
        if not arm_check(self.sectors, self.ping_cfg, self.max_delay):
            return False
        needed = ((1 << self.ping_cfg) - 1) | (1 << TABLE_SELECT)
        return self.loaded & needed == needed

    def arm(self):
        if not self.arm_allowed():
            self.event("arm_refused")
            return False
        self.armed = True
        self.ready = False
        return True

    def set_ready(self):
        if self.armed and not self.playing:
            self.ready = True

    def abort(self):
        self.armed = False
        self.ready = False
        self.playing = False
        self.playing_sector = 0

    def trigger(self):
        if not (self.armed and self.ready and not self.playing and not self.mbist_running):
            self.event("trigger_ignored")
            return False
        self.ready = False
        self.playing = True
        self.playing_sector = 0
        return True

    def fire(self, sector, clamped=False):
        self.playing_sector = sector
        if clamped:
            self.event("delay_clamped")

    def end_ping(self):
        self.armed = False
        self.ready = False
        self.playing = False
        self.playing_sector = 0

    def start_mbist(self):
        if self.in_ping() or self.mbist_running:
            self.event("mbist_refused")
            return False
        self.mbist_running = True
        self.mbist_done = False
        self.mbist_fail = 0
        self.loaded = 0
        return True

    def end_mbist(self, fail=0):
        self.mbist_running = False
        self.mbist_done = True
        self.mbist_fail = fail & 0x1FF
        self.loaded = 0

    # readback
    def status(self):
        return (int(self.armed) | int(self.ready) << 1 | int(self.playing) << 2
                | int(self.mbist_running) << 3 | int(self.mbist_done) << 4
                | (self.playing_sector & 7) << 5)

    def read(self, addr):
        """Register value as a reply frame would carry it (addresses that read 0 included)."""
        if addr == REG_STATUS:
            return self.status()
        if addr == REG_MBIST_RESULT:
            return self.mbist_fail | int(self.mbist_done) << 15
        if addr == REG_LOADED:
            return self.loaded
        if addr == REG_FLAGS:
            return self.flags
        if addr == REG_COUNT_LINK:
            return self.count("crc_error") | self.count("truncated") << 8
        if addr == REG_COUNT_REFUSED:
            return self.count("write_refused") | self.count("trigger_ignored") << 8
        if addr == REG_COUNT_ARM:
            return self.count("arm_refused") | self.count("delay_clamped") << 8
        if addr == REG_COUNT_READBACK:
            link_errors = min(255, self.count("bad_header") + self.count("overlong"))
            return self.count("readback_refused") | link_errors << 8
        if addr == REG_ID:
            return 0x5A00 + self.num_elem
        if addr == REG_DELAY_OFFSET_RD:
            return self.delay_offset
        if addr == REG_MAX_DELAY_RD:
            return self.max_delay
        if addr == REG_PING_CFG_RD:
            return self.ping_cfg
        if addr == REG_REVISION:
            return (self.layout_code & 0xFF) << 8 | BASE_REVISION << 4 | (self.metal_revision & 0xF)
        if REG_SECTOR_BASE <= addr < REG_SECTOR_BASE + 4 * NUM_SECTORS:
            index = addr - REG_SECTOR_BASE
            return self.sectors[index >> 2].field(index & 3)
        return 0
