#!/usr/bin/env python3
"""Write the top-level testbench cases of one element count into tests/cases/elem<count>."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import txbf_model as model  # noqa: E402

CORE_NS = 1000.0 / 117.5
LINK_NS = 20.0

# A packet takes effect at most this long after its last byte's link edge.
EFFECT_CYCLES = 16

# Window, in ticks, within which the generator's time estimate of an attitude
# sample or a trigger may be off. Every delay set must come out the same over it.
TICK_MARGIN = 3

# The set that the trigger takes started at most two passes before it.
SECTOR0_LEAD = 17

LATENCY_MAX = 17
ARM_WAIT = 300

DEGREE = 65536 / 360


def angle(degrees):
    return round(degrees * DEGREE)


def q88(periods):
    return round(periods * 256)


class CaseError(Exception):
    pass


class Case:
    def __init__(self, name, title, num_elem):
        self.name = name
        self.title = title
        self.num_elem = num_elem
        self.lines = []
        self.chip = model.Chip(num_elem)
        self.time = 0.0
        self.attitudes = [(0.0, model.Attitude())]
        self.trigger_edge = None
        self.pings = 0

    # time-taking commands
    def reset(self, cycles=32):
        self.lines.append(f"reset {cycles}")
        self.chip.reset()
        self.time = 0.0
        self.attitudes = [(0.0, model.Attitude())]
        self.wait(40)

    def wait(self, cycles):
        cycles = int(math.ceil(cycles))
        self.lines.append(f"wait {cycles}")
        self.time += cycles

    def link(self, data, gap=1):
        data = bytes(data)
        self.lines.append(f"link {gap} {len(data)} " + " ".join(f"{b:02X}" for b in data))
        self.time += (gap + len(data) + 0.5) * LINK_NS / CORE_NS
        effect = self.time + EFFECT_CYCLES / 2
        tick = int(effect // self.num_elem) & 0xFFFF
        accepted = self.chip.receive_run(data, tick)
        if accepted and data[0] >> 4 == model.TYPE_ATTITUDE:
            self.attitudes.append((effect, self.chip.attitude))
        return effect

    def trig(self):
        self.lines.append("trig")
        self.trigger_edge = self.time + 2
        self.time += 1
        return self.chip.trigger()

    def comment(self, text):
        self.lines.append(f"# {text}")

    # packets
    def write(self, addr, data):
        return self.link(model.reg_write_packet(addr, data))

    def ctrl(self, bits):
        return self.write(model.REG_CTRL, bits)

    def sector(self, index, fire, steer, step, length):
        self.link(model.sector_packet(index, fire, steer, step, length))

    def load_bank(self, bank, samples):
        words = pack_samples(samples)
        for addr in range(0, len(words), 4):
            self.link(model.wave_packet(bank, addr, words[addr:addr + 4]))

    def load_table(self, table, sectors):
        addresses = list(range(16))
        for s in sectors:
            addresses += [model.shading_address(s, e) for e in range(16)]
        for addr in addresses[::4]:
            self.link(model.wave_packet(model.TABLE_SELECT, addr, table[addr:addr + 4]))

    def attitude(self, roll, pitch, roll_rate, pitch_rate):
        return self.link(model.attitude_packet(roll, pitch, roll_rate, pitch_rate))

    # readback
    def expect(self, addr, mask=0xFFFF):
        self.link(model.readback_packet(addr))
        self.expect_frame(model.FRAME_REPLY, addr, self.chip.read(addr), mask)

    def expect_frame(self, frame_type, addr, data, mask=0xFFFF):
        self.lines.append(f"expect_frame {frame_type:X} {addr:02X} {data & mask:04X} {mask:04X}")
        self.time += 100

    # pings
    def arm(self):
        self.ctrl(model.CTRL_ARM)
        if not self.chip.armed:
            raise CaseError(f"{self.name}: ARM refused by the model")
        self.wait(ARM_WAIT)
        self.chip.set_ready()

    def attitude_at(self, time):
        current = self.attitudes[0][1]
        for effect, sample in self.attitudes:
            if effect <= time:
                current = sample
        return current

    def check_attitude_margin(self, start, end=None):
        end = start if end is None else end
        guard = (TICK_MARGIN + 1) * self.num_elem
        for effect, _ in self.attitudes[1:]:
            if start - guard < effect < end + guard:
                raise CaseError(f"{self.name}: attitude sample too close to a pass start")

    def fire_and_expect(self, during=()):
        """Trigger the armed ping, write its expected streams and wait for its end.

        during lists (cycles after the trigger, kind, arguments) of commands sent
        while the ping plays, in time order. kind is "trig", "attitude" or "bank".
        """
        chip = self.chip
        num_elem = self.num_elem
        count = chip.ping_cfg
        sectors = chip.sectors[:count]
        if not self.trig():
            raise CaseError(f"{self.name}: trigger not accepted by the model")
        edge = self.trigger_edge
        trig_tick = edge / num_elem

        # attitude samples sent during the ping, with their estimated effect time
        planned = []
        for cycles, kind, arguments in during:
            if kind == "attitude":
                data = model.attitude_packet(*arguments)
                effect = edge - 1 + cycles + (1.5 + len(data)) * LINK_NS / CORE_NS + EFFECT_CYCLES / 2
                sample = model.Attitude(*arguments, int(effect // num_elem))
                planned.append((effect, sample))
        saved = self.attitudes
        self.attitudes = saved + planned

        streams = []
        clamped = []
        for s in range(count):
            if s == 0:
                pass_time = edge - SECTOR0_LEAD * num_elem
                lead = SECTOR0_LEAD
            else:
                pass_time = edge + sectors[s - 1].fire * num_elem
                lead = 0
            self.check_attitude_margin(pass_time, edge if s == 0 else pass_time)
            sample = self.attitude_at(pass_time)
            base = trig_tick + sectors[s].fire - self.stamp_tick(sample)
            low = int(math.floor(base - lead - TICK_MARGIN))
            high = int(math.ceil(base + TICK_MARGIN))
            result = robust_set(chip, s, sample, low, high)
            if result is None:
                raise CaseError(f"{self.name}: sector {s} delay set depends on timing")
            phases, weights, hit = result
            sector = sectors[s]
            streams.append([model.element_stream(chip.banks[s], sector.length, sector.step,
                                                 phases[e], weights[e], num_elem)
                            for e in range(num_elem)])
            clamped.append(hit)
        self.attitudes = saved

        self.pings += 1
        self.comment(f"ping {self.pings}: {count} sectors")
        for s in range(count):
            for e in range(num_elem):
                bits = "".join(str(b) for b in streams[s][e])
                self.lines.append(f"expect_stream {s} {e} {sectors[s].fire} {len(bits)} {bits}")

        elapsed = 1
        for cycles, kind, arguments in during:
            self.wait(cycles - elapsed)
            start = self.time
            if kind == "trig":
                self.trig()
            elif kind == "attitude":
                self.attitude(*arguments)
            else:
                self.load_bank(*arguments)
            elapsed = cycles + (self.time - start)

        last = sectors[-1]
        longest = max(len(stream) for stream in streams[-1]) // (num_elem // 2)
        end = 2 + LATENCY_MAX + (last.fire + longest + 2) * num_elem + 32
        self.wait(max(end - elapsed, 16))
        for s in range(count):
            chip.fire(s, clamped[s])
        chip.end_ping()
        return streams

    def stamp_tick(self, sample):
        for effect, candidate in self.attitudes:
            if candidate is sample:
                return effect / self.num_elem
        raise CaseError("unknown attitude sample")

    def text(self):
        header = [f"# generated by model/gen_cases.py from model/txbf_model.py, do not edit",
                  f"# {self.title}"]
        return "\n".join(header + self.lines) + "\n"


def robust_set(chip, sector_index, sample, dt_low, dt_high):
    """The delay set for every dt in [dt_low, dt_high], or None if it is not unique."""
    sector = chip.sectors[sector_index]
    result = None
    for dt in range(dt_low, dt_high + 1):
        attitude = model.Attitude(sample.roll, sample.pitch, sample.roll_rate,
                                  sample.pitch_rate, 0)
        current = model.delay_set(chip.table, sector_index, sector.angle, sector.step,
                                  attitude, dt & 0xFFFF, chip.delay_offset, chip.max_delay,
                                  chip.num_elem)
        if result is None:
            result = current
        elif current != result:
            return None
    return result


# Waveforms and tables

def pack_samples(samples):
    padded = list(samples) + [0] * (-len(samples) % 8)
    return [(padded[i + 1] & 0xFFFF) << 16 | (padded[i] & 0xFFFF) for i in range(0, len(padded), 2)]


def tapered_chirp(length, start_cycles, end_cycles, amplitude):
    """Linear chirp with a Hann taper; frequencies in cycles per sample."""
    samples = []
    for n in range(length):
        frequency = start_cycles + (end_cycles - start_cycles) * n / (2 * length)
        taper = 0.5 - 0.5 * math.cos(2 * math.pi * (n + 0.5) / length)
        samples.append(round(amplitude * taper * math.sin(2 * math.pi * frequency * n)))
    return samples


def burst(length, cycles, amplitude):
    return [round(amplitude * math.sin(2 * math.pi * cycles * n)) for n in range(length)]


def square(length, half_period, amplitude):
    return [amplitude if (n // half_period) % 2 == 0 else -amplitude for n in range(length)]


def line_array(spacing, curvature=0.0, lateral=0.0):
    positions = []
    for e in range(16):
        offset = e - 7.5
        positions.append((q88(offset * spacing), q88(lateral * ((e % 4) - 1.5)),
                          q88(curvature * offset * offset)))
    return positions


def make_table(positions, shading):
    """shading[s] is a list of (weight, trim) for the 16 elements of sector s."""
    table = [0] * model.TABLE_WORDS
    for e, (px, py, pz) in enumerate(positions):
        table[e] = model.table_position_word(px, py, pz)
    for s, elements in shading.items():
        for e, (weight, trim) in enumerate(elements):
            table[model.shading_address(s, e)] = model.table_shading_word(weight, trim)
    return table


def hann_weights(low=0.3):
    weights = []
    for e in range(16):
        value = low + (1 - low) * (0.5 - 0.5 * math.cos(2 * math.pi * (e + 0.5) / 16))
        weights.append(min(65535, round(value * 65536)))
    return weights


def min_fire_gap(length, step, max_delay, extra=0):
    ceil_delay = model.max_delay_ceil(max_delay)
    needed = -(-((length + 2) << 15) // step)
    return max(16, needed + ceil_delay + model.DRAIN_PERIODS) + extra


def setup(case, ping_cfg, delay_offset, max_delay):
    case.write(model.REG_PING_CFG, ping_cfg)
    case.write(model.REG_DELAY_OFFSET, delay_offset)
    case.write(model.REG_MAX_DELAY, max_delay)


def expect_idle(case):
    case.expect(model.REG_STATUS)


# Cases

def case_link_registers(num_elem):
    case = Case("link_registers", "packets, register access, link errors and readback queueing", num_elem)
    case.reset()
    case.expect(model.REG_ID)
    case.expect(model.REG_STATUS)
    case.expect(model.REG_LOADED)

    case.comment("settings and their read-back copies")
    setup(case, 3, 0xFE80, 0x0A40)
    for addr in (model.REG_PING_CFG_RD, model.REG_DELAY_OFFSET_RD, model.REG_MAX_DELAY_RD):
        case.expect(addr)
    case.expect(model.REG_PING_CFG)

    case.comment("sector entries")
    case.sector(0, 0, angle(-12.5), 0x8000, 48)
    case.sector(7, 0xFFFF, angle(170), 0x0001, 1024)
    for field in range(4):
        case.expect(model.REG_SECTOR_BASE + field)
        case.expect(model.REG_SECTOR_BASE + 28 + field)

    case.comment("bank and table loads mark memories loaded")
    case.load_bank(2, burst(8, 0.125, 12000))
    case.link(model.wave_packet(model.TABLE_SELECT, 254, [1, 2, 3, 4]))
    case.expect(model.REG_LOADED)

    case.comment("attitude is accepted at any time")
    case.attitude(angle(1), angle(-1), 100, -100)

    case.comment("corrupted, truncated, overlong and bad header runs")
    good = model.reg_write_packet(model.REG_PING_CFG, 5)
    corrupted = bytearray(good)
    corrupted[-1] ^= 0x01
    case.link(corrupted)
    case.link(good[:4])
    case.link(bytes(good) + bytes([0x00, 0x55]))
    case.link(bytes([0x60, 0x00, 0x00]))
    case.link(bytes([0x19]) + bytes(good[1:]))
    case.link(bytes([0x29, 0x2A, 0x00, 0x00]))
    case.expect(model.REG_PING_CFG_RD)
    case.expect(model.REG_FLAGS)
    case.expect(model.REG_COUNT_LINK)
    case.expect(model.REG_COUNT_READBACK)

    case.comment("a write to a read-only address has no effect")
    case.write(model.REG_ID, 0x1234)
    case.expect(model.REG_ID)

    case.comment("one reply in progress, one pending, the third refused")
    case.link(model.readback_packet(model.REG_ID))
    case.wait(20)
    case.link(model.readback_packet(model.REG_PING_CFG_RD))
    case.link(model.readback_packet(model.REG_MAX_DELAY_RD))
    case.chip.event("readback_refused")
    case.expect_frame(model.FRAME_REPLY, model.REG_ID, case.chip.read(model.REG_ID))
    case.expect_frame(model.FRAME_REPLY, model.REG_PING_CFG_RD,
                      case.chip.read(model.REG_PING_CFG_RD))
    case.expect(model.REG_COUNT_READBACK)

    case.comment("CLEAR")
    case.ctrl(model.CTRL_CLEAR)
    case.expect(model.REG_FLAGS)
    case.expect(model.REG_COUNT_LINK)
    case.expect(model.REG_COUNT_READBACK)
    return case


def steered_table(sectors, spacing=1.25, curvature=0.02, lateral=0.1, weights=None, trims=None):
    weights = weights or hann_weights()
    shading = {}
    for s in sectors:
        trim_list = trims[s] if trims else [0] * 16
        shading[s] = [(weights[e], trim_list[e]) for e in range(16)]
    return make_table(line_array(spacing, curvature, lateral), shading)


def case_steps(num_elem):
    case = Case("steps", "sample steps 1.0, 0.5 and 0.25 on a steered line array", num_elem)
    case.reset()
    max_delay = q88(12)
    setup(case, 3, q88(5), max_delay)
    waves = [tapered_chirp(64, 0.05, 0.2, 26000),
             tapered_chirp(48, 0.1, 0.1, 30000),
             burst(40, 0.0625, 20000)]
    steps = [0x8000, 0x4000, 0x2000]
    fire = 0
    for s in range(3):
        case.load_bank(s, waves[s])
        case.sector(s, fire, angle((-20, 15, 30)[s]), steps[s], len(waves[s]))
        fire += min_fire_gap(len(waves[s]), steps[s], max_delay, extra=3)
    case.load_table(steered_table(range(3)), range(3))
    case.arm()
    case.fire_and_expect()
    expect_idle(case)
    case.expect(model.REG_FLAGS)
    return case


def case_delays(num_elem):
    case = Case("delays", "element delays of 0, 0.5, 1.5 and 2.5 element periods at steps 1.0 and 0.5", num_elem)
    case.reset()
    max_delay = q88(3)
    setup(case, 2, 0, max_delay)
    pattern = [q88(0), q88(0.5), q88(1.5), q88(2.5)]
    trims = {s: [pattern[e % 4] for e in range(16)] for s in range(2)}
    weights = [65535] * 16
    shading = {s: [(weights[e], trims[s][e]) for e in range(16)] for s in range(2)}
    case.load_table(make_table([(0, 0, 0)] * 16, shading), range(2))
    wave = tapered_chirp(32, 0.08, 0.25, 28000)
    fire = 0
    for s, step in enumerate((0x8000, 0x4000)):
        case.load_bank(s, wave)
        case.sector(s, fire, 0, step, len(wave))
        fire += min_fire_gap(len(wave), step, max_delay, extra=1)
    case.arm()
    case.fire_and_expect()
    expect_idle(case)
    case.expect(model.REG_FLAGS)
    return case


def case_pitch_clamp(num_elem):
    case = Case("pitch_clamp", "pitched sector with negative delays, without and with DELAY_OFFSET", num_elem)
    case.reset()
    max_delay = q88(12)
    setup(case, 1, 0, max_delay)
    table = make_table(line_array(1.5), {0: [(60000, 0)] * 16})
    case.load_table(table, [0])
    case.load_bank(0, tapered_chirp(48, 0.06, 0.18, 24000))
    case.sector(0, 0, 0, 0x8000, 48)
    case.attitude(0, angle(12), 0, 0)
    case.wait(200)

    case.comment("no offset: the elements ahead of the pitch clamp at 0")
    case.arm()
    case.fire_and_expect()
    case.expect(model.REG_FLAGS)
    case.expect(model.REG_COUNT_ARM)
    case.ctrl(model.CTRL_CLEAR)

    case.comment("an offset of 8 element periods keeps every delay positive")
    case.write(model.REG_DELAY_OFFSET, q88(8))
    case.arm()
    case.fire_and_expect()
    case.expect(model.REG_FLAGS)
    case.expect(model.REG_COUNT_ARM)
    expect_idle(case)
    return case


def case_equal_delays(num_elem):
    case = Case("equal_delays", "broadside sector with equal delays, then equal start phases on every element", num_elem)
    case.reset()
    max_delay = q88(4)
    setup(case, 2, q88(1), max_delay)
    equal = [(50000, 0)] * 16
    compensated = [(50000, model.element_time(e, num_elem) - model.element_time(0, num_elem))
                   for e in range(16)]
    case.load_table(make_table([(0, 0, 0)] * 16, {0: equal, 1: compensated}), range(2))
    wave = tapered_chirp(40, 0.1, 0.2, 25000)
    case.load_bank(0, wave)
    case.load_bank(1, wave)
    gap = min_fire_gap(len(wave), 0x6000, max_delay, extra=2)
    case.sector(0, 0, 0, 0x6000, len(wave))
    case.sector(1, gap, 0, 0x6000, len(wave))
    case.arm()
    streams = case.fire_and_expect()
    if any(stream != streams[1][0] for stream in streams[1]):
        raise CaseError("equal start phases gave different streams")
    expect_idle(case)
    return case


def case_emission_times(num_elem):
    case = Case("emission_times", "every element's start phase from its own emission time, the last one a whole sample", num_elem)
    case.reset()
    max_delay = q88(2)
    setup(case, 2, 0, max_delay)
    trims = [0] * 16
    skewed = [(e * 19) % 64 for e in range(16)]
    shading = {0: [(65535, trim) for trim in trims], 1: [(52000, trim) for trim in skewed]}
    case.load_table(make_table([(0, 0, 0)] * 16, shading), range(2))

    # x[0] to x[3] distinct, so a window loaded from the wrong start index shows at once
    wave = [9000, -14000, 21000, -6000] + tapered_chirp(28, 0.1, 0.3, 24000)
    steps = (model.STEP_ONE, 0x6000)
    fire = 0
    for s, step in enumerate(steps):
        case.load_bank(s, wave)
        case.sector(s, fire, 0, step, len(wave))
        fire += min_fire_gap(len(wave), step, max_delay, extra=2)

    chip = case.chip
    last = num_elem - 1
    for s, step in enumerate(steps):
        phases, weights, _ = model.delay_set(chip.table, s, 0, step, model.Attitude(), 0, 0, max_delay,
                                             num_elem)
        if s == 0 and phases[last] != 32768:
            raise CaseError("emission_times: the last element does not start one sample in")
        if any(phases[e] == 0 for e in range(1, num_elem, 2)):
            raise CaseError("emission_times: an odd element starts at phase 0")

        # At step 1.0 an element whose t_e differs from e / NUM_ELEM rounded down must also play
        # differently. Below 1.0 one step of t_e can stay inside one step of mu.
        for e in range(1, num_elem):
            slot_time = e * 256 // num_elem
            if step != model.STEP_ONE or slot_time == model.element_time(e, num_elem):
                continue
            delay = shading[s][e][1]
            rounded_down = model.start_phase(slot_time, delay, step)
            if model.element_stream(chip.banks[s], len(wave), step, rounded_down, weights[e], num_elem) == \
                    model.element_stream(chip.banks[s], len(wave), step, phases[e], weights[e], num_elem):
                raise CaseError(f"emission_times: element {e} of sector {s} cannot tell its t_e")

    case.arm()
    case.fire_and_expect()
    expect_idle(case)
    case.expect(model.REG_FLAGS)
    return case


def workload_sectors(max_delay):
    specs = [
        (-35, 0x8000, 96),
        (-25, 0x6000, 64),
        (-15, 0x4000, 64),
        (-5, 0x2000, 32),
        (5, 0x7000, 80),
        (15, 0x5000, 48),
        (25, 0x3000, 40),
        (35, 0x8000, 128),
    ]
    fires = []
    fire = 0
    for steer, step, length in specs:
        fires.append(fire)
        fire += min_fire_gap(length, step, max_delay, extra=2)
    return [(fires[s], angle(specs[s][0]), specs[s][1], specs[s][2]) for s in range(8)]


def build_workload(settle, shift, num_elem):
    case = Case("workload", "sustained eight-sector pings with moving attitude, two pings back to back", num_elem)
    case.reset()
    max_delay = q88(14)
    setup(case, 8, q88(6.5), max_delay)
    sectors = workload_sectors(max_delay)
    waves = [
        tapered_chirp(96, 0.05, 0.15, 30000),
        tapered_chirp(64, 0.1, 0.3, 26000),
        burst(64, 0.09, 22000),
        square(32, 3, 32767),
        tapered_chirp(80, 0.2, 0.05, 32000),
        burst(48, 0.2, 16000),
        tapered_chirp(40, 0.12, 0.12, 28000),
        tapered_chirp(128, 0.03, 0.25, 31000),
    ]
    for s in range(8):
        case.load_bank(s, waves[s])
        case.sector(s, *sectors[s])
    table = steered_table(range(8), trims={s: [(e * 7 + s * 13) % 41 - 20 for e in range(16)]
                                           for s in range(8)})
    case.load_table(table, range(8))

    case.comment(f"first ping: rolling and pitching, new sample between sectors 3 and 4 (settle {settle}, shift {shift})")
    case.attitude(angle(3), angle(-2), 1100, -1400)
    case.wait(400 + settle)
    case.arm()
    mid = (sectors[3][0] + sectors[4][0]) // 2 * num_elem + shift
    case.fire_and_expect([(mid, "attitude", (angle(2.5), angle(-2.8), -900, 1300))])
    expect_idle(case)

    case.comment("second ping at another trigger phase, extrapolated further from the last sample")
    case.wait(7)
    case.arm()
    case.wait(5)
    case.fire_and_expect()
    expect_idle(case)
    case.expect(model.REG_FLAGS)
    return case


def case_workload(num_elem):
    """Search for a trigger time at which every delay set is independent of timing jitter."""
    for settle in range(0, 1600, 16):
        for shift in range(-160, 161, 32):
            try:
                return build_workload(settle, shift, num_elem)
            except CaseError:
                continue
    raise CaseError("workload: no trigger time gives timing-independent delay sets")


def case_trigger_phases(num_elem):
    case = Case("trigger_phases", "latency at 32 trigger phases against the round robin and the modulator clock", num_elem)
    case.reset()
    max_delay = q88(1)
    setup(case, 1, 0, max_delay)
    case.load_table(make_table([(0, 0, 0)] * 16, {0: [(65535, 0)] * 16}), [0])
    case.load_bank(0, burst(8, 0.25, 20000))
    case.sector(0, 0, 0, 0x8000, 8)
    for phase in range(32):
        case.arm()
        case.wait(phase + 1)
        case.fire_and_expect()
    expect_idle(case)
    case.expect(model.REG_COUNT_REFUSED)
    return case


def case_permissions(num_elem):
    case = Case("permissions", "write locks, refused ARM, ignored triggers and MBIST start during a ping", num_elem)
    case.reset()
    max_delay = q88(2)
    case.trig()
    case.wait(10)
    case.ctrl(model.CTRL_ARM)

    setup(case, 2, q88(1), max_delay)
    table = make_table(line_array(0.5), {0: [(65535, 0)] * 16, 1: [(40000, 0)] * 16})
    case.load_table(table, range(2))
    wave = burst(32, 0.125, 24000)
    case.load_bank(0, wave)
    gap = min_fire_gap(len(wave), 0x8000, max_delay, extra=0)
    case.sector(0, 0, angle(10), 0x8000, len(wave))
    case.sector(1, gap, angle(-10), 0x8000, len(wave))

    case.comment("bank 1 not loaded")
    case.ctrl(model.CTRL_ARM)
    case.load_bank(1, wave)

    case.comment("sector 1 closer than check B allows")
    case.sector(1, gap - 1, angle(-10), 0x8000, len(wave))
    case.ctrl(model.CTRL_ARM)
    case.sector(1, gap, angle(-10), 0x8000, len(wave))
    case.expect(model.REG_COUNT_ARM)

    case.comment("armed: an early trigger, locked writes, MBIST start")
    case.ctrl(model.CTRL_ARM)
    case.trig()
    case.wait(2)
    case.sector(0, 0, angle(20), 0x8000, len(wave))
    case.load_bank(1, burst(8, 0.1, 1000))
    case.link(model.wave_packet(model.TABLE_SELECT, 0, [0, 0, 0, 0]))
    case.write(model.REG_PING_CFG, 1)
    case.write(model.REG_MAX_DELAY, 0)
    case.ctrl(model.CTRL_MBIST_START)
    case.ctrl(model.CTRL_ARM)
    case.sector(5, 100, angle(3), 0x4000, 12)
    case.load_bank(5, burst(12, 0.2, 5000))
    case.wait(ARM_WAIT)
    case.chip.set_ready()
    case.expect(model.REG_STATUS)
    case.expect(model.REG_COUNT_REFUSED)

    case.comment("playing: a second trigger and a write to the playing bank are refused")
    case.fire_and_expect([(64, "trig", ()), (200, "bank", (0, [0] * 8))])
    expect_idle(case)
    case.expect(model.REG_FLAGS)
    case.expect(model.REG_COUNT_REFUSED)
    case.expect(model.REG_COUNT_ARM)
    case.expect(model.REG_LOADED)
    case.expect(model.REG_SECTOR_BASE + 20)

    case.comment("ABORT while armed disarms, and a trigger after it is ignored")
    case.ctrl(model.CTRL_ARM)
    case.wait(ARM_WAIT)
    case.chip.set_ready()
    case.ctrl(model.CTRL_ABORT)
    case.expect(model.REG_STATUS)
    case.trig()
    case.wait(10)
    case.expect(model.REG_COUNT_REFUSED)
    return case


def case_mbist(num_elem):
    case = Case("mbist", "memory self-test: refusals while it runs, status frame, memories unloaded", num_elem)
    case.reset()
    setup(case, 1, 0, q88(1))
    case.load_bank(0, burst(8, 0.25, 1000))
    case.load_table(make_table([(0, 0, 0)] * 16, {0: [(65535, 0)] * 16}), [0])
    case.sector(0, 0, 0, 0x8000, 8)
    case.expect(model.REG_LOADED)

    case.ctrl(model.CTRL_MBIST_START)
    case.wait(100)
    case.expect(model.REG_STATUS)
    case.load_bank(3, [1] * 8)
    case.sector(2, 0, 0, 0x8000, 8)
    case.ctrl(model.CTRL_ARM)
    case.ctrl(model.CTRL_MBIST_START)
    case.trig()
    case.wait(12000)
    case.chip.end_mbist(0)
    case.expect_frame(model.FRAME_MBIST, model.REG_MBIST_RESULT, case.chip.read(model.REG_MBIST_RESULT))
    case.expect(model.REG_MBIST_RESULT)
    case.expect(model.REG_STATUS)
    case.expect(model.REG_LOADED)
    case.expect(model.REG_FLAGS)
    case.expect(model.REG_COUNT_REFUSED)
    case.expect(model.REG_COUNT_ARM)

    case.comment("a ping needs its memories loaded again")
    case.ctrl(model.CTRL_ARM)
    case.expect(model.REG_COUNT_ARM)
    return case


CASES = [
    case_link_registers,
    case_steps,
    case_delays,
    case_pitch_clamp,
    case_equal_delays,
    case_emission_times,
    case_permissions,
    case_mbist,
    case_trigger_phases,
    case_workload,
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--num-elem", type=model.element_count, default=model.NUM_ELEM,
                        help="element count (default: the RTL package's, %(default)s)")
    parser.add_argument("--out", help="case folder (default: tests/cases/elem<count>)")
    args = parser.parse_args()
    out = args.out or os.path.join(os.path.dirname(__file__), "..", "tests", "cases", f"elem{args.num_elem}")
    os.makedirs(out, exist_ok=True)

    names = []
    for build in CASES:
        case = build(args.num_elem)
        path = os.path.join(out, case.name + ".case")
        with open(path, "w") as handle:
            handle.write(case.text())
        names.append(case.name)
        print(f"{path}: {len(case.lines)} lines, about {int(case.time)} core cycles")

    with open(os.path.join(out, "cases.list"), "w") as handle:
        handle.write("# generated by model/gen_cases.py, do not edit\n")
        handle.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
