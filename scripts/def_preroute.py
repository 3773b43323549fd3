#!/usr/bin/env python3
# ============================================================================
# def_preroute.py : an ECO's layout before its route, from two DEFs
# ============================================================================

import argparse
import time

from def_nets import DefError, Design, fail, join_entry, read_names, split_entry


# The layout after the ECO gives cells, pins and fill. Every net keeps the
# wiring it had before the ECO, and the nets that the ECO routed, or added
# after its route, have none.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--routed", required=True, help="nets that the ECO routed, one a line")
    parser.add_argument("--out", required=True, help="DEF before the route")
    parser.add_argument("--route-list", required=True, help="nets to route, written one a line")
    args = parser.parse_args()

    begin = time.time()
    try:
        start = Design(args.start)
        after = Design(args.after)
        routed = set(read_names(args.routed))
        missing = sorted(routed - set(after.nets.entries))
        if missing:
            raise DefError(f"{len(missing)} routed nets are not in {args.after}: {', '.join(missing[:3])}")

        route = []
        for name, entry in after.nets.entries.items():
            head, wiring = split_entry(entry)
            if name in start.nets.entries:
                start_head, start_wiring = split_entry(start.nets.entries[name])
                if name not in routed and start_head.split() != head.split():
                    raise DefError(f"net {name} changed its pins but is not among the routed nets")
            else:
                start_wiring = ""
            if name in routed or name not in start.nets.entries:
                after.nets.entries[name] = head
                if wiring:
                    route.append(name)
            else:
                after.nets.entries[name] = join_entry(head, start_wiring)
        after.write(args.out)
        with open(args.route_list, "w") as handle:
            handle.writelines(f"{name}\n" for name in route)
    except DefError as error:
        fail("def_preroute", str(error))
    added = len([name for name in route if name not in routed])
    print(f"def_preroute: {len(route)} nets to route ({added} added after the route), {time.time() - begin:.0f} s")


if __name__ == "__main__":
    main()
