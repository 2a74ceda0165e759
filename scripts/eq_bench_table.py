#!/usr/bin/env python3
# Table of the equalizer runs with their FIGURE lines, each judged against its bound.
# Fails unless every run passes and every figure lies within its bound.

import argparse
import operator
import re
import sys

FIGURE = re.compile(r"^FIGURE (\S+) (\S+) (\S+) bound (\S+) (\S+) (PASS|FAIL)$")
ERROR = re.compile(r"^BENCH FAIL: \S+ cycle \d+: (\S+) (\S+) ")
ERROR_COUNT = re.compile(r"^BENCH FAIL: (\d+) errors$")
COMPARE = {"<=": operator.le, "<": operator.lt, ">=": operator.ge, ">": operator.gt}


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"eq-bench: cannot read {path}: {error}")
    figures = []
    for line in lines:
        if line.startswith("FIGURE "):
            match = FIGURE.match(line)
            if not match or match.group(4) not in COMPARE:
                sys.exit(f"eq-bench: unparsed line in {path}: {line}")
            figures.append(match.groups())
    return lines, figures


def judge_figure(value, relation, limit, verdict):
    # The log prints two decimals, so a figure that reads equal to its bound keeps the
    # bench's own verdict, which compared the unrounded value.
    if float(value) == float(limit):
        return verdict == "PASS"
    return COMPARE[relation](float(value), float(limit))


# A run that ended with errors is charged to its figures only when every error the bench printed
# is one of its figures over the bound, with the value this table read. Anything else (an exit
# other than 0, a missing verdict, a watchdog, a check outside the figures) fails the run's own key.
def judge_run(lines, failed_figures):
    exits = [line for line in lines if line.startswith("exit ")]
    if not exits:
        return False, "no exit line, the run did not end"
    if exits[-1] != "exit 0":
        return False, f"{exits[-1]}, {next((l for l in lines if l.startswith('BENCH FAIL')), 'no BENCH line')}"
    errors = [line for line in lines if line.startswith("BENCH FAIL: ") and not ERROR_COUNT.match(line)]
    counts = [int(match.group(1)) for match in map(ERROR_COUNT.match, lines) if match]
    if "BENCH PASS" in lines and not errors and not counts:
        return True, "BENCH PASS"
    if len(counts) != 1:
        return False, f"no single error count: {errors[0] if errors else 'no BENCH verdict'}"
    for error in errors:
        match = ERROR.match(error)
        if not match or failed_figures.get(match.group(1)) != match.group(2):
            return False, f"an error outside its figures: {error}"
    if counts[0] != len(errors):
        return False, f"{counts[0]} errors, {len(errors)} of them printed"
    return True, f"ended with {counts[0]} error{'s' if counts[0] != 1 else ''}, each a figure over its bound"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("folder")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    # one result a run and one a figure, each under the key RUN/FIGURE or RUN/run
    rows = []
    failures = 0
    results = 0
    for run in arguments.runs:
        name = run.replace(":", "_")
        lines, figures = read_log(f"{arguments.folder}/{name}.log")
        judged = []
        failed_figures = {}
        for figure, value, unit, relation, limit, verdict in figures:
            within = judge_figure(value, relation, limit, verdict)
            text = f"{value} {unit}, bound {relation} {limit}"
            if within != (verdict == "PASS"):
                text += f", but the bench reads {verdict}"
            judged.append((f"{name}/{figure}", within and verdict == "PASS", text))
            if verdict == "FAIL":
                failed_figures[figure] = value
        ended, text = judge_run(lines, failed_figures)
        if not figures:
            ended, text = False, f"no FIGURE line, {text}"
        judged.insert(0, (f"{name}/run", ended, text))
        for key, within, text in judged:
            rows.append(f"{'pass' if within else 'FAIL'} {key}: {text}")
            results += 1
            failures += not within

    rows.append(f"eq-bench: {failures} of {results} results failed")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
