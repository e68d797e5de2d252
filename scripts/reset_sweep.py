#!/usr/bin/env python3
"""Sweep the instant at which rst_n falls across the start of a WAVE packet's burst.

Runs tests/bench/reset_sweep_tb.sv through the simulator command that make hands
over (--sim, with the netlist, models and delays already in it), first at every
--step-ps from --first-ps to --last-ps, then, where --fine-ps is smaller, at every
--fine-ps around each pair of neighbouring trials whose outcomes differ. Offsets are
in ps from the core_clk pad edge that starts the burst.

PASS needs every trial to end with no write or with the bank packet whole, both
outcomes to occur (so the sweep spans the reset's decision), and every run to give
its reference line, one trial line for each offset in order, and its verdict line.
Anything else, a run that exits non-zero or a line that cannot be read among them,
is a FAIL.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

TRIAL = re.compile(r"^TRIAL (-?\d+) ps (NONE|WHOLE|WRONG)(;.*)?$")
REFERENCE = re.compile(r"^REFERENCE first bank write (\d+) edges and burst start (\d+) edges after the trial start$")
VERDICT = re.compile(r"^SWEEP (PASS|FAIL)\b(.*)$")


class SweepError(Exception):
    pass


def run(args, phase, offsets):
    offsets_file = os.path.join(args.out, f"offsets_{phase}.txt")
    log_file = os.path.join(args.out, f"{phase}.log")
    with open(offsets_file, "w") as handle:
        handle.write("".join(f"{offset}\n" for offset in offsets))
    command = shlex.split(args.sim) + [f"+period_ns={args.period}", f"+offsets={offsets_file}"]
    with open(log_file, "w") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise SweepError(f"{phase} run exceeded {args.timeout} s ({log_file})")
        except OSError as error:
            raise SweepError(f"{phase} run could not start: {error}")
    lines = open(log_file, errors="replace").read().splitlines()
    if code != 0:
        raise SweepError(f"{phase} run exited {code} ({log_file})")
    references = [line for line in lines if line.startswith("REFERENCE")]
    verdicts = [line for line in lines if line.startswith("SWEEP ")]
    trial_lines = [line for line in lines if line.startswith("TRIAL")]
    if len(references) != 1 or not REFERENCE.match(references[0]):
        raise SweepError(f"{phase} run gave no reference trial ({log_file}): {verdicts[:1]}")
    if len(verdicts) != 1 or not VERDICT.match(verdicts[0]):
        raise SweepError(f"{phase} run gave {len(verdicts)} verdict lines ({log_file})")
    results = []
    for line in trial_lines:
        match = TRIAL.match(line)
        if not match:
            raise SweepError(f"{phase} run: cannot read '{line[:200]}' ({log_file})")
        results.append((int(match.group(1)), match.group(2), (match.group(3) or "").lstrip("; ")))
    if [offset for offset, _, _ in results] != list(offsets):
        raise SweepError(f"{phase} run gave {len(results)} trials for {len(offsets)} offsets ({log_file})")
    wrong = sum(1 for _, outcome, _ in results if outcome == "WRONG")
    if (VERDICT.match(verdicts[0]).group(1) == "PASS") != (wrong == 0):
        raise SweepError(f"{phase} run's verdict '{verdicts[0]}' disagrees with its trials ({log_file})")
    return results, REFERENCE.match(references[0]).group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command line of the bench, netlist and models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--period", type=float, required=True, help="core period in ns")
    parser.add_argument("--range", action="append", required=True, metavar="FIRST:LAST:STEP",
                        help="offsets in ps, the last included where the steps reach it")
    parser.add_argument("--fine-ps", type=int, default=0)
    parser.add_argument("--fine-reach-ps", type=int, default=30)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    summary_file = os.path.join(args.out, "summary.txt")
    if os.path.exists(summary_file):
        os.remove(summary_file)

    try:
        coarse = set()
        for text in args.range:
            try:
                first, last, step = (int(word) for word in text.split(":"))
            except ValueError:
                raise SweepError(f"cannot read the range '{text}'")
            if step <= 0 or last < first:
                raise SweepError(f"the range '{text}' must run upwards in positive steps")
            coarse.update(range(first, last + 1, step))
        coarse = sorted(coarse)
        results, burst_edge = run(args, "coarse", coarse)
        trials = {offset: (outcome, detail) for offset, outcome, detail in results}
        if args.fine_ps > 0:
            fine = set()
            for (before, outcome_a, _), (after, outcome_b, _) in zip(results, results[1:]):
                if outcome_a != outcome_b or outcome_a == "WRONG":
                    fine.update(range(before - args.fine_reach_ps, after + args.fine_reach_ps + 1, args.fine_ps))
            fine = sorted(fine - set(trials))
            if fine:
                fine_results, _ = run(args, "fine", fine)
                trials.update({offset: (outcome, detail) for offset, outcome, detail in fine_results})
    except SweepError as error:
        print(f"RESET SWEEP FAIL {args.label}: {error}")
        return 1

    ordered = sorted(trials.items())
    counts = {name: sum(1 for _, (outcome, _) in ordered if outcome == name) for name in ("NONE", "WHOLE", "WRONG")}
    changes = [(a, oa, b, ob) for (a, (oa, _)), (b, (ob, _)) in zip(ordered, ordered[1:]) if oa != ob]
    with open(summary_file, "w") as summary:
        summary.write(f"{args.label}: burst start {burst_edge} edges after each trial's start, "
                      f"{len(ordered)} trials from {ordered[0][0]} to {ordered[-1][0]} ps\n")
        summary.write(f"none {counts['NONE']}, whole {counts['WHOLE']}, wrong {counts['WRONG']}\n")
        for a, oa, b, ob in changes:
            summary.write(f"{oa} at {a} ps, {ob} at {b} ps\n")
        for offset, (outcome, detail) in ordered:
            if outcome == "WRONG":
                summary.write(f"WRONG at {offset} ps: {detail}\n")
    if counts["WRONG"]:
        first = next(offset for offset, (outcome, _) in ordered if outcome == "WRONG")
        print(f"RESET SWEEP FAIL {args.label}: {counts['WRONG']} of {len(ordered)} trials wrong, "
              f"the first at {first} ps: {trials[first][1][:300]}")
        return 1
    if counts["NONE"] == 0 or counts["WHOLE"] == 0:
        print(f"RESET SWEEP FAIL {args.label}: all {len(ordered)} trials gave "
              f"{'WHOLE' if counts['WHOLE'] else 'NONE'}, so the sweep misses the reset's decision")
        return 1
    decision = ", ".join(f"{a} to {b} ps" for a, _, b, _ in changes)
    print(f"RESET SWEEP PASS {args.label}: {len(ordered)} trials, {counts['NONE']} none and "
          f"{counts['WHOLE']} whole, decided between {decision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
