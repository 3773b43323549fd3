#!/usr/bin/env python3
# ============================================================================
# rebuild_digest.py : time-free digests of a rebuilt layout
# ============================================================================

import argparse
import hashlib
import struct
import sys

# GDS records whose data opens with modification and access dates
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
DATE_BYTES = 24

VIEWS = ("def", "gds", "netlist", "chains")


def fail(message):
    print(f"rebuild_digest: cannot run: {message}")
    sys.exit(2)


def file_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def gds_digest(path):
    """SHA-256 of the stream with the date fields of every library and
    structure header cleared, and the number of headers cleared."""
    try:
        data = open(path, "rb").read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    digest = hashlib.sha256()
    position = 0
    cleared = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            fail(f"{path}: record header cut off at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            fail(f"{path}: record of length {length} at byte {position} runs past the end")
        body = data[position:position + length]
        if record in DATED_RECORDS:
            if length != 4 + DATE_BYTES:
                fail(f"{path}: {DATED_RECORDS[record]} of length {length} at byte {position}")
            body = body[:4] + bytes(DATE_BYTES)
            cleared += 1
        digest.update(body)
        position += length
        if record == 0x04:
            ended = True
            break
    if not ended:
        fail(f"{path}: no ENDLIB record")
    if cleared < 2:
        fail(f"{path}: found {cleared} dated headers, a library has at least two")
    return digest.hexdigest(), cleared


def def_digest(path):
    """SHA-256 of the DEF, which must hold no date line."""
    try:
        lines = open(path, "rb").read().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines[:20]:
        if line.lower().startswith((b"# date", b"#date")) or b"created on" in line.lower():
            fail(f"{path}: holds a date line: {line.decode(errors='replace').strip()}")
    if not any(line.startswith(b"END DESIGN") for line in lines[-5:]):
        fail(f"{path}: no END DESIGN at its end")
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line)
    return digest.hexdigest()


def chains_digest(path):
    """SHA-256 of the scan chain file, once each line is read as a chain,
    a position and a flop."""
    try:
        lines = open(path, "rb").read().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    flops = 0
    for number, line in enumerate(lines, 1):
        text = line.decode(errors="replace").strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: not a chain, position and flop: {text}")
        flops += 1
    if flops == 0:
        fail(f"{path}: holds no scan flop")
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line)
    return digest.hexdigest()


def measure(args):
    figures = {}
    figures["def"] = def_digest(args.def_file)
    figures["gds"], cleared = gds_digest(args.gds)
    figures["netlist"] = file_digest(args.netlist)
    if args.chains:
        figures["chains"] = chains_digest(args.chains)
    return figures, cleared


def read_reference(path):
    reference = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the reference {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if fields[:1] == ["threads"] and len(fields) == 2 and fields[1].isdigit():
            reference["threads"] = int(fields[1])
            continue
        if len(fields) != 2 or len(fields[1]) != 64:
            fail(f"{path}:{number}: cannot read '{line}'")
        reference[fields[0]] = fields[1]
    for view in ("def", "gds", "netlist"):
        if view not in reference:
            fail(f"{path}: no digest of the {view}")
    if "threads" not in reference:
        fail(f"{path}: no thread count")
    return reference


def main():
    parser = argparse.ArgumentParser(description="Digests of a layout that hold no time stamp")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="scan chain file, digested as well")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="FILE")
    action.add_argument("--check", metavar="FILE")
    parser.add_argument("--threads", type=int, required=True, help="threads of the build")
    parser.add_argument("--source", default="", help="the build that the written digests come from")
    args = parser.parse_args()

    figures, cleared = measure(args)
    views = [view for view in VIEWS if view in figures]

    if args.write:
        with open(args.write, "w") as handle:
            handle.write("# Generated by scripts/rebuild_digest.py: SHA-256 of the final DEF,\n")
            handle.write("# of the final GDS with the dates of its library and structure headers\n")
            if args.chains:
                handle.write("# cleared, of the hand-off netlist and of the scan chain file.\n")
            else:
                handle.write("# cleared, and of the hand-off netlist.\n")
            if args.source:
                handle.write(f"# Source: {args.source}\n")
            handle.write(f"{'threads':8} {args.threads}\n")
            for view in views:
                handle.write(f"{view:8} {figures[view]}\n")
        print(f"rebuild_digest: written to {args.write} ({cleared} GDS headers cleared)")
        return

    reference = read_reference(args.check)
    if reference["threads"] != args.threads:
        fail(f"the build ran on {args.threads} threads, the digests come from {reference['threads']}")
    if "chains" in reference and not args.chains:
        fail(f"{args.check} holds a digest of the scan chains, and no --chains file was given")
    if args.chains and "chains" not in reference:
        fail(f"{args.check} holds no digest of the scan chains")
    differ = [view for view in views if figures[view] != reference[view]]
    for view in views:
        state = "differs" if view in differ else "equal"
        print(f"{view:8} {figures[view]}  {state}")
    print(f"GDS headers cleared: {cleared}")
    if differ:
        print(f"rebuild_digest: FAIL: {', '.join(differ)} differ from {args.check}")
        sys.exit(1)
    print(f"rebuild_digest: PASS, equal to {args.check}")


if __name__ == "__main__":
    main()
