#!/usr/bin/env python3
# ============================================================================
# def_splice.py : routed nets of a scratch route into the layout
# ============================================================================

import argparse
import re
import time

from def_nets import (DefError, Design, coordinates, fail, join_entry, read_names, read_tech, split_entry,
                      wiring_statements)


def statement_set(wiring):
    return sorted(" ".join(token for kind, token in statement) for statement in wiring_statements(wiring))


# One line a step of the wire encoder: net, path, point, via and rect
def write_wiring(path, nets):
    with open(path, "w") as handle:
        for name, wiring in nets:
            handle.write(f"net {name}\n")
            for statement in wiring_statements(wiring):
                handle.write(f"path {statement[0][1]}\n")
                previous = None
                after_rect = False
                for kind, token in statement[1:]:
                    if kind == "point" and after_rect:
                        handle.write(f"rect {token}\n")
                        after_rect = False
                    elif kind == "point":
                        point, extension = coordinates(token, previous)
                        ext = "" if extension is None else f" {extension}"
                        handle.write(f"point {point[0]} {point[1]}{ext}\n")
                        previous = point
                    elif token == "RECT":
                        after_rect = True
                    else:
                        handle.write(f"via {token}\n")
        handle.write("end\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout before the route")
    parser.add_argument("--routed", required=True, help="scratch DEF after the route")
    parser.add_argument("--route", required=True, help="nets that were routed, one a line")
    parser.add_argument("--release", help="nets that the route was free to move")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--moved", help="released nets that the route moved, written one a line")
    parser.add_argument("--wiring", help="new wiring of the spliced nets, written for import_wiring")
    args = parser.parse_args()

    begin = time.time()
    try:
        design = Design(args.def_file)
        scratch = Design(args.routed)
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design.text, re.M).group(1))
        widths, vias = read_tech(args.tech_lef, units)
        known_vias = set(vias) | set(re.findall(r"^\s+- (\S+)", design.text[design.text.find("\nVIAS "):
                                                                             design.text.find("\nEND VIAS")], re.M))
        route = read_names(args.route)
        release = read_names(args.release, empty=True) if args.release else []

        # Every net that the scratch route could wire must come back
        regular = {name for name, entry in scratch.nets.entries.items() if split_entry(entry)[1]}
        unexpected = sorted(regular - set(route) - set(release))
        if unexpected:
            raise DefError(f"{len(unexpected)} nets wired in {args.routed} were neither routed nor released: "
                           f"{', '.join(unexpected[:3])}")
        unrouted = [name for name in route if name not in regular]
        if unrouted:
            raise DefError(f"{len(unrouted)} nets were left unrouted: {', '.join(unrouted[:3])}")

        moved = []
        spliced = []
        for name in route + release:
            if name not in design.nets.entries:
                raise DefError(f"net {name} is not in {args.def_file}")
            head, wiring = split_entry(design.nets.entries[name])
            scratch_head, scratch_wiring = split_entry(scratch.nets.entries[name])
            if scratch_head.split()[:2] != head.split()[:2] or \
               sorted(re.findall(r"\( \S+ \S+ \)", scratch_head)) != sorted(re.findall(r"\( \S+ \S+ \)", head)):
                raise DefError(f"net {name} has other pins in {args.routed}")
            if name in release and statement_set(wiring) == statement_set(scratch_wiring):
                continue
            for statement in wiring_statements(scratch_wiring):
                for kind, token in statement[1:]:
                    if kind == "word" and token != "RECT" and token not in known_vias:
                        raise DefError(f"net {name} uses via {token}, which neither the LEF nor the DEF defines")
            design.nets.entries[name] = join_entry(head, scratch_wiring)
            spliced.append((name, scratch_wiring))
            if name in release:
                moved.append(name)
        design.write(args.out)
        if args.wiring:
            write_wiring(args.wiring, spliced)
        if args.moved:
            with open(args.moved, "w") as handle:
                handle.writelines(f"{name}\n" for name in moved)
    except DefError as error:
        fail("def_splice", str(error))
    print(f"def_splice: {len(route)} routed nets spliced, {len(moved)} of {len(release)} released nets moved, "
          f"{time.time() - begin:.0f} s")


if __name__ == "__main__":
    main()
