#!/usr/bin/env python3
# ============================================================================
# rebuild_fault.py : changed copies of a layout for the digest test
# ============================================================================

import argparse
import re
import struct
import sys
from pathlib import Path


def moved_def(source, target, cell):
    """The DEF with its first placed standard cell whose name starts with
    the given text one site to the right."""
    lines = Path(source).read_text().splitlines(keepends=True)
    placed = re.compile(r"^(\s*- (\S+) sg13g2_\S+ .*\+ PLACED \( )(\d+) (\d+ \) \w+ ;.*)$", re.S)
    for number, line in enumerate(lines):
        match = placed.match(line)
        if match and match.group(2).startswith(cell):
            lines[number] = f"{match.group(1)}{int(match.group(3)) + 480} {match.group(4)}"
            Path(target).write_text("".join(lines))
            return match.group(2)
    named = f" named {cell}*" if cell else ""
    sys.exit(f"rebuild_fault: no placed standard cell{named} in {source}")


def swapped_chains(source, target):
    """The scan chain file with the first two flops of its first chain
    exchanged."""
    lines = Path(source).read_text().splitlines(keepends=True)
    entries = [number for number, line in enumerate(lines)
               if line.strip() and not line.startswith("#")]
    if len(entries) < 2:
        sys.exit(f"rebuild_fault: fewer than two flops in {source}")
    first, second = (lines[number].split() for number in entries[:2])
    if first[0] != second[0]:
        sys.exit(f"rebuild_fault: the first chain of {source} holds one flop")
    lines[entries[0]] = f"{first[0]} {first[1]} {second[2]}\n"
    lines[entries[1]] = f"{second[0]} {second[1]} {first[2]}\n"
    Path(target).write_text("".join(lines))
    return first[2], second[2]


def redated_gds(source, target):
    """The GDS with every library and structure date set to 2000-01-01."""
    data = bytearray(Path(source).read_bytes())
    date = struct.pack(">6h", 2000, 1, 1, 0, 0, 0) * 2
    position = 0
    changed = 0
    while position < len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            sys.exit(f"rebuild_fault: record of length {length} at byte {position}")
        if record in (0x01, 0x05):
            data[position + 4:position + 28] = date
            changed += 1
        position += length
        if record == 0x04:
            break
    Path(target).write_bytes(bytes(data))
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--cell", default="", help="start of the name of the cell to move")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cell = moved_def(args.def_file, out / "moved.def", args.cell)
    headers = redated_gds(args.gds, out / "redated.gds")
    print(f"rebuild_fault: moved {cell} by one site, redated {headers} GDS headers")
    if args.chains:
        flops = swapped_chains(args.chains, out / "swapped_chains.txt")
        print(f"rebuild_fault: swapped the scan flops {flops[0]} and {flops[1]}")


if __name__ == "__main__":
    main()
