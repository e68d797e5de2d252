#!/usr/bin/env python3
"""Expected CORDIC outputs and delay-engine passes from the reference model."""

import argparse
import random
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

import txbf_model as model  # noqa: E402

NUM_ELEM = model.NUM_ELEM


def cordic(angle):
    return model.cordic(model.wrap(angle, 16))


def delay_pass(case, table):
    attitude = model.Attitude(case["roll"], case["pitch"], case["roll_rate"],
                              case["pitch_rate"], case["stamp"])
    return model.delay_set(table, case["sector"], case["angle"], case["step"], attitude,
                           case["target"], case["offset"], case["max_delay"], NUM_ELEM)


def random_table(rng, spread):
    table = [0] * 256
    for e in range(NUM_ELEM):
        coords = [rng.randint(-spread, spread) & 0xFFFF for _ in range(3)]
        table[e] = (coords[0] << 32) | (coords[1] << 16) | coords[2]
    for s in range(8):
        for e in range(NUM_ELEM):
            weight = rng.randint(0, 0xFFFF)
            trim = rng.randint(-512, 512) & 0xFFFF
            table[16 + 16 * s + e] = (weight << 32) | (trim << 16)
    return table


def extreme_table():
    table = [0] * 256
    corners = [0x7FFF, 0x8000, 0x0000, 0x7FFF]
    for e in range(NUM_ELEM):
        px = corners[e % 4]
        py = corners[(e + 1) % 4]
        pz = corners[(e + 2) % 4]
        table[e] = (px << 32) | (py << 16) | pz
    for s in range(8):
        for e in range(NUM_ELEM):
            trim = 0x7FFF if e % 2 else 0x8000
            table[16 + 16 * s + e] = ((0xFFFF - e) << 32) | (trim << 16)
    return table


def make_cases(rng, count):
    cases = []
    for index in range(count):
        spread = [0x7FFF, 2000, 300][index % 3]
        case = {
            "roll": rng.randint(0, 0xFFFF),
            "pitch": rng.randint(0, 0xFFFF),
            "roll_rate": rng.randint(0, 0xFFFF),
            "pitch_rate": rng.randint(0, 0xFFFF),
            "stamp": rng.randint(0, 0xFFFF),
            "target": rng.randint(0, 0xFFFF),
            "angle": rng.randint(0, 0xFFFF),
            "step": rng.choice([0x8000, 0x4000, 0x2000, 1, rng.randint(1, 0x8000)]),
            "sector": rng.randint(0, 7),
            "offset": rng.choice([0, rng.randint(0, 0xFFFF), 0x2000]),
            "max_delay": rng.choice([0xFFFF, 0x4000, 0, rng.randint(0, 0xFFFF)]),
        }
        table = random_table(rng, spread)
        cases.append((case, table))

    # level array, zero attitude: every delay is trim plus offset
    flat = dict(roll=0, pitch=0, roll_rate=0, pitch_rate=0, stamp=0, target=0,
                angle=0, step=0x8000, sector=3, offset=0x0100, max_delay=0xFFFF)
    cases.append((flat, random_table(rng, 0)))

    # largest products and both clamp bounds
    for angle in (0x0000, 0x4000, 0x8000, 0xC000, 0x2000):
        extreme = dict(roll=0x8000, pitch=0x4000, roll_rate=0x7FFF, pitch_rate=0x8000,
                       stamp=1, target=0, angle=angle, step=0x8000, sector=7,
                       offset=0x7FFF, max_delay=0xFFFF)
        cases.append((extreme, extreme_table()))

    # cos(a) = cos(r) = -32768 gives uz = +32768, sin(r) = -32768 gives uy = -32768
    for roll in (0x7F5E, 0xBF65):
        full_scale = dict(roll=roll, pitch=0, roll_rate=0, pitch_rate=0, stamp=0,
                          target=0, angle=0x7F5E, step=0x8000, sector=0,
                          offset=0, max_delay=0xFFFF)
        cases.append((full_scale, extreme_table()))
    return cases


FIELDS = ["roll", "pitch", "roll_rate", "pitch_rate", "stamp", "target",
          "angle", "step", "sector", "offset", "max_delay"]


def write_engine(path, cases):
    lines = [f"{len(cases):016x}"]
    for case, table in cases:
        phases, weights, clamped = delay_pass(case, table)
        words = [case[name] for name in FIELDS] + [int(clamped)]
        words += table[:NUM_ELEM]
        words += table[16 + 16 * case["sector"]:16 + 16 * case["sector"] + NUM_ELEM]
        words += [phase & ((1 << 27) - 1) for phase in phases]
        words += weights
        assert len(words) == 12 + 4 * NUM_ELEM
        lines += [f"{word:016x}" for word in words]
    Path(path).write_text("\n".join(lines) + "\n")


def write_cordic(path):
    lines = []
    for angle in range(65536):
        cos_value, sin_value = cordic(angle)
        lines.append(f"{cos_value & 0xFFFF:04x}{sin_value & 0xFFFF:04x}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--elements", type=int, default=model.NUM_ELEM)
    args = parser.parse_args()
    global NUM_ELEM
    NUM_ELEM = args.elements
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_cordic(out / "cordic_expected.hex")
    write_engine(out / "engine_cases.hex", make_cases(random.Random(args.seed), args.cases))


if __name__ == "__main__":
    main()
