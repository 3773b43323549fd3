#!/usr/bin/env python3
# ============================================================================
# def_hold_check.py : wiring of two DEFs compared by layer
# ============================================================================

import argparse
import sys
import time

try:
    import klayout.db as db
except ImportError:
    print("def_hold_check: cannot run: the klayout module is missing")
    sys.exit(2)

LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
          "TopMetal1", "TopVia2", "TopMetal2"]


# Regular and special wiring land on the same layer, so that a net that
# moved from one section to the other compares equal. Cell bodies are left
# out: both DEFs place the same cells.
def read_wiring(path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_blockages = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.special_routing_suffix = ""
    config.routing_suffix = ""
    config.via_geometry_suffix = ""
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    if top is None:
        raise SystemExit(f"def_hold_check: cannot run: {path} gives no layout")
    # Regions from a shape iterator refer to their layout, so each layer is
    # merged here while the layout lives
    regions = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name in LAYERS:
            region = db.Region(top.begin_shapes_rec(index))
            regions[name] = (regions.get(name, db.Region()) + region).merged()
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="DEF with the regular wiring")
    parser.add_argument("--held", required=True, help="DEF with the same nets held as special wiring")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    begin = time.time()
    reference = read_wiring(args.reference, args.lef)
    held = read_wiring(args.held, args.lef)
    empty = [name for name in ("Metal1", "Via1", "Metal2", "Via2", "Metal3")
             if name not in reference or reference[name].is_empty()]
    if empty:
        print(f"def_hold_check: cannot run: no wiring on {', '.join(empty)} in {args.reference}")
        sys.exit(2)

    differences = 0
    lines = ["# held wiring against regular wiring: layer reference_area_um2 xor_polygons xor_area_um2"]
    for name in LAYERS:
        if name not in reference and name not in held:
            continue
        first = reference.get(name, db.Region())
        second = held.get(name, db.Region())
        xor = first ^ second
        area = xor.area() / 1e6
        differences += xor.count()
        lines.append(f"{name:<10} {first.area() / 1e6:14.3f} {xor.count():8d} {area:12.6f}")
        for polygon in list(xor.each())[:5]:
            lines.append(f"  differs  {name} {polygon.bbox()}")
    lines.append(f"differences {differences}")
    lines.append("# end")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if differences:
        print(f"def_hold_check: FAIL: {differences} polygons differ, see {args.report}")
        sys.exit(1)
    print(f"def_hold_check: PASS: wiring equal on every layer, {time.time() - begin:.0f} s")


if __name__ == "__main__":
    main()
