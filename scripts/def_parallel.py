#!/usr/bin/env python3
# ============================================================================
# def_parallel.py : wires running beside a net in a routed DEF
# ============================================================================

import argparse

from def_nets import DefError, Section, coordinates, fail, split_entry, wiring_statements

TOOL = "def_parallel"


def segments(wiring):
    """Straight segments (layer, x1, y1, x2, y2) of a net's regular wiring."""
    found = []
    for statement in wiring_statements(wiring):
        layer = statement[0][1]
        previous = None
        after_rect = False
        for kind, token in statement[1:]:
            if kind == "word":
                after_rect = token == "RECT"
                continue
            if after_rect:
                after_rect = False
                continue
            point, _ = coordinates(token, previous)
            if previous is not None and point != previous:
                found.append((layer, *previous, *point))
            previous = point
    return found


def read_wires(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(TOOL, f"cannot read {path}: {error.strerror}")
    units = None
    for line in text.splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            break
    if units is None:
        fail(TOOL, f"{path} has no UNITS DISTANCE MICRONS")
    try:
        section = Section(text, "NETS")
        wires = {name: segments(split_entry(entry)[1]) if "+ ROUTED" in entry else []
                 for name, entry in section.entries.items()}
    except DefError as error:
        fail(TOOL, f"{path}: {error}")
    return wires, units


def side_by_side(first, second, reach):
    """Same-layer runs of two nets whose centre lines lie within reach, as (layer, spacing, length)."""
    runs = []
    for layer, ax1, ay1, ax2, ay2 in first:
        for other, bx1, by1, bx2, by2 in second:
            if layer != other:
                continue
            if ay1 == ay2 and by1 == by2:
                spacing = abs(ay1 - by1)
                low, high = max(min(ax1, ax2), min(bx1, bx2)), min(max(ax1, ax2), max(bx1, bx2))
            elif ax1 == ax2 and bx1 == bx2:
                spacing = abs(ax1 - bx1)
                low, high = max(min(ay1, ay2), min(by1, by2)), min(max(ay1, ay2), max(by1, by2))
            else:
                continue
            if 0 < spacing <= reach and high > low:
                runs.append((layer, spacing, high - low))
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--net", required=True, help="net whose neighbours are listed")
    parser.add_argument("--with", dest="others", action="append", default=[],
                        help="neighbour to measure, repeatable; every net if none is given")
    parser.add_argument("--reach", type=float, default=1.0, help="largest spacing of centre lines, um")
    parser.add_argument("--min-length", type=float, default=5.0, help="shortest run listed, um")
    args = parser.parse_args()

    wires, units = read_wires(args.def_file)
    missing = [name for name in [args.net] + args.others if name not in wires]
    if missing:
        fail(TOOL, f"net {', '.join(missing)} not in {args.def_file}")
    if not wires[args.net]:
        fail(TOOL, f"net {args.net} has no wiring in {args.def_file}")

    rows = []
    reach = round(args.reach * units)
    for name in args.others or [name for name in wires if name != args.net]:
        lengths = {}
        for layer, spacing, length in side_by_side(wires[args.net], wires[name], reach):
            key = (layer, spacing / units)
            lengths[key] = lengths.get(key, 0.0) + length / units
        total = sum(lengths.values())
        if total >= args.min_length or name in args.others:
            detail = ", ".join(f"{layer} {length:.1f} at {spacing:.3f}" for (layer, spacing), length in sorted(lengths.items()))
            rows.append((total, name, detail))

    print(f"# def_parallel {args.net}, centre lines within {args.reach} um")
    print(f"{'net':40} {'um':>8}  runs (layer, um at spacing um)")
    for total, name, detail in sorted(rows, key=lambda row: (-row[0], row[1])):
        print(f"{name:40} {total:8.1f}  {detail}")
    print("# end")


if __name__ == "__main__":
    main()
