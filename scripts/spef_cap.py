#!/usr/bin/env python3
"""Total and per-net wire capacitance of two SPEF files of one design, the second against the first."""

import statistics
import sys


def net_caps(path):
    caps = {}
    unit = None
    try:
        spef = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:]
            elif line.startswith("*D_NET"):
                fields = line.split()
                caps[fields[1]] = float(fields[2])
    if unit != ["1", "PF"] or not caps:
        sys.exit(f"{path}: no *C_UNIT 1 PF or no nets")
    return caps


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spef_cap.py BARE.spef FILLED.spef")
    bare, filled = (net_caps(path) for path in sys.argv[1:])
    if bare.keys() != filled.keys():
        sys.exit("the two SPEF files hold different nets")
    rises = [filled[name] / bare[name] - 1 for name in bare if bare[name] > 0]
    print(f"nets {len(bare)}, wire capacitance {sum(bare.values()):.2f} pF bare, {sum(filled.values()):.2f} pF filled, "
          f"{100 * (sum(filled.values()) / sum(bare.values()) - 1):+.1f}%")
    print(f"per net: median {100 * statistics.median(rises):+.1f}%, largest {100 * max(rises):+.1f}%")


if __name__ == "__main__":
    main()
