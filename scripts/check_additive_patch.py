#!/usr/bin/env python3
# A bench patch may only add lines to the released benches
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

BENCHES = ("tb/vdec_tb.sv", "tb/vdec_channel_tb.sv")
HUNK = re.compile(r"@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
# Lines that patch would take as the start of a diff in another format, or as a file name
FOREIGN = re.compile(r"(\*\*\*|\+\+\+ |@@|Index:|Prereq:|\d+(,\d+)?[acd]\d+(,\d+)?\s*$)")
GIT_HEADERS = ("old mode", "new mode", "deleted file mode", "new file mode", "copy from", "copy to", "rename from",
               "rename to", "similarity index", "dissimilarity index", "Binary files", "GIT binary patch")


def split_lines(text):
    """Lines with their line ends, as patch counts them."""
    pieces = text.split("\n")
    return [piece + "\n" for piece in pieces[:-1]] + ([pieces[-1]] if pieces[-1] else [])


def read(path):
    with open(path, encoding="utf-8", errors="surrogateescape", newline="") as handle:
        return handle.read()


def counted(number, noun):
    return f"{number} {noun}" + "s" * (number != 1)


def shown(line):
    return line.rstrip("\n")[:100]


class Hunk:
    def __init__(self, bench, patch_line, old_start, old_count):
        self.bench, self.patch_line = bench, patch_line
        self.old_start, self.old_count = old_start, old_count
        # (kind, text, patch line) with kind ' ', '-' or '+'
        self.body = []

    def side(self, kinds):
        return [text for kind, text, _ in self.body if kind in kinds]

    def first_index(self):
        return self.old_start if self.old_count == 0 else self.old_start - 1


def bench_name(name):
    """The repository path of a file header's name, after the first component, or None for /dev/null."""
    name = name.split("\t")[0].rstrip()
    if name == "/dev/null":
        return None
    parts = name.split("/", 1)
    return os.path.normpath(parts[1]) if len(parts) == 2 else name


def section_problem(old, new):
    """What is wrong with a section's file header, or None for one of the benches."""
    if old is None or new is None:
        return f"creates or deletes {old or new}"
    if old != new:
        return f"renames {old} to {new}"
    if old not in BENCHES:
        return f"touches {old}, which is not one of the benches ({', '.join(BENCHES)})"
    return None


def parse(patch, lines):
    """Hunks of each bench, and the problems found in the patch's own form."""
    hunks, problems, seen = [], [], set()
    # A section is OUTSIDE any file, a bench's path, or REFUSED once its header has been reported.
    OUTSIDE, REFUSED = "", "-"
    section = OUTSIDE
    index = 0
    while index < len(lines):
        number = index + 1
        text = lines[index].rstrip("\n")
        if text.startswith("--- ") and index + 1 < len(lines) and lines[index + 1].startswith("+++ "):
            old, new = bench_name(text[4:]), bench_name(lines[index + 1].rstrip("\n")[4:])
            problem = section_problem(old, new)
            if not problem and old in seen:
                problem = f"has a second section for {old}"
            if problem:
                problems.append(f"{patch}:{number}: {problem}")
            section = REFUSED if problem else old
            seen.add(old)
            index += 2
            continue
        match = HUNK.match(text)
        if match:
            old_start, old_count, _, new_count = (int(value) if value is not None else 1 for value in match.groups())
            hunk = Hunk(section, number, old_start, old_count)
            old_left, new_left = old_count, new_count
            index += 1
            while index < len(lines) and (old_left > 0 or new_left > 0 or lines[index].startswith("\\")):
                body = lines[index]
                kind = body[0] if body != "\n" else " "
                if kind == "\\":
                    if hunk.body:
                        last_kind, last_text, last_number = hunk.body[-1]
                        hunk.body[-1] = (last_kind, last_text.rstrip("\n"), last_number)
                    index += 1
                    continue
                if kind not in " -+":
                    break
                old_left -= kind in " -"
                new_left -= kind in " +"
                hunk.body.append((kind, body[1:] if body != "\n" else "\n", index + 1))
                index += 1
            if section == OUTSIDE:
                problems.append(f"{patch}:{number}: hunk without a file header")
            elif section != REFUSED:
                if old_left != 0 or new_left != 0:
                    problems.append(f"{patch}:{number}: hunk holds fewer lines than its header counts")
                else:
                    hunks.append(hunk)
            continue
        if text.startswith("diff --git "):
            names = [bench_name(word) for word in text.split()[2:4]]
            problem = section_problem(*names) if len(names) == 2 else "unreadable diff line"
            if problem:
                problems.append(f"{patch}:{number}: {problem}")
            section = REFUSED if problem else OUTSIDE
        elif text.startswith("diff "):
            section = OUTSIDE
        elif text.startswith(GIT_HEADERS):
            if section != REFUSED:
                problems.append(f"{patch}:{number}: {text[:60]} (only changes of text are allowed)")
        elif text.startswith("index ") and section == OUTSIDE:
            pass
        elif text == "-- " or text == "---" and section == OUTSIDE:
            section = OUTSIDE
        elif section not in (OUTSIDE, REFUSED) or FOREIGN.match(text) or text.startswith(("+", "-")):
            problems.append(f"{patch}:{number}: line outside any hunk: {shown(text)}")
        index += 1
    return hunks, problems


def judge(hunks, released):
    """Problems of each hunk against the released bench, and the bench that the hunks give."""
    problems, results = [], {}
    for bench in BENCHES:
        old = released[bench]
        result, position = [], 0
        for hunk in (hunk for hunk in hunks if hunk.bench == bench):
            start = hunk.first_index()
            expected = hunk.side(" -")
            if start < position:
                problems.append(f"{bench}:{hunk.old_start}: hunk overlaps or precedes the one before it (patch line {hunk.patch_line})")
                continue
            if old[start:start + len(expected)] != expected:
                for offset, text in enumerate(expected):
                    if start + offset >= len(old) or old[start + offset] != text:
                        has = shown(old[start + offset]) if start + offset < len(old) else "(end of file)"
                        problems.append(f"{bench}:{start + offset + 1}: patch does not apply, the bench reads '{has}' "
                                        f"where the patch has '{shown(text)}' (patch line {hunk.patch_line})")
                        break
                continue
            line = start
            for place, (kind, text, patch_line) in enumerate(hunk.body):
                if kind == "-":
                    later = [other for other, _, _ in hunk.body[place + 1:] if other != "-"]
                    verb = "changed" if later[:1] == ["+"] else "removed"
                    problems.append(f"{bench}:{line + 1}: released line {verb} (patch line {patch_line}): {shown(text)}")
                if kind in " -":
                    line += 1
            result += old[position:start] + hunk.side(" +")
            position = start + len(expected)
        results[bench] = result + old[position:]
    return problems, results


def keeps_every_line(old, new):
    """The first released line that the patched bench does not keep in order, or None."""
    at = 0
    for number, line in enumerate(old, 1):
        while at < len(new) and new[at] != line:
            at += 1
        if at == len(new):
            return number
        at += 1
    return None


def apply(patch, released_root, results):
    """Problems found when patch itself applies the patch to a copy of the released benches."""
    problems = []
    with tempfile.TemporaryDirectory(prefix="additive.") as folder:
        for bench in BENCHES:
            os.makedirs(os.path.join(folder, os.path.dirname(bench)), exist_ok=True)
            shutil.copyfile(os.path.join(released_root, bench), os.path.join(folder, bench))
        # No fuzz, so that a hunk lands only where its context stands.
        run = subprocess.run(["patch", "-p1", "-F0", "-N", "--no-backup-if-mismatch", "-r", "-", "-d", folder, "-i",
                              os.path.abspath(patch)], capture_output=True, text=True, env=dict(os.environ, LC_ALL="C"))
        if run.returncode != 0:
            said = " / ".join(line for line in (run.stdout + run.stderr).splitlines() if line.strip())
            return [f"{patch}: does not apply cleanly to the released benches: {said[:400]}"]
        for line in run.stdout.splitlines():
            if "offset" in line or "fuzz" in line:
                problems.append(f"{patch}: does not apply cleanly: {line}")
        found = sorted(os.path.relpath(os.path.join(base, name), folder)
                       for base, _, names in os.walk(folder) for name in names)
        if found != sorted(BENCHES):
            problems.append(f"{patch}: patch left other files: {', '.join(name for name in found if name not in BENCHES)}")
        for bench in BENCHES:
            patched = split_lines(read(os.path.join(folder, bench)))
            old = split_lines(read(os.path.join(released_root, bench)))
            lost = keeps_every_line(old, patched)
            if lost is not None:
                problems.append(f"{bench}:{lost}: released line changed or removed by patch: {shown(old[lost - 1])}")
            elif patched != results[bench]:
                problems.append(f"{bench}: patch applied something that is not in the patch's unified hunks")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Fails on a bench patch that does more than add lines to the released benches.")
    parser.add_argument("patch")
    parser.add_argument("--released", default=".", help="the repository root that holds the released benches")
    arguments = parser.parse_args()

    try:
        lines = split_lines(read(arguments.patch))
        released = {bench: split_lines(read(os.path.join(arguments.released, bench))) for bench in BENCHES}
    except OSError as error:
        print(f"ADDITIVE FAIL: cannot read {error.filename}: {error.strerror}")
        return 1

    hunks, problems = parse(arguments.patch, lines)
    if not hunks and not problems:
        problems.append(f"{arguments.patch}: no hunk for a bench")
    found, results = judge(hunks, released)
    problems += found
    if not problems:
        problems += apply(arguments.patch, arguments.released, results)

    for problem in problems:
        print(problem)
    if problems:
        print(f"ADDITIVE FAIL: {arguments.patch} ({counted(len(problems), 'problem')})")
        return 1
    added = {bench: len(results[bench]) - len(released[bench]) for bench in BENCHES}
    print(f"ADDITIVE PASS: {arguments.patch} adds " + ", ".join(f"{counted(count, 'line')} to {bench}" for bench, count in added.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
