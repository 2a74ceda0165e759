#!/usr/bin/env python3
# Table of the equalizer runs with their FIGURE lines, each judged against its bound.
# Fails unless every run passes and every figure lies within its bound.

import argparse
import operator
import re
import sys

FIGURE = re.compile(r"^FIGURE (\S+) (\S+) (\S+) bound (\S+) (\S+) (PASS|FAIL)$")
COMPARE = {"<=": operator.le, "<": operator.lt, ">=": operator.ge, ">": operator.gt}


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"eq-bench: cannot read {path}: {error}")
    exits = [line for line in lines if line.startswith("exit ")]
    if not exits:
        sys.exit(f"eq-bench: {path} has no exit line")
    passed = exits[-1] == "exit 0" and "BENCH PASS" in lines and not any(l.startswith("BENCH FAIL") for l in lines)
    figures = []
    for line in lines:
        if line.startswith("FIGURE "):
            match = FIGURE.match(line)
            if not match or match.group(4) not in COMPARE:
                sys.exit(f"eq-bench: unparsed line in {path}: {line}")
            figures.append(match.groups())
    first_fail = next((l for l in lines if l.startswith("BENCH FAIL: ") and "errors" not in l), "")
    return passed, figures, first_fail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("folder")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    rows = []
    misses = []
    for run in arguments.runs:
        bench, test = run.split(":", 1)
        passed, figures, first_fail = read_log(f"{arguments.folder}/{run.replace(':', '_')}.log")
        rows.append(f"{bench:16} {test:10} {'pass' if passed else 'FAIL'}")
        for name, value, unit, relation, limit, verdict in figures:
            # The log prints two decimals, so a figure that reads equal to its bound keeps the
            # bench's own verdict, which compared the unrounded value.
            if float(value) == float(limit):
                within = verdict == "PASS"
            else:
                within = COMPARE[relation](float(value), float(limit))
            rows.append(f"    {name:24} {value:>8} {unit:6} bound {relation} {limit:>6}  {'PASS' if within else 'FAIL'}")
            if not within:
                misses.append(f"{run}: {name} {value} {unit} against {relation} {limit}")
            if within != (verdict == "PASS"):
                misses.append(f"{run}: {name} reads {verdict} in the bench, {'within' if within else 'over'} its bound here")
        if not figures:
            misses.append(f"{run}: no FIGURE line")
        if not passed:
            misses.append(f"{run}: fails: {first_fail or 'no BENCH PASS'}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
        for miss in misses:
            handle.write(f"miss: {miss}\n")
    print("\n".join(rows))
    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print(f"eq-bench: FAIL, {len(misses)} misses")
        return 1
    print(f"eq-bench: PASS, {len(arguments.runs)} runs pass with every figure within its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
