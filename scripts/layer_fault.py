#!/usr/bin/env python3
# ============================================================================
# layer_fault.py : GDS copy with one shape added, for digest tests
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

# Top-level instances flattened into the top cell of the copy
FLATTENED = 100


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--add", required=True, metavar="LAYER/DATATYPE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    match = re.fullmatch(r"(\d+)/(\d+)", args.add)
    if not match:
        sys.exit(f"layer_fault: cannot read the layer {args.add}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # Renamed cells and a flattened corner of the top cell must not show in
    # any digest, so the copy gets both
    for cell in list(layout.each_cell()):
        cell.name = f"copy_{cell.cell_index()}"
    instances = list(top.each_inst())[:FLATTENED]
    for instance in instances:
        instance.flatten()

    # A 1 um square 2 um right of the layout, which no merge can swallow
    box = top.bbox()
    size = int(round(1.0 / layout.dbu))
    left = box.right + 2 * size
    index = layout.layer(int(match.group(1)), int(match.group(2)))
    top.shapes(index).insert(db.Box(left, box.bottom, left + size, box.bottom + size))

    layout.write(args.out)
    print(f"layer_fault: {len(instances)} instances flattened, one square added on {args.add}, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
