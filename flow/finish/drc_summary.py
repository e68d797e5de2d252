#!/usr/bin/env python3
"""Rules broken in a run of the kit's DRC script, with their marker counts."""

import argparse
import collections
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir", type=pathlib.Path)
    parser.add_argument("--top", default="sovite_txbf")
    parser.add_argument("--what", default="drc")
    args = parser.parse_args()

    # The script logs its run time only once every part has finished.
    logs = sorted(args.run_dir.glob("drc_run_*.log"))
    if not logs or not re.search(r"Total DRC Run time", logs[-1].read_text(errors="replace")):
        print(f"FAIL {args.what}: the DRC script did not finish in {args.run_dir}")
        return 2
    reports = sorted(args.run_dir.glob("*.lyrdb"))
    if not reports:
        print(f"FAIL {args.what}: no report in {args.run_dir}")
        return 2

    counts, rules = collections.Counter(), set()
    for report in reports:
        try:
            root = ElementTree.parse(report).getroot()
        except ElementTree.ParseError as error:
            print(f"FAIL {args.what}: {report} is not readable: {error}")
            return 2
        if root.findtext("top-cell") != args.top:
            print(f"FAIL {args.what}: {report} reports on {root.findtext('top-cell')}, not {args.top}")
            return 2
        rules.update(category.findtext("name") for category in root.iterfind(".//categories/category"))
        for item in root.iterfind("items/item"):
            counts[item.findtext("category", "").strip("'\"")] += 1

    print(f"{args.what}: {len(rules)} rules in {len(reports)} reports, {len(counts)} broken, {sum(counts.values())} markers")
    for rule, count in sorted(counts.items()):
        print(f"{args.what}: {rule:24s} {count:8d}")
    if counts:
        print(f"FAIL {args.what}")
        return 1
    print(f"PASS {args.what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
