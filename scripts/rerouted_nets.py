#!/usr/bin/env python3
# ============================================================================
# rerouted_nets.py : nets whose wiring an ECO changed
# ============================================================================

import argparse
import hashlib
import re
import sys


def fail(message):
    print(f"rerouted_nets: cannot run: {message}")
    sys.exit(2)


def net_wiring(path):
    """Digest of each regular net's pins and wiring, by net name."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not match:
        fail(f"{path}: no NETS section")
    nets = {}
    for entry in match.group(2).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            fail(f"{path}: unparsed net entry: {entry[:80]}")
        name = entry.split()[1]
        routed = entry.find("+ ROUTED")
        wiring = " ".join(entry[routed:].split()) if routed >= 0 else ""
        nets[name] = hashlib.sha256(wiring.encode()).hexdigest()
    if len(nets) != int(match.group(1)):
        fail(f"{path}: {len(nets)} nets read, the section gives {match.group(1)}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after the change")
    parser.add_argument("--routed", required=True, help="nets that the change routed, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = net_wiring(args.start)
    final = net_wiring(args.def_file)
    try:
        routed = {line.strip() for line in open(args.routed) if line.strip()}
    except OSError as error:
        fail(f"cannot read {args.routed}: {error.strerror}")
    if not routed:
        fail(f"{args.routed} names no net")
    missing = [name for name in routed if name not in final and name.replace("[", "\\[").replace("]", "\\]")
               not in final]
    if missing:
        fail(f"{len(missing)} routed nets are not in {args.def_file}: {', '.join(sorted(missing)[:3])}")

    escaped = {name.replace("[", "\\[").replace("]", "\\]") for name in routed} | routed
    changed = sorted(name for name in start if name in final and start[name] != final[name])
    disturbed = [name for name in changed if name not in escaped]
    new = [name for name in final if name not in start]

    with open(args.report, "w") as handle:
        handle.write("# rerouted nets\n")
        handle.write(f"nets_start       {len(start)}\n")
        handle.write(f"nets_new         {len(new)}\n")
        handle.write(f"nets_routed      {len(routed)}\n")
        handle.write(f"nets_changed     {len(changed)}\n")
        handle.write(f"nets_disturbed   {len(disturbed)}\n")
        for name in disturbed:
            handle.write(f"disturbed        {name}\n")
        handle.write("# end\n")
    print(f"rerouted_nets: {len(routed)} nets routed ({len(new)} new), {len(disturbed)} other nets rewired")


if __name__ == "__main__":
    main()
