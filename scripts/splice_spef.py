#!/usr/bin/env python3
"""Joins two extractions of one level by net: the clock nets from one, every other net from the other."""

import argparse
import re
import sys

HEADER_KEYS = ('*SPEF', '*DESIGN', '*DATE', '*VENDOR', '*PROGRAM', '*VERSION', '*DESIGN_FLOW', '*DIVIDER',
               '*DELIMITER', '*BUS_DELIMITER', '*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT')
NUMBER = r'-?[0-9.]+(?:[eE][-+]?[0-9]+)?'
NODE = r'\S+'
SECTION_LINES = {
    '*CONN': re.compile(rf'^\*[PI] {NODE} [IOB](?: \*C {NUMBER} {NUMBER})?(?: \*L {NUMBER})?(?: \*D \S+)?$'),
    '*CAP': re.compile(rf'^\d+ {NODE}(?: {NODE})? {NUMBER}$'),
    '*RES': re.compile(rf'^\d+ {NODE} {NODE} {NUMBER}$'),
}


class SpefError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def read_spef(path):
    """Header lines, name map and each net's lines, in file order."""
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        raise SpefError(f'{path}: {error.strerror}')
    header = []
    names = {}
    nets = {}
    order = []
    part = 'header'
    net = None
    section = None
    for number, raw in enumerate(lines, 1):
        line = raw.rstrip()
        where = f'{path}:{number}'

        # one net, from *D_NET to *END
        if net is not None:
            nets[net].append(line)
            if line == '*END':
                net = None
            elif line in SECTION_LINES:
                section = line
            elif section is None or not SECTION_LINES[section].match(line):
                raise SpefError(f'{where}: unparsed line in net {net}: {line[:80]}')
            continue
        if line.startswith('*D_NET'):
            match = re.match(rf'^\*D_NET (\S+) {NUMBER}$', line)
            if not match:
                raise SpefError(f'{where}: unparsed net line: {line[:80]}')
            net = match.group(1)
            if net in nets:
                raise SpefError(f'{where}: net {net} appears twice')
            nets[net] = [line]
            order.append(net)
            section = None
            part = 'nets'
            continue

        # header, name map and ports
        if not line:
            pass
        elif part == 'nets':
            raise SpefError(f'{where}: unparsed line between nets: {line[:80]}')
        elif line == '*NAME_MAP':
            part = 'names'
        elif line == '*PORTS':
            part = 'ports'
        elif part == 'header':
            if not line.startswith(HEADER_KEYS):
                raise SpefError(f'{where}: unparsed header line: {line[:80]}')
        elif part == 'names':
            match = re.match(r'^(\*\d+) (\S+)$', line)
            if not match:
                raise SpefError(f'{where}: unparsed name map line: {line[:80]}')
            names[match.group(1)] = match.group(2)
        elif not re.match(rf'^\S+ [IOB](?: \*C {NUMBER} {NUMBER})?(?: \*L {NUMBER})?$', line):
            raise SpefError(f'{where}: unparsed port line: {line[:80]}')
        if part != 'nets':
            header.append(line)
    if net is not None:
        raise SpefError(f'{path}: net {net} has no *END')
    if not nets:
        raise SpefError(f'{path}: no nets')
    return header, names, nets, order


def read_clock_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SpefError(f'{path}: {error.strerror}')
    names = []
    for number, line in enumerate(text.split('\n'), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        if len(line.split()) != 1:
            raise SpefError(f'{path}:{number}: not one net name: {line[:80]}')
        names.append(line)
    if not names:
        raise SpefError(f'{path}: no clock nets')
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--filled', required=True, help='extraction with the metal fill')
    parser.add_argument('--bare', required=True, help='extraction without the metal fill')
    parser.add_argument('--clock-nets', required=True, help='one clock net name a line')
    parser.add_argument('--clock-from', required=True, choices=('filled', 'bare'))
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        filled = read_spef(args.filled)
        bare = read_spef(args.bare)
        clock_names = read_clock_nets(args.clock_nets)

        # Both must come from one DEF, so that every node name means the same in both.
        strip = lambda header: [line for line in header if not line.startswith('*DATE')]
        if strip(filled[0]) != strip(bare[0]):
            raise SpefError(f'{args.filled} and {args.bare} differ in header, name map or ports')
        index = {}
        for key, name in filled[1].items():
            if key in filled[2]:
                index.setdefault(unescape(name), []).append(key)
        clock_keys = set()
        for name in clock_names:
            keys = index.get(unescape(name), [])
            if len(keys) > 1:
                raise SpefError(f'clock net {name} matches {len(keys)} nets')
            key = keys[0] if keys else name
            for source, path in ((filled, args.filled), (bare, args.bare)):
                if key not in source[2]:
                    raise SpefError(f'clock net {name} has no parasitics in {path}')
            clock_keys.add(key)

        if set(filled[2]) != set(bare[2]):
            only = sorted(set(filled[2]) ^ set(bare[2]))
            raise SpefError(f'{args.filled} and {args.bare} hold other nets, {len(only)} in one only ({only[0]})')
    except SpefError as error:
        print(f'splice_spef: ERROR: {error}', file=sys.stderr)
        return 1

    clock_source, data_source = (filled, bare) if args.clock_from == 'filled' else (bare, filled)
    with open(args.out, 'w') as out:
        out.write('\n'.join(filled[0]) + '\n\n')
        for key in filled[3]:
            source = clock_source if key in clock_keys else data_source
            out.write('\n'.join(source[2][key]) + '\n\n')

    data_side = 'bare' if args.clock_from == 'filled' else 'filled'
    print(f'splice_spef: {args.out}, {len(clock_keys)} clock nets from the {args.clock_from} extraction, '
          f'{len(filled[3]) - len(clock_keys)} other nets from the {data_side} one')
    return 0


if __name__ == '__main__':
    sys.exit(main())
