#!/usr/bin/env python3
# ============================================================================
# rerouted_nets.py : nets whose wiring an ECO changed
# ============================================================================

import argparse
import hashlib

from def_nets import DefError, Section, fail, read_names

TOOL = "rerouted_nets"


def net_wiring(path):
    """Digest of each regular net's wiring, by net name."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(TOOL, f"cannot read {path}: {error.strerror}")
    try:
        section = Section(text, "NETS")
    except DefError as error:
        fail(TOOL, f"{path}: {error}")
    nets = {}
    for name, entry in section.entries.items():
        routed = entry.find("+ ROUTED")
        wiring = " ".join(entry[routed:].split()) if routed >= 0 else ""
        nets[name] = hashlib.sha256(wiring.encode()).hexdigest()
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
        routed = set(read_names(args.routed))
    except DefError as error:
        fail(TOOL, str(error))
    missing = [name for name in routed if name not in final and name.replace("[", "\\[").replace("]", "\\]")
               not in final]
    if missing:
        fail(TOOL, f"{len(missing)} routed nets are not in {args.def_file}: {', '.join(sorted(missing)[:3])}")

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
