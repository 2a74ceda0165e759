#!/usr/bin/env python3
# Table of the ECO's bench runs on its own RTL and on release 1.3's, with their FIGURE lines.
# Fails unless every run passes on the ECO's RTL and every run at 8 LSBs fails on release 1.3's.

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (\S+) (\S+) (\S+) bound (\S+) (\S+) (PASS|FAIL)$")
LARGEST_STEP = ("eq_probe", "eq_step:3", "eq_sweep")


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"eco1-bench: cannot read {path}: {error}")
    exits = [line for line in lines if line.startswith("exit ")]
    if not exits:
        sys.exit(f"eco1-bench: {path} has no exit line")
    passed = exits[-1] == "exit 0" and "BENCH PASS" in lines and not any(l.startswith("BENCH FAIL") for l in lines)
    figures = []
    for line in lines:
        if line.startswith("FIGURE "):
            match = FIGURE.match(line)
            if not match:
                sys.exit(f"eco1-bench: unparsed line in {path}: {line}")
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
        results = {}
        for rtl in ("eco1", "release"):
            results[rtl] = read_log(f"{arguments.folder}/{rtl}.{run.replace(':', '_')}.log")
        eco_passed, eco_figures, eco_fail = results["eco1"]
        release_passed, release_figures, release_fail = results["release"]
        rows.append(f"{bench:16} {test:10} ECO {'pass' if eco_passed else 'FAIL'}, release 1.3 "
                    f"{'pass' if release_passed else 'fails'}")
        release_by_name = {figure[0]: figure for figure in release_figures}
        for name, value, unit, operator, limit, verdict in eco_figures:
            before = release_by_name.get(name)
            before_text = f"{before[1]} {before[5]}" if before else "-"
            rows.append(f"    {name:24} ECO {value:>8} {verdict:4}  release 1.3 {before_text:>13}  bound {operator} {limit} {unit}")
        if not eco_figures:
            misses.append(f"{run}: no FIGURE line on the ECO's RTL")
        if not eco_passed:
            misses.append(f"{run}: fails on the ECO's RTL: {eco_fail}")
        if test in LARGEST_STEP and release_passed:
            misses.append(f"{run}: passes on release 1.3's RTL, so it cannot tell the fault")
        if not release_passed and release_fail:
            rows.append(f"    release 1.3: {release_fail[:150]}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
        for miss in misses:
            handle.write(f"miss: {miss}\n")
    print("\n".join(rows))
    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print(f"eco1-bench: FAIL, {len(misses)} misses")
        return 1
    print(f"eco1-bench: PASS, {len(arguments.runs)} runs pass on the ECO's RTL and the runs at 8 LSBs fail on release 1.3's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
