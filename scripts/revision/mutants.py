#!/usr/bin/env python3
"""Mutants of the REVISION read logic, each of which the REVISION bench must fail."""

import argparse
import difflib
import os
import shutil
import subprocess
import sys

CFG = "rtl/cfg_regs.sv"
PAIR = "rtl/rev_pair.sv"

READ_ITEM = "ADDR_REVISION:         read_value = {LAYOUT_CODE, BASE_REVISION, metal_revision};"
READ_FIELDS = "{LAYOUT_CODE, BASE_REVISION, metal_revision}"
ADDRESS = "localparam logic [7:0] ADDR_REVISION         = 8'h16;"
SELECT = "assign rev_bit = VALUE ? tie_high : tie_low;"

# Metal revision 1, as the rehearsed metal fix makes it: bit 0 on the tie-high cell.
# The bench then expects metal revision 1. Mutants of the metal bit order and of a
# folded metal field change nothing while every bit is 0, so they run on this one.
METAL_ONE = (CFG, "rev_pair #(.VALUE(METAL_REVISION[0])) u_rev0", "rev_pair #(.VALUE(1'b1)) u_rev0")


def rev_instance(bit):
    return f"rev_pair #(.VALUE(METAL_REVISION[{bit}])) u_rev{bit}"


def mutants():
    found = []
    for bit in range(8):
        found.append((f"address_bit{bit}", [(CFG, ADDRESS, ADDRESS.replace("8'h16", f"8'h{0x16 ^ (1 << bit):02X}"))], False))
    for bit in range(8):
        found.append((f"layout_bit{bit}", [(CFG, READ_FIELDS, READ_FIELDS.replace("LAYOUT_CODE,", f"LAYOUT_CODE ^ 8'h{1 << bit:02X},"))], False))
    for bit in range(4):
        found.append((f"base_bit{bit}", [(CFG, READ_FIELDS, READ_FIELDS.replace("BASE_REVISION,", f"BASE_REVISION ^ 4'h{1 << bit:X},"))], False))
    for bit in range(4):
        found.append((f"metal_bit{bit}", [(CFG, rev_instance(bit), rev_instance(bit).replace("(METAL", "(~METAL"))], False))
    found.append(("metal_select_inverted", [(PAIR, SELECT, "assign rev_bit = VALUE ? tie_low : tie_high;")], False))
    found.append(("case_item_removed", [(CFG, READ_ITEM + "\n", "")], False))
    found.append(("field_order_swapped", [(CFG, READ_FIELDS, "{BASE_REVISION, metal_revision, LAYOUT_CODE}")], False))
    found.append(("layout_bit_order_reversed", [(CFG, READ_FIELDS, "{{<<{LAYOUT_CODE}}, BASE_REVISION, metal_revision}")], False))
    found.append(("metal_bit_order_reversed", [METAL_ONE, (CFG, READ_FIELDS, "{LAYOUT_CODE, BASE_REVISION, {<<{metal_revision}}}")], True))
    found.append(("metal_field_folded", [METAL_ONE, (CFG, READ_FIELDS, "{LAYOUT_CODE, BASE_REVISION, 4'h0}")], True))
    return found


def apply(sources, edits):
    changed = dict(sources)
    for path, old, new in edits:
        count = changed[path].count(old)
        if count != 1:
            raise ValueError(f"{path}: the text to change occurs {count} times: {old!r}")
        changed[path] = changed[path].replace(old, new)
    return changed


def run_bench(args, name, sources, metal, code=None):
    folder = os.path.join(args.out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"), exist_ok=True)
    rtl = []
    for path in args.rtl.split():
        if path in sources:
            copy = os.path.join(folder, path)
            with open(copy, "w") as handle:
                handle.write(sources[path])
            rtl.append(copy)
        else:
            rtl.append(path)
    command = [args.make, "-s", "--no-print-directory", "revision-bench", f"CHIP={args.chip}", f"BUILD={args.build}",
               f"REVISION_DIR={folder}", f"REVISION_RTL={' '.join(rtl)}", f"REVISION_METAL={metal}",
               f"REVISION_THREADS={args.threads}"]
    if code is not None:
        command.append(f"REVISION_CODE={code}")
    with open(os.path.join(folder, "make.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(folder, "make.log")) as log:
        text = log.read()
    built = os.path.exists(os.path.join(folder, "obj", "revision_tb"))
    return result.returncode == 0, built, text


def show_diff(original, changed):
    lines = []
    for path in sorted(changed):
        if changed[path] != original[path]:
            lines += difflib.unified_diff(original[path].splitlines(True), changed[path].splitlines(True),
                                          fromfile=path, tofile=path + " (mutant)")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chip", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--rtl", required=True, help="the chip's RTL files, as make lists them")
    parser.add_argument("--code", type=int, required=True, help="the chip's layout code")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--make", default="make")
    args = parser.parse_args()

    original = {}
    for path in (CFG, PAIR):
        with open(path) as handle:
            original[path] = handle.read()
    os.makedirs(args.out, exist_ok=True)
    summary = []
    failed = False

    def record(line):
        print(line, flush=True)
        summary.append(line)

    # controls: the bench passes on the RTL as it is and on metal revision 1, and fails
    # when it expects another layout code or metal revision than the RTL gives
    metal_one = apply(original, [METAL_ONE])
    controls = [
        ("control_rtl", original, 0, None, True),
        ("control_metal_one", metal_one, 1, None, True),
        ("control_wrong_code", original, 0, args.code % 3 + 1, False),
        ("control_wrong_metal", metal_one, 0, None, False),
    ]
    for name, sources, metal, code, should_pass in controls:
        passed, built, text = run_bench(args, name, sources, metal, code)
        if not built:
            record(f"FAIL      {name}: the bench was not built")
            sys.stdout.write(text)
            failed = True
        elif passed != should_pass:
            record(f"FAIL      {name}: the bench {'failed' if should_pass else 'passed'}")
            sys.stdout.write(text)
            failed = True
        else:
            record(f"ok        {name}: the bench {'passes' if should_pass else 'fails'}")

    caught = 0
    survivors = 0
    for name, edits, on_metal_one in mutants():
        try:
            changed = apply(original, edits)
        except ValueError as error:
            record(f"FAIL      {name}: {error}")
            failed = True
            continue
        passed, built, text = run_bench(args, name, changed, 1 if on_metal_one else 0)
        if not built:
            record(f"FAIL      {name}: the mutant did not build")
            sys.stdout.write(text)
            failed = True
        elif passed:
            survivors += 1
            record(f"SURVIVOR  {name}")
            sys.stdout.write(show_diff(original, changed))
            failed = True
        else:
            caught += 1
            record(f"caught    {name}")

    record(f"{caught} caught, {survivors} survived")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
