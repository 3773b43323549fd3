#!/usr/bin/env python3
# ============================================================================
# def_hold_release.py : held nets that shut in the pins to route
# ============================================================================

import argparse
import re
import time
from collections import defaultdict

from def_nets import DefError, Design, fail, read_names, read_tech, split_entry, wiring_rects

BUCKET = 5000


def read_pins(path):
    pins = {}
    try:
        for line in open(path):
            words = line.split()
            if len(words) != 5:
                raise DefError(f"{path}: unparsed line: {line.strip()}")
            pins[words[0]] = tuple(int(value) for value in words[1:])
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout before the route")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--route", required=True, help="nets to route, one a line")
    parser.add_argument("--pins", required=True, help="pin boxes of the nets to route")
    parser.add_argument("--closed", required=True, help="pins that the route found closed, one a line")
    parser.add_argument("--release", required=True, help="released nets, read and extended")
    parser.add_argument("--layers", nargs="+", default=["Metal1", "Via1", "Metal2"])
    parser.add_argument("--margins", type=float, nargs="+", default=[0.0, 0.1, 0.2, 0.3, 0.5],
                        help="um around each pin, tried from the smallest")
    args = parser.parse_args()

    begin = time.time()
    try:
        design = Design(args.def_file)
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design.text, re.M).group(1))
        widths, vias = read_tech(args.tech_lef, units)
        route = set(read_names(args.route))
        released = read_names(args.release, empty=True)
        pins = read_pins(args.pins)
        names = read_names(args.closed)
        unknown = [name for name in names if name not in pins]
        if unknown:
            raise DefError(f"pins not among those to route: {', '.join(unknown[:3])}")

        # Each pin releases the held nets nearest to it, so that a wire that
        # crosses the pin goes before one that only passes close by
        margins = [round(margin * units) for margin in sorted(args.margins)]
        reach = margins[-1]
        boxes = defaultdict(list)
        for name in names:
            left, bottom, right, top = pins[name]
            for column in range((left - reach) // BUCKET, (right + reach) // BUCKET + 1):
                for row in range((bottom - reach) // BUCKET, (top + reach) // BUCKET + 1):
                    boxes[column, row].append((name, pins[name]))

        gaps = defaultdict(dict)
        released = set(released)
        for net, entry in design.nets.entries.items():
            if net in route or net in released:
                continue
            head, wiring = split_entry(entry)
            if not wiring:
                continue
            for layer, left, bottom, right, top in wiring_rects(wiring, widths, vias):
                if layer not in args.layers:
                    continue
                for column in range(left // BUCKET, right // BUCKET + 1):
                    for row in range(bottom // BUCKET, top // BUCKET + 1):
                        for pin, box in boxes.get((column, row), ()):
                            gap = max(box[0] - right, left - box[2], box[1] - top, bottom - box[3], -1)
                            if gap < reach and gap < gaps[pin].get(net, reach):
                                gaps[pin][net] = gap

        found = {}
        for pin in names:
            for margin in margins:
                near = [net for net, gap in gaps[pin].items() if gap < margin]
                if near:
                    for net in near:
                        found.setdefault(net, pin)
                    break
        with open(args.release, "a") as handle:
            handle.writelines(f"{net}\n" for net in sorted(found))
    except DefError as error:
        fail("def_hold_release", str(error))
    print(f"def_hold_release: {len(names)} closed pins, {len(found)} nets released "
          f"({len(released) + len(found)} in all), {time.time() - begin:.0f} s")
    if not found:
        print("def_hold_release: no held wire lies at the named pins")
        raise SystemExit(1)


if __name__ == "__main__":
    main()
