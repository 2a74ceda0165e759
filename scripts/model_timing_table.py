#!/usr/bin/env python3
"""Slack of the top through the partition's timing views, beside the flat run, by instance and port group."""

import argparse
import sys

from flat_timing_table import INSTANCES, ResultError, cell, words

GROUPS = ["adc", "pix", "cfg", "bist", "rst", "scan"]
COMPARED = [("slow", "setup"), ("slow", "hold"), ("fast", "hold")]
VIEW_ONLY = [("typ", "setup"), ("typ", "hold")]


def read_result(path, block):
    try:
        with open(path) as source:
            lines = [words(line) for line in source if line.strip()]
    except OSError as error:
        raise ResultError(f"{path}: {error.strerror}")
    if not lines or lines[0][0] != "run":
        raise ResultError(f"{path}: no run line")
    run = dict(zip(lines[0][1::2], lines[0][2::2]))
    if run.get("block") != block:
        raise ResultError(f"{path}: holds a {run.get('block')} run, not a {block} run")
    result = {"run": run, "slack": {}, "reference": {}, "own": {}, "annotation": None}
    for line in lines[1:]:
        kind = line[0]
        if kind == "slack" and len(line) == 5:
            owner, group, check, value = line[1:]
            result["slack"][(owner, group, check)] = None if value == "none" else float(value)
        elif kind in ("reference", "own") and len(line) == 5:
            result[kind][line[1]] = (line[2], float(line[3]), float(line[4]))
        elif kind == "annotation" and len(line) == 7:
            result["annotation"] = (int(line[2]), int(line[4]), int(line[6]))
        else:
            raise ResultError(f"{path}: unread line: {' '.join(line)}")
    if result["annotation"] is None:
        raise ResultError(f"{path}: no annotation line")
    if not result["reference"]:
        raise ResultError(f"{path}: no reference register")
    return result


def runs_of(items, block):
    runs = {}
    for item in items:
        key, _, path = item.partition("=")
        mode, _, corner = key.partition(":")
        result = read_result(path, block)
        if result["run"].get("mode") != mode or result["run"].get("corner") != corner:
            raise ResultError(f"{path}: holds {result['run'].get('mode')} at {result['run'].get('corner')}, not {mode} at {corner}")
        runs[(mode, corner)] = result
    return runs


def slack(runs, mode, corner, owner, group, check):
    result = runs.get((mode, corner))
    if result is None:
        raise ResultError(f"no run of {mode} at {corner}")
    key = (owner, group, check)
    if key not in result["slack"]:
        raise ResultError(f"no {check} slack of {owner} {group} in {mode} at {corner}")
    return result["slack"][key]


def difference(view, flat):
    return None if view is None or flat is None else view - flat


def latency(early, late):
    return f"{early:.3f} .. {late:.3f} ns"


def references(view_runs, flat_runs):
    """Lines naming the register that each pair of runs counts the port budgets from; both runs of a
    pair must count from the same one."""
    text = []
    for (mode, corner), view in sorted(view_runs.items()):
        flat = flat_runs.get((mode, corner))
        for clock, (name, early, late) in sorted(view["reference"].items()):
            if flat is None:
                text.append(f"{mode} at {corner}, {clock}: {name}, {latency(early, late)} (view only)")
                continue
            if clock not in flat["reference"]:
                raise ResultError(f"{mode} at {corner}: the flat run names no reference register of {clock}")
            flat_name, flat_early, flat_late = flat["reference"][clock]
            if flat_name != name:
                raise ResultError(f"{mode} at {corner}: the view run counts {clock} from {name}, the flat run counts from {flat_name}")
            text.append(f"{mode} at {corner}, {clock}: {name}, view {latency(early, late)}, flat {latency(flat_early, flat_late)}")
            if clock not in flat["own"]:
                raise ResultError(f"{mode} at {corner}: the flat run names no register of its own for {clock}")
            own_name, own_early, own_late = flat["own"][clock]
            if own_name != name:
                text.append(f"    the flat layout's own: {own_name}, {latency(own_early, own_late)}, "
                            f"{own_early - flat_early:+.3f} .. {own_late - flat_late:+.3f} ns from it")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns that view - flat may reach either way")
    parser.add_argument("--view", nargs="+", required=True, help="MODE:CORNER=FILE of the top timed with the views")
    parser.add_argument("--flat", nargs="+", required=True, help="MODE:CORNER=FILE of the flat run")
    arguments = parser.parse_args()

    misses = []
    try:
        view_runs = runs_of(arguments.view, "view")
        flat_runs = runs_of(arguments.flat, "flat")
        modes = sorted({mode for mode, _ in view_runs}, key=lambda mode: (mode != "func", mode))
        text = ["The top timed alone through the partition's timing views (view) and flat with the partition's",
                "netlist and parasitics (flat), worst slack in ns with 5% OCV. A positive view - flat means that",
                "the view reads the group better than the flat run does.", ""]
        for (mode, corner), result in sorted(view_runs.items()):
            text.append(f"view, {mode} at {corner}: {result['run'].get('partition_lib')} with {result['run'].get('top_spef')}")
        for (mode, corner), result in sorted(flat_runs.items()):
            run = result["run"]
            text.append(f"flat, {mode} at {corner}: {run.get('partition_spef')} in each instance with {run.get('top_spef')}")

        text += ["", "The port budgets count from the register nearest the mean clock arrival. The view run finds it",
                 "among the top's own registers, and the flat run counts from the same register. The register that",
                 "the flat layout finds among all of its registers is given where it differs.", ""]
        text += references(view_runs, flat_runs)

        summary = {}
        unconstrained = {}
        for mode in modes:
            active = []
            for group in GROUPS:
                values = [slack(view_runs, mode, corner, instance, group, check)
                          for instance in INSTANCES for corner, check in COMPARED + VIEW_ONLY]
                values += [slack(flat_runs, mode, corner, instance, group, check)
                           for instance in INSTANCES for corner, check in COMPARED]
                if any(value is not None for value in values):
                    active.append(group)
                else:
                    unconstrained.setdefault(mode, []).append(group)

            text.append("")
            header = f"{'mode ' + mode:<10} {'group':<6}"
            for corner, check in COMPARED:
                header += f" | {check + ' ' + corner + ': view':>17} {'flat':>8} {'diff':>8}"
            header += " | " + " ".join(f"{check + ' ' + corner:>10}" for corner, check in VIEW_ONLY)
            text.append(header)
            text.append("-" * len(header))
            for instance in INSTANCES:
                for group in active:
                    row = f"{instance if group == active[0] else '':<10} {group:<6}"
                    for corner, check in COMPARED:
                        view = slack(view_runs, mode, corner, instance, group, check)
                        flat = slack(flat_runs, mode, corner, instance, group, check)
                        gap = difference(view, flat)
                        row += f" | {cell(view):>17} {cell(flat):>8} {cell(gap):>8}"
                        if (view is None) != (flat is None):
                            misses.append(f"miss: {mode} {group} {check} at {corner}: {instance} has a path in the "
                                          f"{'view' if flat is None else 'flat'} run only")
                        elif gap is not None and abs(gap) > arguments.tolerance:
                            misses.append(f"miss: {mode} {group} {check} at {corner}: {instance} view {view:.3f} flat "
                                          f"{flat:.3f}, {gap:+.3f} ns")
                        entry = summary.setdefault((mode, group, corner, check), [None, None, None])
                        for index, value in enumerate((view, flat)):
                            if value is not None:
                                entry[index] = value if entry[index] is None else min(entry[index], value)
                        if gap is not None and (entry[2] is None or abs(gap) > abs(entry[2])):
                            entry[2] = gap
                    row += " | " + " ".join(f"{cell(slack(view_runs, mode, corner, instance, group, check)):>10}"
                                           for corner, check in VIEW_ONLY)
                    text.append(row)
            if mode in unconstrained:
                text.append(f"No path is constrained in {mode} mode through {', '.join(unconstrained[mode])}.")

        text.append("")
        text.append("Worst slack over the four instances, and the view - flat of any instance that lies farthest from 0")
        for mode in modes:
            text.append("")
            header = f"{'mode ' + mode:<10} {'group':<6}"
            for corner, check in COMPARED:
                header += f" | {check + ' ' + corner + ': view':>17} {'flat':>8} {'most':>8}"
            text.append(header)
            text.append("-" * len(header))
            for group in GROUPS:
                if group in unconstrained.get(mode, []):
                    continue
                row = f"{'':<10} {group:<6}"
                for corner, check in COMPARED:
                    view, flat, gap = summary[(mode, group, corner, check)]
                    row += f" | {cell(view):>17} {cell(flat):>8} {cell(gap):>8}"
                text.append(row)
    except (ResultError, ValueError) as error:
        print(f"MODEL TIMING ERROR: {error}")
        return 2

    text.append("")
    text += misses
    if misses:
        text.append(f"MODEL TIMING FAIL: {len(misses)} comparison(s) read more than {arguments.tolerance:.3f} ns apart, "
                    "or in one run only")
    else:
        text.append(f"MODEL TIMING PASS: view - flat within {arguments.tolerance:.3f} ns either way on every compared group")
    with open(arguments.table, "w") as table:
        table.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
