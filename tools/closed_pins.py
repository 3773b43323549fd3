#!/usr/bin/env python3
# ============================================================================
# closed_pins.py : pins without access in a laypnr route log
# ============================================================================

import argparse
import re
import sys


# laypnr's detailed_route names the first pins that it found no access point
# for (DRT-0074) and then stops with their count (DRT-0073)
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True, help="closed pins, one a line")
    args = parser.parse_args()

    try:
        text = open(args.log).read()
    except OSError as error:
        print(f"closed_pins: cannot run: cannot read {args.log}: {error.strerror}")
        sys.exit(2)
    total = re.search(r"\[ERROR DRT-0073\] No access point for (\S+) \(.*?(\d+) pins have none", text)
    if not total:
        print("closed_pins: the route did not stop on closed pins")
        sys.exit(1)
    names = list(dict.fromkeys(re.findall(r"No access point for (\S+) \(", text)))
    with open(args.out, "w") as handle:
        handle.writelines(f"{name}\n" for name in names)
    print(f"closed_pins: {len(names)} of {total.group(2)} closed pins named")


if __name__ == "__main__":
    main()
