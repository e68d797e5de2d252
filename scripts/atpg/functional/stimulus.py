#!/usr/bin/env python3
"""Tester stimulus of the functional pattern, one line of input values a core cycle."""

import argparse
import math
import re
import sys

LINK_MAX_MHZ = 50.0
RESET_NS = 200.0
MBIST_WAIT = 10600
ARM_WAIT = 260
FRAME_WAIT = 160

BANKS = 8
BANK_WORDS = 512
TABLE_WORDS = 256
PLAYED_WORDS = 36
HIGH_PACKETS = (64, 128, 256)
STEP_ONE = 0x8000

DELAY_OFFSET = 0x0200
MAX_DELAY = 0x0400
ROLL = 8192
ANGLES = (0, 16384, -16384, 32767, 8192, -8192, 24576, -24576)
POSITIONS = (0, -1, 3, -4, 5, -6, 1, -2, 7, -8, 2, -3, 6, -5, 4, -7)

REG_CTRL = 0x00
REG_PING_CFG = 0x01
REG_DELAY_OFFSET = 0x02
REG_MAX_DELAY = 0x03
REG_MBIST_RESULT = 0x09
REG_FLAGS = 0x0B
REG_COUNT_LINK = 0x0C
REG_COUNT_ARM = 0x0E
REG_COUNT_READBACK = 0x0F
CTRL_ARM = 0x0001
CTRL_MBIST_START = 0x0004


class Plan:
    """Link bytes and pin levels laid out over core cycles."""

    def __init__(self, link_cycles):
        self.link_cycles = link_cycles
        self.cycle = 0
        self.rst_n = []
        self.test_mode = []
        self.trig = []
        self.link = []
        self.marks = []

    def extend(self, cycles, rst_n=1, test_mode=0):
        for _ in range(cycles):
            self.rst_n.append(rst_n)
            self.test_mode.append(test_mode)
            self.trig.append(0)
        self.cycle += cycles

    def link_edge(self):
        """Next core cycle on which link_clk rises, at or after the current one."""
        return -(-self.cycle // self.link_cycles) * self.link_cycles

    def send(self, data, what):
        # one idle link cycle before every packet
        start = self.link_edge() + self.link_cycles
        self.extend(start - self.cycle)
        self.marks.append((self.cycle, what))
        for value in data:
            self.link.append((self.cycle, value))
            self.extend(self.link_cycles)

    def wait_link(self, cycles):
        self.extend(cycles * self.link_cycles)

    def mark(self, what):
        self.marks.append((self.cycle, what))


# packets
def crc16(data):
    crc = 0xFFFF
    for value in data:
        crc ^= value << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


def packet(kind, select, payload):
    data = [(kind << 4) | select] + list(payload)
    crc = crc16(data)
    return data + [crc >> 8, crc & 0xFF]


def be(value, size):
    value &= (1 << (8 * size)) - 1
    return [(value >> (8 * (size - 1 - index))) & 0xFF for index in range(size)]


def reg_write(address, value):
    return packet(0x1, 0, [address] + be(value, 2))


def sector(select, fire, angle, step, length):
    return packet(0x2, select, be(fire, 2) + be(angle, 2) + be(step, 2) + be(length, 2))


def bank_wave(bank, address, words):
    return packet(0x3, bank, be(address, 2) + sum((be(word, 4) for word in words), []))


def table_wave(address, words):
    return packet(0x3, 8, be(address, 2) + sum((be(word, 6) for word in words), []))


def attitude(roll, pitch, roll_rate, pitch_rate):
    return packet(0x4, 0, be(roll, 2) + be(pitch, 2) + be(roll_rate, 2) + be(pitch_rate, 2))


def readback(address):
    return packet(0x5, 0, [address])


# memory images
def bank_image(bank):
    """Words written to one bank: word 0, a walking one and zero over both halves, then the
    words at the higher powers of two."""
    image = {0: 0x3C00_0000 | (0x1111 * (bank + 1)) & 0xFFFF | (bank << 20)}
    for index in range(32):
        bit = index % 16
        one = 1 << bit
        zero = 0xFFFF ^ one
        if index < 16:
            image[1 + index] = (zero << 16) | one
        else:
            image[1 + index] = (one << 16) | zero
    image[33] = 0x7FFF_8000
    image[34] = 0x8001_7FFE
    image[35] = 0x0000_0000 | (0x0F0F * (bank + 1)) & 0xFFFF
    for base in HIGH_PACKETS:
        for offset in range(4):
            image[base + offset] = 0xC000_0000 | (bank << 24) | (base << 8) | offset
    return image


def shading_word(index, element):
    """Weight and trim of one table entry: walks of a zero over the weight with a one or a zero
    over the trim, then a walking one over the weight, then full weight."""
    bit = index % 16
    one = 1 << bit
    zero = 0xFFFF ^ one
    if index < 16:
        weight, trim = zero, one
    elif index < 32:
        weight, trim = zero, zero
    elif index < 48:
        weight, trim = one, 0
    else:
        weight, trim = 0xFFFF, (0xFFFF if element % 2 else 0x0000)
    return (weight << 32) | (trim << 16)


def position_word(element):
    # POSITIONS alternates in sign, and pz steps through it at 1.5 places an element so
    # that both signs fall on even and odd words. Otherwise every pz bit above bit 2 would
    # equal the checkerboard that MBIST leaves, and a stuck A_BM bit would go unseen.
    count = len(POSITIONS)
    px = POSITIONS[element % count]
    py = POSITIONS[(element + 5) % count]
    pz = POSITIONS[(element + element // 2 + 10) % count]
    return ((px & 0xFFFF) << 32) | ((py & 0xFFFF) << 16) | (pz & 0xFFFF)


def table_image(elements):
    image = {}
    for element in range(elements):
        image[element] = position_word(element)
    for sector_index in range(BANKS):
        for element in range(elements):
            image[16 + 16 * sector_index + element] = shading_word(sector_index * elements + element, element)
    return image


def packets_of(image, words_per_packet=4):
    """Four-word packets covering every written word, lowest address first."""
    bases = sorted({address - address % words_per_packet for address in image})
    for base in bases:
        yield base, [image.get(base + offset, 0) for offset in range(words_per_packet)]


def count_elements(netlist):
    found = set(int(match) for match in re.findall(r'u_sdm\.gen_elem\[(\d+)\]', open(netlist).read()))
    if not found:
        raise SystemExit('stimulus: no modulator instances u_sdm.gen_elem[N] in the netlist')
    return max(found) + 1


def build(elements, period):
    link_cycles = math.ceil(1000.0 / LINK_MAX_MHZ / period - 1e-9)
    plan = Plan(link_cycles)

    # reset: asserted in test mode, so that every flop and both synchronizers clear directly,
    # then held in functional mode, where the bypass muxes pass the synchronizers
    plan.extend(4, rst_n=1, test_mode=1)
    plan.mark('reset in test mode')
    plan.extend(8, rst_n=0, test_mode=1)
    reset_cycles = math.ceil(RESET_NS / period)
    plan.mark('reset in functional mode')
    plan.extend(reset_cycles, rst_n=0, test_mode=0)
    plan.mark('reset released')
    release = plan.cycle
    plan.wait_link(8)

    # settings and MBIST
    length = 2 * PLAYED_WORDS
    gap = length + 5 + math.ceil(MAX_DELAY / 256) + 1
    plan.send(reg_write(REG_PING_CFG, BANKS), 'PING_CFG')
    plan.send(reg_write(REG_DELAY_OFFSET, DELAY_OFFSET), 'DELAY_OFFSET')
    plan.send(reg_write(REG_MAX_DELAY, MAX_DELAY), 'MAX_DELAY')
    plan.send(attitude(ROLL, 0, 0, 0), 'ATTITUDE')
    plan.send(reg_write(REG_CTRL, CTRL_MBIST_START), 'MBIST_START')
    plan.extend(MBIST_WAIT)

    # memories and sectors
    for bank in range(BANKS):
        for base, words in packets_of(bank_image(bank)):
            plan.send(bank_wave(bank, base, words), f'WAVE bank {bank} word {base}')
    for base, words in packets_of(table_image(elements)):
        plan.send(table_wave(base, words), f'WAVE table word {base}')
    for index in range(BANKS):
        plan.send(sector(index, index * gap, ANGLES[index], STEP_ONE, length), f'SECTOR {index}')

    # ping
    plan.send(reg_write(REG_CTRL, CTRL_ARM), 'ARM')
    plan.extend(ARM_WAIT)
    plan.mark('trigger')
    trigger = plan.cycle
    plan.extend(1)
    plan.trig[-1] = 1
    ping_cycles = (BANKS * gap + math.ceil(MAX_DELAY / 256) + 4) * elements + 40
    plan.extend(ping_cycles)

    # readback
    for address in (REG_MBIST_RESULT, REG_COUNT_ARM, REG_FLAGS, REG_COUNT_LINK):
        plan.send(readback(address), f'READBACK {address:#04x}')
        plan.extend(FRAME_WAIT)
    plan.extend(FRAME_WAIT)

    # A packet cut by a reset in functional mode. The link FIFO's write pointer is far from
    # zero by now, so a link domain that misses the reset hands the core stale bytes, which
    # the error counters read back below.
    plan.send(reg_write(REG_CTRL, CTRL_ARM)[:3], 'packet cut by reset')
    plan.wait_link(2)
    plan.mark('reset in functional mode')
    plan.extend(reset_cycles, rst_n=0, test_mode=0)
    plan.mark('reset released')
    plan.wait_link(8)
    for address in (REG_FLAGS, REG_COUNT_LINK, REG_COUNT_READBACK):
        plan.send(readback(address), f'READBACK {address:#04x}')
        plan.extend(FRAME_WAIT)
    plan.extend(FRAME_WAIT)
    plan.mark('end')

    return plan, {'link_cycles': link_cycles, 'release': release, 'trigger': trigger,
                  'gap': gap, 'length': length, 'elements': elements}


def write(plan, info, path, period):
    link_data = {}
    for cycle, value in plan.link:
        # a byte is driven from the falling link_clk edge before its rising edge
        for offset in range(1 - plan.link_cycles, 1):
            link_data[cycle + offset] = value
    valid = set()
    for cycle, value in plan.link:
        for offset in range(1 - plan.link_cycles, 1):
            valid.add(cycle + offset)
    with open(path, 'w') as out:
        out.write('# functional stimulus, written by scripts/atpg/functional/stimulus.py\n')
        out.write(f'# period_ns {period} link_cycles {plan.link_cycles} elements {info["elements"]} '
                  f'cycles {plan.cycle} release {info["release"]} trigger {info["trigger"]}\n')
        for cycle, what in plan.marks:
            out.write(f'# mark {cycle} {what}\n')
        out.write('# rst_n test_mode scan_en trig link_clk link_valid link_data[7:0]\n')
        for cycle in range(plan.cycle):
            # link_clk is high in the first core cycle of each link period
            link_clk = 1 if cycle % plan.link_cycles == 0 else 0
            data = link_data.get(cycle, 0)
            out.write(f'{plan.rst_n[cycle]}{plan.test_mode[cycle]}0{plan.trig[cycle]}{link_clk}'
                      f'{1 if cycle in valid else 0}{data:08b}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='final netlist, for the element count')
    parser.add_argument('--period', type=float, required=True, help='core clock period in ns')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    elements = count_elements(args.netlist)
    plan, info = build(elements, args.period)
    write(plan, info, args.out, args.period)
    print(f'stimulus: {elements} elements, {plan.cycle} core cycles, link period {plan.link_cycles} cycles, '
          f'trigger at cycle {info["trigger"]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
