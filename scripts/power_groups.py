#!/usr/bin/env python3
"""Register groups of a partition by clock and activity, from a sign-off power run.

Reads the sign-off power check's per-instance table (power/instances.tsv) and the workload's
activity (activity/activity.tcl: transitions per second and probability of high for every pin)
of one sign-off run. A flop belongs to the register that its instance name gives, with bit indices
and the mapped cell's suffix taken off. A flop is free-running when its clock pin toggles at the
clock's rate, and clocked when its clock pin runs in at least 30% of the cycles (free-running, or
behind a gate that is mostly open, such as a sample valid); it holds when it is clocked and its
output changes in fewer than --hold-pct percent of cycles.

Writes one line per register with its flop count, free-running and holding counts, output change
rate, and the power of its flops, then totals by unit (first name level). Exits 1 when either file
is missing, when a flop has no activity on its clock or output pin, when a line can't be read, or
when the table holds no flop.
"""
import argparse
import collections
import re
import sys

FLOP = re.compile(r"^sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|dllrq|dlhq|dfrbpq)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def register_of(instance):
    name = re.sub(r"\$_.*$", "", instance)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="a sign-off run folder (holds power/ and activity/)")
    parser.add_argument("--clock", default="vclk", help="the clock port whose rate counts as free-running")
    parser.add_argument("--hold-pct", type=float, default=5.0)
    parser.add_argument("--unit", action="store_true", help="totals by unit only")
    args = parser.parse_args()

    activity = {}
    with open(f"{args.run}/activity/activity.tcl") as stream:
        for number, line in enumerate(stream, 1):
            match = ACTIVITY.match(line.strip())
            if not match and not line.startswith("set "):
                break  # the loop that applies the table follows it
            if not match:
                sys.exit(f"power_groups: unread activity line {number}: {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if args.clock not in activity:
        sys.exit(f"power_groups: no activity on clock {args.clock}")
    clock_rate = activity[args.clock][0]
    cycles_per_s = clock_rate / 2

    groups = collections.OrderedDict()
    total = {"flops": 0, "free": 0, "clocked": 0, "hold": 0, "hold_mw": 0.0, "mw": 0.0}
    with open(f"{args.run}/power/instances.tsv") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit("power_groups: unexpected power table header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_groups: unread power line {number}")
            instance, cell, total_w = fields[0], fields[1], float(fields[-1])
            if not FLOP.match(cell):
                continue
            clock = activity.get(f"{instance}.CLK")
            output = activity.get(f"{instance}.Q")
            if clock is None or output is None:
                sys.exit(f"power_groups: no clock or output activity for {instance}")
            free = clock[0] >= 0.99 * clock_rate
            clocked = clock[0] >= 0.3 * clock_rate
            change = output[0] / cycles_per_s
            holds = clocked and change < args.hold_pct / 100
            group = groups.setdefault(register_of(instance),
                                      {"flops": 0, "free": 0, "clocked": 0, "hold": 0, "mw": 0.0,
                                       "hold_mw": 0.0, "change": 0.0, "cell": cell})
            group["flops"] += 1
            group["free"] += free
            group["clocked"] += clocked
            group["duty"] = max(group.get("duty", 0.0), clock[0] / clock_rate)
            group["hold"] += holds
            group["mw"] += total_w * 1e3
            group["hold_mw"] += total_w * 1e3 if holds else 0.0
            group["change"] = max(group["change"], change)
            total["flops"] += 1
            total["free"] += free
            total["clocked"] += clocked
            total["hold"] += holds
            total["mw"] += total_w * 1e3
            total["hold_mw"] += total_w * 1e3 if holds else 0.0

    if not total["flops"]:
        sys.exit("power_groups: no flop in the power table")

    units = collections.OrderedDict()
    for name, group in groups.items():
        unit = units.setdefault(name.split(".")[0] if "." in name else "(partition)",
                                {"flops": 0, "free": 0, "clocked": 0, "hold": 0, "mw": 0.0, "hold_mw": 0.0})
        for key in unit:
            unit[key] += group[key]

    if not args.unit:
        print(f"{'register':56s} {'flops':>5s} {'free':>5s} {'clkd':>5s} {'hold':>5s} {'clk%':>6s} "
              f"{'maxchg%':>8s} {'mW':>7s} {'hold mW':>7s}")
        for name, group in sorted(groups.items()):
            print(f"{name:56s} {group['flops']:5d} {group['free']:5d} {group['clocked']:5d} {group['hold']:5d} "
                  f"{100 * group['duty']:6.1f} {100 * group['change']:8.3f} {group['mw']:7.3f} {group['hold_mw']:7.3f}")
        print()
    print(f"{'unit':30s} {'flops':>5s} {'free':>5s} {'clkd':>5s} {'hold':>5s} {'mW':>7s} {'hold mW':>7s}")
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["hold"]):
        print(f"{name:30s} {unit['flops']:5d} {unit['free']:5d} {unit['clocked']:5d} {unit['hold']:5d} "
              f"{unit['mw']:7.3f} {unit['hold_mw']:7.3f}")
    print(f"{'total':30s} {total['flops']:5d} {total['free']:5d} {total['clocked']:5d} {total['hold']:5d} "
          f"{total['mw']:7.3f} {total['hold_mw']:7.3f}")
    print(f"clock {args.clock}: {cycles_per_s / 1e6:.3f} MHz; free = clock pin at the full rate; clkd = clock pin in "
          f"at least 30% of cycles; hold = clocked and output changing in "
          f"fewer than {args.hold_pct:g}% of cycles")


if __name__ == "__main__":
    main()
