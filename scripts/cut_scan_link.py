#!/usr/bin/env python3
"""Copy of a netlist with one scan chain link cut, as a bad input for the scan shift check."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: cut_scan_link.py NETLIST COPY INDEX")
        return 2
    source, copy, index = sys.argv[1], sys.argv[2], int(sys.argv[3])
    text = open(source).read()
    links = [match for match in re.finditer(r"\.SCD\(([^()]+)\)", text) if not match.group(1).strip().startswith("1'b")]
    if index >= len(links):
        print(f"{source} has only {len(links)} scan links")
        return 2
    link = links[index]
    owner = text.rfind(";", 0, link.start())
    name = text[owner + 1:link.start()].split("(")[0].split()[-1]
    # the flop's scan input is tied low, so the flops behind it shift zeros
    open(copy, "w").write(text[:link.start()] + ".SCD(1'b0)" + text[link.end():])
    print(f"scan link {index} cut: {name} takes 1'b0 in place of {link.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
