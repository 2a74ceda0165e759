#!/usr/bin/env python3
"""Slack of the top through the partition's timing views, beside the flat run, by instance and port group."""

import argparse
import sys

from flat_timing_table import INSTANCES, ResultError, cell, read_result

GROUPS = ["adc", "pix", "cfg", "bist", "rst", "scan"]
COMPARED = [("slow", "setup"), ("slow", "hold"), ("fast", "hold")]
VIEW_ONLY = [("typ", "setup"), ("typ", "hold")]


def runs_of(items):
    runs = {}
    for item in items:
        key, _, path = item.partition("=")
        mode, _, corner = key.partition(":")
        result = read_result(path)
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--view", nargs="+", required=True, help="MODE:CORNER=FILE of the top timed with the views")
    parser.add_argument("--flat", nargs="+", required=True, help="MODE:CORNER=FILE of the flat run")
    arguments = parser.parse_args()

    try:
        view_runs = runs_of(arguments.view)
        flat_runs = runs_of(arguments.flat)
        modes = sorted({mode for mode, _ in view_runs}, key=lambda mode: (mode != "func", mode))
        text = ["The top timed alone through the partition's timing views (view) and flat with the partition's",
                "netlist and parasitics (flat), worst slack in ns with 5% OCV. A positive view - flat means that",
                "the view reads the group better than the flat run does.", ""]
        for (mode, corner), result in sorted(view_runs.items()):
            text.append(f"view, {mode} at {corner}: {result['run'].get('partition_lib')} with {result['run'].get('top_spef')}")
        for (mode, corner), result in sorted(flat_runs.items()):
            run = result["run"]
            text.append(f"flat, {mode} at {corner}: {run.get('partition_spef')} in each instance with {run.get('top_spef')}")

        summary = {}
        for mode in modes:
            text.append("")
            header = f"{'mode ' + mode:<10} {'group':<6}"
            for corner, check in COMPARED:
                header += f" | {check + ' ' + corner + ': view':>17} {'flat':>8} {'diff':>8}"
            header += " | " + " ".join(f"{check + ' ' + corner:>10}" for corner, check in VIEW_ONLY)
            text.append(header)
            text.append("-" * len(header))
            for instance in INSTANCES:
                for group in GROUPS:
                    row = f"{instance if group == GROUPS[0] else '':<10} {group:<6}"
                    for corner, check in COMPARED:
                        view = slack(view_runs, mode, corner, instance, group, check)
                        flat = slack(flat_runs, mode, corner, instance, group, check)
                        gap = difference(view, flat)
                        row += f" | {cell(view):>17} {cell(flat):>8} {cell(gap):>8}"
                        entry = summary.setdefault((mode, group, corner, check), [None, None, None])
                        for index, value in enumerate((view, flat, gap)):
                            if value is not None:
                                entry[index] = value if entry[index] is None else (
                                    max(entry[index], value) if index == 2 else min(entry[index], value))
                    row += " | " + " ".join(f"{cell(slack(view_runs, mode, corner, instance, group, check)):>10}"
                                           for corner, check in VIEW_ONLY)
                    text.append(row)

        text.append("")
        text.append("Worst slack over the four instances, and the largest view - flat of any instance")
        for mode in modes:
            text.append("")
            header = f"{'mode ' + mode:<10} {'group':<6}"
            for corner, check in COMPARED:
                header += f" | {check + ' ' + corner + ': view':>17} {'flat':>8} {'most':>8}"
            text.append(header)
            text.append("-" * len(header))
            for group in GROUPS:
                row = f"{'':<10} {group:<6}"
                for corner, check in COMPARED:
                    view, flat, gap = summary[(mode, group, corner, check)]
                    row += f" | {cell(view):>17} {cell(flat):>8} {cell(gap):>8}"
                text.append(row)
    except (ResultError, ValueError) as error:
        print(f"MODEL TIMING ERROR: {error}")
        return 2

    with open(arguments.table, "w") as table:
        table.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
