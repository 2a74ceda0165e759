#!/usr/bin/env python3
# Table of the partition bench's equalizer runs by tap count and noise, the worst figure of the
# seeds for each, with the DC gain also in moves of EQ_TAPS steps. Fails on a missing, crashed
# or cut run and on a line it cannot parse; figures over their bounds are shown, not judged.

import argparse
import re
import sys

NUMBER = r"(\d+\.\d+)"
FIGURE = re.compile(rf"^FIGURE (\w+)_(tag_error|dc_gain|seam_gain|sync_height) {NUMBER} (\S+) bound <= {NUMBER} (PASS|FAIL)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL: \d+ errors?)$")
KINDS = ("dc_gain", "tag_error", "seam_gain", "sync_height")
STEP_NAMES = {0: "1 LSB", 1: "2 LSBs", 2: "4 LSBs", 3: "8 LSBs"}


def read_run(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"eq-taps: cannot read {path}: {error}")
    if not lines or lines[-1] != "exit 0":
        sys.exit(f"eq-taps: {path} did not end with exit 0")
    if not any(VERDICT.match(line) for line in lines):
        sys.exit(f"eq-taps: {path} has no closing BENCH verdict")
    worst = {}
    for line in lines:
        if not line.startswith("FIGURE "):
            continue
        match = FIGURE.match(line)
        if not match:
            sys.exit(f"eq-taps: unparsed line in {path}: {line}")
        kind, value, bound = match.group(2), float(match.group(3)), float(match.group(5))
        old = worst.get(kind, (0.0, bound))
        worst[kind] = (max(old[0], value), bound)
    missing = [kind for kind in KINDS if kind not in worst]
    if missing:
        sys.exit(f"eq-taps: {path} has no figure for {', '.join(missing)}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("folder")
    parser.add_argument("runs", nargs="+", help="test:taps:noise:step, step - for the sweep")
    args = parser.parse_args()
    seeds = args.seeds.split()

    rows = []
    for run in args.runs:
        if not re.fullmatch(r"eq_(step|sweep):\d+:\d+:[-0-3]", run):
            sys.exit(f"eq-taps: unparsed run {run}")
        test, taps, noise, step = run.split(":")
        step_code = 3 if step == "-" else int(step)
        worst = {}
        for seed in seeds:
            name = f"{test}_t{taps}_n{noise}_s{step}_r{seed}"
            for kind, (value, bound) in read_run(f"{args.folder}/{name}.log").items():
                old = worst.get(kind, (0.0, bound))
                worst[kind] = (max(old[0], value), bound)
        move = 100.0 * int(taps) * (1 << step_code) / 4096.0
        misses = [kind for kind in ("tag_error", "seam_gain", "sync_height") if worst[kind][0] > worst[kind][1]]
        if worst["dc_gain"][0] > move:
            misses.insert(0, "dc_gain over one move")
        rows.append((test, STEP_NAMES[step_code], noise, taps,
                     f"{worst['dc_gain'][0]:.2f}%", f"{worst['dc_gain'][0] / move:.1f}",
                     f"{worst['tag_error'][0]:.2f}", f"{worst['seam_gain'][0]:.2f}%",
                     f"{worst['sync_height'][0]:.2f}", ", ".join(misses) or "-"))

    header = ("run", "step", "noise", "taps", "DC gain", "moves", "tag", "seam", "height", "over")
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
    with open(args.out, "w") as table:
        table.write(f"Worst of seeds {', '.join(seeds)}. Noise in codes either way on every sample. Bounds: tag 4 codes,\n")
        table.write("seam 2.06%, height 4.62 codes; one move is EQ_TAPS steps of the DC gain.\n\n")
        for row in [header] + rows:
            table.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
