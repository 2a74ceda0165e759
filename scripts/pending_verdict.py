#!/usr/bin/env python3
# PASS, OPEN or FAIL of one project check, from its exit status and log, against tb/pending

import argparse
import re
import sys

RESULT = re.compile(r"^(pass|FAIL) (\S+): ")
CLOSING = re.compile(r"^.+: (\d+) of (\d+) results failed$")


def pending_rows(path, check):
    rows = {}
    whole = False
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if not fields:
                continue
            key = fields[0]
            if key == check:
                whole = True
            elif key.startswith(check + "/"):
                rows[key[len(check) + 1:]] = fields[1].strip() if len(fields) > 1 else ""
    return rows, whole


def read_results(log):
    results = {}
    closings = []
    duplicates = []
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = RESULT.match(line)
            if match:
                if match.group(2) in results:
                    duplicates.append(match.group(2))
                results[match.group(2)] = match.group(1) == "pass"
                continue
            match = CLOSING.match(line)
            if match:
                closings.append((int(match.group(1)), int(match.group(2))))
    return results, closings, duplicates


# A check that tb/pending may list prints "pass KEY: text" or "FAIL KEY: text" for each result
# and closes with "...: F of N results failed", and a row CHECK/KEY waives that one result. The
# check is open only when it reached its closing count, every failing key is listed and every
# listed key failed.
def verdict(check, status, log, pending):
    try:
        rows, whole = pending_rows(pending, check)
    except OSError as error:
        return "FAIL", f"cannot read {pending}: {error}"
    try:
        results, closings, duplicates = read_results(log)
    except OSError as error:
        return "FAIL", f"cannot read the log: {error}"
    failing = sorted(key for key, passed in results.items() if not passed)

    # a row whose result did not fail in a whole run is out of date, and its record is no longer true
    stale = sorted(key for key in rows if results.get(key, True))
    stale_reason = f"tb/pending lists {', '.join(check + '/' + key for key in stale)}, which did not fail"
    if status == 0:
        return ("FAIL", stale_reason) if stale else ("PASS", "")
    hint = f"; the row {check} names no result, list {check}/KEY" if whole else ""
    if not results and not closings:
        return "FAIL", f"exit {status}, no keyed results{hint}"
    if len(closings) != 1:
        return "FAIL", f"exit {status}, {len(closings)} closing counts, the check did not run to its end"
    failed, total = closings[0]
    if duplicates:
        return "FAIL", f"keys printed twice: {', '.join(sorted(set(duplicates)))}"
    if failed != len(failing) or total != len(results):
        return "FAIL", (f"closing count {failed} of {total} failed, but {len(failing)} of {len(results)} "
                        "result lines failed")
    if not failing:
        return "FAIL", f"exit {status} with every result passed"
    unlisted = [key for key in failing if key not in rows]
    if unlisted:
        return "FAIL", f"not in tb/pending: {', '.join(check + '/' + key for key in unlisted)}{hint}"
    if stale:
        return "FAIL", stale_reason
    return "OPEN", ", ".join(f"{check}/{key}" for key in failing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("check", help="make target, the first part of its rows' keys")
    parser.add_argument("status", type=int, help="the check's exit status")
    parser.add_argument("log")
    arguments = parser.parse_args()

    word, reason = verdict(arguments.check, arguments.status, arguments.log, arguments.pending)
    print(f"{word}{': ' + reason if reason else ''}")
    return 1 if word == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
