#!/usr/bin/env python3
# Pins of two abstracts of one cell compared in name, layer and rectangle
import argparse
import sys

from check_abstract import SUPPLY, Unreadable, micron, read_lef

SHOWN = 10


def one_macro(path, cell):
    lef = read_lef(path)
    macros = [macro for macro in lef["macros"] if cell is None or macro["name"] == cell]
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros{'' if cell is None else ' named ' + cell}, one expected")
    return lef["dbu"], macros[0]


def shapes(pin):
    return sorted((layer, (box.left, box.bottom, box.right, box.top))
                  for layer, boxes in pin["shapes"].items() for box in boxes)


def describe(items, dbu):
    return ", ".join(f"{layer} ({' '.join(micron(value / dbu) for value in box)})" for layer, box in items)


def compare(name, first, second, dbu):
    """The difference of one pin in both abstracts as text, or None, and the move of a pin that
    has one rectangle on the same layer in both."""
    if first["use"] != second["use"]:
        return f"{name}: USE {first['use']} against {second['use']}", None
    old, new = shapes(first), shapes(second)
    if old == new:
        return None, None
    if len(old) == 1 and len(new) == 1 and old[0][0] == new[0][0]:
        (layer, a), (_, b) = old[0], new[0]
        shift = ((b[0] + b[2] - a[0] - a[2]) / 2 / dbu, (b[1] + b[3] - a[1] - a[3]) / 2 / dbu)
        size = (a[2] - a[0] == b[2] - b[0]) and (a[3] - a[1] == b[3] - b[1])
        text = (f"{name}: {describe(old, dbu)} against {describe(new, dbu)}, moved by "
                f"({micron(shift[0])}, {micron(shift[1])}) um{'' if size else ', resized'}")
        return text, max(abs(shift[0]), abs(shift[1]))
    only_first = [item for item in old if item not in new]
    only_second = [item for item in new if item not in old]
    text = (f"{name}: {len(old)} against {len(new)} rectangles, {len(only_first)} only in the first, "
            f"{len(only_second)} only in the second")
    if only_first:
        text += f", first only there {describe(only_first[:1], dbu)}"
    if only_second:
        text += f", second only there {describe(only_second[:1], dbu)}"
    return text, None


def main():
    parser = argparse.ArgumentParser(description="Compares the pins of two abstracts of one cell.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--cell", help="the macro to compare, where a file holds more than one")
    parser.add_argument("--shown", type=int, default=SHOWN, help="differences printed of each kind")
    arguments = parser.parse_args()

    try:
        first_dbu, first = one_macro(arguments.first, arguments.cell)
        second_dbu, second = one_macro(arguments.second, arguments.cell)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"PINS UNREADABLE: {error}")
        return 2
    if first_dbu != second_dbu:
        print(f"PINS UNREADABLE: {first_dbu} against {second_dbu} database units a micron")
        return 2
    dbu = first_dbu
    if first["name"] != second["name"]:
        print(f"PINS UNREADABLE: macro {first['name']} against {second['name']}")
        return 2

    print(f"first  {arguments.first}: {first['name']}, {len(first['pins'])} pins")
    print(f"second {arguments.second}: {second['name']}, {len(second['pins'])} pins")
    size_differs = first.get("size") != second.get("size")
    if size_differs:
        print(f"size differs: {first.get('size')} against {second.get('size')} dbu")

    # signal and supply pins counted apart, each by its use in the first abstract where it is in both
    differing = 0
    kinds = {"signal": lambda pin: pin["use"] not in SUPPLY, "supply": lambda pin: pin["use"] in SUPPLY}
    for kind, belongs in kinds.items():
        names_first = {name for name, pin in first["pins"].items() if belongs(pin)}
        names_second = {name for name, pin in second["pins"].items() if belongs(pin)}
        both = sorted(name for name in set(first["pins"]) & set(second["pins"]) if belongs(first["pins"][name]))
        only_first = sorted(names_first - set(second["pins"]))
        only_second = sorted(names_second - set(first["pins"]))
        texts = []
        moves = []
        for name in both:
            text, move = compare(name, first["pins"][name], second["pins"][name], dbu)
            if text:
                texts.append(text)
            if move is not None:
                moves.append((move, name))
        differing += len(texts) + len(only_first) + len(only_second)
        print(f"{kind} pins: {len(both)} in both, {len(texts)} differ, {len(only_first)} only in the first, "
              f"{len(only_second)} only in the second")
        if moves:
            largest, name = max(moves)
            print(f"  {len(moves)} moved on their layer, the largest {micron(largest)} um ({name})")
        for label, names in (("only in the first", only_first), ("only in the second", only_second)):
            if names:
                more = f" and {len(names) - arguments.shown} more" if len(names) > arguments.shown else ""
                print(f"  {label}: {' '.join(names[:arguments.shown])}{more}")
        for text in texts[:arguments.shown]:
            print(f"  {text}")
        if len(texts) > arguments.shown:
            print(f"  and {len(texts) - arguments.shown} more")

    if differing or size_differs:
        print(f"PINS DIFFER: {differing} pin{'' if differing == 1 else 's'}{', and the size' if size_differs else ''}")
        return 1
    print("PINS EQUAL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
