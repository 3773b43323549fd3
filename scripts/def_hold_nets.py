#!/usr/bin/env python3
# ============================================================================
# def_hold_nets.py : routed nets held as special wiring
# ============================================================================

import argparse
import re
import time

from def_nets import (DefError, Design, coordinates, fail, join_entry, read_names, read_tech, split_entry,
                      wiring_statements)


# The DEF reader takes a special RECT only with an even width or height, so
# an odd by odd patch becomes two overlapping ones one unit narrower
def even_rects(left, bottom, right, top):
    width, height = right - left, top - bottom
    if width % 2 == 0 or height % 2 == 0:
        return [(left, bottom, right, top)]
    if width > 1:
        return [(left, bottom, right - 1, top), (left + 1, bottom, right, top)]
    if height > 1:
        return [(left, bottom, right, top - 1), (left, bottom + 1, right, top)]
    raise DefError(f"RECT ( {left} {bottom} ) ( {right} {top} ) is one unit square")


# Regular wiring extends a segment by half its width at each end unless the
# point gives its own extension. Special wiring is written with every
# extension spelled out, so that no reader default applies.
def special_wiring(name, wiring, widths):
    paths = []
    rects = []
    for statement in wiring_statements(wiring):
        kind, layer = statement[0]
        if kind != "word" or layer not in widths:
            raise DefError(f"net {name}: wiring on unknown layer {layer}")
        width = widths[layer]
        previous = None
        previous_extension = None
        index = 1
        while index < len(statement):
            kind, token = statement[index]
            if kind == "point":
                point, extension = coordinates(token, previous)
                if extension is None:
                    extension = width // 2
                if previous is not None:
                    paths.append(f"{layer} {width} ( {previous[0]} {previous[1]} {previous_extension} ) "
                                 f"( {point[0]} {point[1]} {extension} )")
                previous, previous_extension = point, extension
            elif token == "RECT":
                index += 1
                if index >= len(statement) or statement[index][0] != "point" or previous is None:
                    raise DefError(f"net {name}: RECT without a point and offsets")
                offsets = [int(value) for value in statement[index][1].split()]
                if len(offsets) != 4:
                    raise DefError(f"net {name}: RECT ( {statement[index][1]} )")
                x, y = previous
                rects.extend(f"{layer} ( {left} {bottom} ) ( {right} {top} )" for left, bottom, right, top in
                             even_rects(x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "+"):
                # SG13G2 has no coloured masks, and the router writes no tapers
                raise DefError(f"net {name}: {token} in its wiring is not handled")
            else:
                if previous is None:
                    raise DefError(f"net {name}: via {token} without a point")
                paths.append(f"{layer} 0 ( {previous[0]} {previous[1]} ) {token}")
            index += 1
    if not paths and not rects:
        raise DefError(f"net {name}: wiring without shapes")
    lines = []
    if paths:
        lines.append(f"+ ROUTED {paths[0]}")
        lines.extend(f"  NEW {path}" for path in paths[1:])
    lines.extend(f"+ RECT {rect}" for rect in rects)
    return "\n      ".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout before the route")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--route", required=True, help="nets to route, one a line")
    parser.add_argument("--release", help="nets that keep regular wiring, which the router may move")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    begin = time.time()
    try:
        design = Design(args.def_file)
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design.text, re.M).group(1))
        widths, vias = read_tech(args.tech_lef, units)
        route = set(read_names(args.route))
        missing = sorted(route - set(design.nets.entries))
        if missing:
            raise DefError(f"{len(missing)} nets to route are not in {args.def_file}: {', '.join(missing[:3])}")
        release = set(read_names(args.release, empty=True)) if args.release else set()
        clashes = sorted(set(design.nets.entries) & set(design.special.entries))
        if clashes:
            raise DefError(f"nets in both net sections: {', '.join(clashes[:3])}")

        held = 0
        segments = 0
        for name in list(design.nets.entries):
            head, wiring = split_entry(design.nets.entries[name])
            if name in route:
                if wiring:
                    raise DefError(f"net {name} is to be routed but has wiring")
                continue
            if not wiring or name in release:
                continue
            special = special_wiring(name, wiring, widths)
            segments += special.count("\n") + 1
            design.special.entries[name] = join_entry(head, special)
            del design.nets.entries[name]
            held += 1
        design.write(args.out)
    except DefError as error:
        fail("def_hold_nets", str(error))
    print(f"def_hold_nets: {held} nets held as special wiring ({segments} shapes), "
          f"{len(design.nets.entries)} regular nets left, {len(route)} to route, {len(release)} released, "
          f"{time.time() - begin:.0f} s")


if __name__ == "__main__":
    main()
