#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : close-up of the cells that an ECO added
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_draw import Drawing, LayoutError, add_png_text, outline, read_def, read_lef_macros  # noqa: E402

MARGIN_UM = 40.0


def main():
    parser = argparse.ArgumentParser(description="Close-up of the cells added to a frozen layout")
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fill", nargs="+", required=True, help="filler masters, left out")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    try:
        macros = read_lef_macros(args.lef)
        start = read_def(args.start)["components"]
        design = read_def(args.def_file)
        draw(design, start, macros, set(args.fill), args)
    except LayoutError as error:
        sys.exit(f"eco_picture: cannot run: {error}")


def draw(design, start, macros, fill, args):
    components = design["components"]
    added = [name for name, part in components.items() if name not in start and part["master"] not in fill]
    removed = [name for name, part in start.items() if name not in components and part["master"] not in fill]
    if not added:
        raise LayoutError("no cell was added")

    boxes = [outline(components[name], macros) for name in added]
    area = [min(box[0] for box in boxes) - MARGIN_UM, min(box[1] for box in boxes) - MARGIN_UM,
            max(box[2] for box in boxes) + MARGIN_UM, max(box[3] for box in boxes) + MARGIN_UM]

    drawing = Drawing()
    filler_style = drawing.style("fill", fill="#f2f2f2", frame="#e0e0e0")
    frozen_style = drawing.style("frozen", fill="#c8d2dc", frame="#8896a4")
    removed_style = drawing.style("removed", frame="#d62728", width=2)
    added_style = drawing.style("added", fill="#ff7f0e", frame="#8c4200", width=2)
    label_style = drawing.style("label", frame="#000000", text=True)

    for name, part in components.items():
        if part["master"] in macros and macros[part["master"]]["class"].startswith("CORE"):
            box = outline(part, macros)
            if box[2] < area[0] or box[0] > area[2] or box[3] < area[1] or box[1] > area[3]:
                continue
            layer = filler_style if part["master"] in fill else frozen_style
            if name in added:
                layer = added_style
            drawing.box(layer, box)
    for name in removed:
        drawing.box(removed_style, outline(start[name], macros))

    size = (area[2] - area[0]) / 60.0
    drawing.text(label_style, f"{len(added)} cells added (orange), {len(removed)} removed (red outline)",
                 area[0] + size, area[3] - size, size, align="left")
    drawing.save(args.picture, area, args.width)
    add_png_text(args.picture, "Source", args.def_file)
    print(f"eco_picture: {len(added)} added, {len(removed)} removed, "
          f"area {area[0]:.0f} {area[1]:.0f} {area[2]:.0f} {area[3]:.0f} um, written to {args.picture}")


if __name__ == "__main__":
    main()
