#!/usr/bin/env python3
"""Self-checks of the reference model against known values and floating point."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import txbf_model as model  # noqa: E402

CORDIC_TOLERANCE = 12
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# REVISION of each chip at metal revision 0, by its design description
REVISIONS = {"design.json": 0x0130, "sovite_txbf16.json": 0x0230, "sovite_txbf16_140.json": 0x0330}


def check_package(path):
    try:
        count = model.package_elements(path)
    except model.PackageError as error:
        return False, str(error)
    return count == model.NUM_ELEM, f"RTL package default of {count} elements"


def check_crc(text, expected):
    value = model.crc16(text.encode("ascii"))
    return value == expected, f"CRC of {text!r} is 0x{value:04X}, expected 0x{expected:04X}"


def check_packets():
    examples = {
        model.readback_packet(0x10): "50 10 01 81",
        model.reg_write_packet(model.REG_PING_CFG, 3): "10 01 00 03 98 34",
        model.reg_write_packet(model.REG_CTRL, model.CTRL_ARM): "10 00 00 01 8F 46",
    }
    for data, text in examples.items():
        if data.hex(" ").upper() != text:
            return False, f"packet {data.hex(' ')} differs from {text}"

    sent = model.wave_packet(model.TABLE_SELECT, 0x1FE, [1, 2 << 40, 3, 4])
    body, events = model.split_run(list(sent) + [0])
    fields = model.decode_packet(body)
    if events != ["overlong"] or fields["words"] != [1, 2 << 40, 3, 4]:
        return False, "table packet does not survive framing"
    if model.split_run(list(sent[:-1]))[1] != ["truncated"]:
        return False, "truncated run not detected"
    return True, "packet examples and framing"


def check_cordic():
    worst = 0.0
    for z in range(-32768, 32768):
        cos_value, sin_value = model.cordic(z)
        radians = z * math.pi / 32768
        worst = max(worst, abs(cos_value - 32768 * math.cos(radians)),
                    abs(sin_value - 32768 * math.sin(radians)))
    ok = worst <= CORDIC_TOLERANCE and model.cordic(0) == (32767, 1) \
        and model.cordic(8192) == (23169, 23172)
    return ok, f"CORDIC worst error {worst:.2f} LSB over all angles"


def check_extrapolation():
    value = model.extrapolate(100, -3000, 0, 500)
    wrapped = model.extrapolate(32767, 32767, 0xFFF0, 0x0010)
    return value == 77 and wrapped == -32754, \
        f"extrapolated pitch {value} (expected 77), wrapped roll {wrapped} (expected -32754)"


def check_interpolator():
    for x0 in (-32768, -5, 0, 7, 32767):
        if model.interpolate(123, x0, -456, 789, 0) != x0:
            return False, "interpolator at mu = 0 is not x0"
    words = [(2000 * (2 * i + 1) & 0xFFFF) << 16 | (2000 * 2 * i & 0xFFFF) for i in range(8)]
    ramp = model.element_outputs(words, 14, 0x8000, 0x4000, 0x10000 - 1)
    middle = ramp[2:10]
    ok = all(abs(middle[k] - (1000 + 2000 * (k + 2))) <= 2 for k in range(len(middle)))
    return ok, "interpolator exact at mu = 0 and on a ramp at half a sample"


def check_modulator():
    bits = model.modulate([8192] * 512)
    mean = sum(2 * bit - 1 for bit in bits) / len(bits)
    ok = bits[0] == 1 and abs(mean - 0.25) < 0.01
    return ok, f"modulator mean {mean:.4f} for an input of 0.25"


def check_delay_shift():
    words = [(1000 * i & 0xFFFF) << 16 | (300 * i & 0xFFFF) for i in range(20)]
    early = model.element_outputs(words, 40, 0x8000, 0, 50000)
    late = model.element_outputs(words, 40, 0x8000, -0x8000, 50000)
    return late[1:] == early, "one sample of delay shifts the outputs by one"


def check_emission_times(num_elem):
    expected = {
        12: [0, 43, 43, 85, 85, 128, 128, 171, 171, 213, 213, 256],
        16: [0, 32, 32, 64, 64, 96, 96, 128, 128, 160, 160, 192, 192, 224, 224, 256],
    }
    for count, times in expected.items():
        found = [model.element_time(e, count) for e in range(count)]
        if found != times:
            return False, f"t_e at {count} elements is {found}"
        for e in range(count):
            exact = model.emission_cycles(e) * 256 / count
            if abs(found[e] - exact) > 0.5:
                return False, f"t_e of element {e} at {count} elements is {found[e]}, exact {exact:.2f}"

    # last element, no delay, step 1.0: one whole sample, so its first taps are x[0] to x[3]
    last = num_elem - 1
    phase = model.start_phase(model.element_time(last, num_elem), 0, model.STEP_ONE)
    words = [(1111 * (2 * i + 2) & 0xFFFF) << 16 | (1111 * (2 * i + 1) & 0xFFFF) for i in range(4)]
    first = model.element_outputs(words, 8, model.STEP_ONE, phase, 0xFFFF)[0]
    ok = phase == 32768 and first == model.shade(2222, 0xFFFF)
    return ok, f"emission times at 12 and 16 elements; last of {num_elem} elements starts at phase {phase} on x[1]"


def check_revision(design, expected):
    try:
        code = model.design_layout_code(design)
    except model.PackageError as error:
        return False, str(error)
    if expected is None:
        expected = REVISIONS.get(os.path.basename(design))
        if expected is None:
            return False, f"no REVISION is known for {design}"
    chip = model.Chip(layout_code=code)
    value = chip.read(model.REG_REVISION)
    if value != expected:
        return False, f"REVISION of {design} reads 0x{value:04X}, expected 0x{expected:04X}"
    unused = [addr for addr in range(model.REG_REVISION + 1, model.REG_SECTOR_BASE) if chip.read(addr) != 0]
    if unused:
        return False, f"addresses {', '.join(f'0x{addr:02X}' for addr in unused)} do not read 0"
    fixed = model.Chip(layout_code=code, metal_revision=1).read(model.REG_REVISION)
    if fixed != expected | 1:
        return False, f"REVISION of {design} at metal revision 1 reads 0x{fixed:04X}"
    return True, f"REVISION of {design} reads 0x{value:04X}, 0x{fixed:04X} at metal revision 1"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--num-elem", type=model.element_count, default=model.NUM_ELEM)
    parser.add_argument("--package", default=model.PACKAGE)
    parser.add_argument("--crc-text", default="123456789")
    parser.add_argument("--crc-value", type=lambda text: int(text, 0), default=0x29B1)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--revision", type=lambda text: int(text, 0), default=None)
    args = parser.parse_args()

    checks = [
        check_package(args.package),
        check_crc(args.crc_text, args.crc_value),
        check_packets(),
        check_cordic(),
        check_extrapolation(),
        check_interpolator(),
        check_modulator(),
        check_delay_shift(),
        check_emission_times(args.num_elem),
        check_revision(args.design, args.revision),
    ]
    failed = 0
    for ok, message in checks:
        print(("PASS " if ok else "FAIL ") + message)
        failed += not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
