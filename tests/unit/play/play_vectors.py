#!/usr/bin/env python3
"""Expected interpolator outputs, modulator bits and element bitstreams for the playback unit testbenches."""

import argparse
import random
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import txbf_model as model  # noqa: E402

NUM_ELEM = model.NUM_ELEM
PHASE_MASK = (1 << 27) - 1


def hex_lines(path, values, digits):
    path.write_text("".join(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n" for value in values))


def interp_vectors(rng, count):
    """Random and extreme taps, fractions and weights packed as {xm1, x0, x1, x2, mu, weight, u}."""
    extremes = [-32768, -32767, -1, 0, 1, 32766, 32767]
    rows = []
    for index in range(count):
        if index < 2000:
            taps = [rng.choice(extremes) for _ in range(4)]
        else:
            taps = [rng.randint(-32768, 32767) for _ in range(4)]
        mu = rng.choice([0, 1, 128, 254, 255]) if index % 5 == 0 else rng.randint(0, 255)
        weight = rng.choice([0, 1, 0x8000, 0xFFFE, 0xFFFF]) if index % 7 == 0 else rng.randint(0, 0xFFFF)
        u = model.shade(model.interpolate(*taps, mu), weight)
        row = 0
        for field, bits in ((taps[0], 16), (taps[1], 16), (taps[2], 16), (taps[3], 16),
                            (mu, 8), (weight, 16), (u, 16)):
            row = (row << bits) | (field & ((1 << bits) - 1))
        rows.append(row)
    return rows


def sdm_vectors(rng, outputs):
    """Per element a run of modulator inputs: full scale, silence, a slow sine or noise."""
    inputs = []
    for elem in range(NUM_ELEM):
        kind = elem % 4
        if kind == 0 and elem < 8:
            run = [32767] * outputs
        elif kind == 0:
            # full scale up, then down, saturates both integrators at both ends
            run = [32767] * 20 + [-32768] * (outputs - 20)
        elif kind == 1:
            run = [0] * outputs
        elif kind == 2:
            run = [int(30000 * math.sin(2 * math.pi * k / 37.0 + elem)) for k in range(outputs)]
        else:
            run = [rng.randint(-32768, 32767) for _ in range(outputs)]
        inputs.append(run)
    return inputs


def sine_bank(rng, cycles):
    """A windowed tone with a little noise, two samples a word."""
    samples = []
    for index in range(2 * model.BANK_WORDS):
        value = 26000 * math.sin(2 * math.pi * cycles * index / 1024.0)
        samples.append(model.saturate(int(value) + rng.randint(-200, 200), 16))
    return [(samples[2 * w] & 0xFFFF) | ((samples[2 * w + 1] & 0xFFFF) << 16)
            for w in range(model.BANK_WORDS)]


def random_bank(rng):
    return [rng.getrandbits(32) for _ in range(model.BANK_WORDS)]


def playback_cases(rng):
    """Sectors as (name, sector, length, step, delays in Q8.8, weights, bank)."""
    cases = []
    full = [0xFFFF] * NUM_ELEM
    # latency reference: every element at delay 0, step 1.0
    cases.append(("zero_delay", 0, 40, 0x8000, [0] * NUM_ELEM, full, sine_bank(rng, 9)))
    # the review's delays of 0, 0.5, 1.5 and 2.5 periods at steps 1.0 and 0.5
    quarter = [(0, 128, 384, 640)[e % 4] for e in range(NUM_ELEM)]
    cases.append(("half_delays", 3, 33, 0x8000, quarter, full, sine_bank(rng, 21)))
    cases.append(("half_delays_step_half", 5, 30, 0x4000, quarter,
                  [rng.randint(0, 0xFFFF) for _ in range(NUM_ELEM)], random_bank(rng)))
    # short sectors at the edges of the start register
    for length in (1, 2, 3, 4, 5):
        delays = [rng.randint(0, 900) for _ in range(NUM_ELEM)]
        cases.append((f"length_{length}", length % 8, length, rng.choice([0x8000, 0x5555, 0x2000]),
                      delays, full, random_bank(rng)))
    # random delays, weights and steps
    for index in range(4):
        step = (0x8000, 0x2000, 0x6F3A, 1 + rng.randint(0x100, 0x7FFF))[index]
        length = rng.randint(20, 60)
        delays = [rng.randint(0, 4000) for _ in range(NUM_ELEM)]
        weights = [rng.randint(0, 0xFFFF) for _ in range(NUM_ELEM)]
        cases.append((f"random_{index}", (index * 3 + 1) % 8, length, step, delays, weights,
                      random_bank(rng)))
    # a full bank at full scale, so the last word and sample 1023 are played
    cases.append(("full_length", 7, 1024, 0x8000, [rng.randint(0, 300) for _ in range(NUM_ELEM)],
                  full, random_bank(rng)))
    return cases


def link_cycles(packets, idle=3):
    """Link cycles as {valid, byte}, with idle cycles before and between packets."""
    cycles = [0] * idle
    for body in packets:
        cycles += [0x100 | byte for byte in body]
        cycles += [0] * idle
    return cycles


def core_case(rng):
    """A two-sector ping through the link: setup packets, ARM, and the bitstreams it must give."""
    length = [40, 20]
    step = [0x8000, 0x4000]
    fire = [0, 60]
    angle = [0x0800, -0x0600]
    max_delay = 0x0800
    delay_offset = 0x0300
    banks = [[rng.getrandbits(32) for _ in range(model.BANK_WORDS)] for _ in range(2)]
    table = [0] * model.TABLE_WORDS
    for elem in range(NUM_ELEM):
        table[elem] = model.table_position_word((elem - 8) * 96, rng.randint(-40, 40), 0)
        for sector in range(2):
            table[model.shading_address(sector, elem)] = model.table_shading_word(
                rng.randint(0x4000, 0xFFFF), rng.randint(-64, 64))
    sectors = [model.Sector(fire[s], angle[s], step[s], length[s]) for s in range(2)]
    sectors += [model.Sector() for _ in range(model.NUM_SECTORS - 2)]
    assert model.arm_check(sectors, 2, max_delay)

    setup = [model.reg_write_packet(model.REG_MAX_DELAY, max_delay),
             model.reg_write_packet(model.REG_DELAY_OFFSET, delay_offset),
             model.reg_write_packet(model.REG_PING_CFG, 2)]
    for sector in range(2):
        for addr in range(0, (length[sector] + 1) // 2, 4):
            setup.append(model.wave_packet(sector, addr, banks[sector][addr:addr + 4]))
        setup.append(model.sector_packet(sector, fire[sector], angle[sector], step[sector], length[sector]))
    for addr in range(0, 16 + 16 * 2, 4):
        setup.append(model.wave_packet(model.TABLE_SELECT, addr, table[addr:addr + 4]))
    arm = [model.reg_write_packet(model.REG_CTRL, model.CTRL_ARM)]

    attitudes = [model.Attitude()] * 2
    streams, _ = model.simulate_ping(banks, table, sectors, 2, delay_offset, max_delay, attitudes,
                                     [0, 0], NUM_ELEM)
    counts = [len(streams[s][e]) for s in range(2) for e in range(NUM_ELEM)]
    bits = [b for s in range(2) for e in range(NUM_ELEM) for b in streams[s][e]]
    return link_cycles(setup), link_cycles(arm), fire + counts, bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--elements", type=int, default=model.NUM_ELEM)
    args = parser.parse_args()
    global NUM_ELEM
    NUM_ELEM = args.elements
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    # interpolator
    hex_lines(args.out / "interp.hex", interp_vectors(rng, 20000), 26)

    # modulators
    outputs = 64
    inputs = sdm_vectors(rng, outputs)
    hex_lines(args.out / "sdm_inputs.hex", [u for run in inputs for u in run], 4)
    bits = [bit for run in inputs for bit in model.modulate(run, NUM_ELEM // 2)]
    hex_lines(args.out / "sdm_bits.hex", bits, 1)

    # playback sectors
    cases = playback_cases(rng)
    names = []
    for number, (name, sector, length, step, delays, weights, bank) in enumerate(cases):
        phases = [model.start_phase(model.element_time(e, NUM_ELEM), delays[e], step)
                  for e in range(NUM_ELEM)]
        streams = [model.element_stream(bank, length, step, phases[e], weights[e], NUM_ELEM)
                   for e in range(NUM_ELEM)]
        params = [sector, length, step]
        params += [p & PHASE_MASK for p in phases]
        params += weights
        params += [len(stream) for stream in streams]
        hex_lines(args.out / f"case{number}_params.hex", params, 8)
        hex_lines(args.out / f"case{number}_bank.hex", bank, 8)
        hex_lines(args.out / f"case{number}_bits.hex", [b for stream in streams for b in stream], 1)
        names.append(name)
    (args.out / "cases.txt").write_text("".join(f"{n}\n" for n in names))

    # whole core, two sectors
    setup, arm, params, bits = core_case(rng)
    hex_lines(args.out / "core_setup.hex", setup, 3)
    hex_lines(args.out / "core_arm.hex", arm, 3)
    hex_lines(args.out / "core_params.hex", params, 8)
    hex_lines(args.out / "core_bits.hex", bits, 1)
    print(f"{len(cases)} playback cases in {args.out}")


if __name__ == "__main__":
    main()
