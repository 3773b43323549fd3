#!/usr/bin/env python3
# ============================================================================
# spare_picture.py : spare-cell clusters marked on the whole die
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_draw import (CHARACTER_WIDTH, Drawing, LayoutError, add_png_text, outline, read_def,  # noqa: E402
                         read_lef_macros)
from layout_picture import chip_parts, name_size, put_name  # noqa: E402

CLUSTER_CELL = re.compile(r"spare_c(\d+)_\w+")
STAGE_CELL = re.compile(r"spare_c\d+_(\w+_buf|clkbuf|gclkbuf)|spare_hold\d+")

CLUSTER_COLOUR = "#d62728"
STAGE_COLOUR = "#1f77b4"
FROZEN_COLOUR = "#d5dbe2"


def main():
    parser = argparse.ArgumentParser(description="Spare-cell clusters marked on the whole die")
    parser.add_argument("--start", required=True, help="DEF of the layout before the spare cells")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout with the spare cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fill", nargs="+", required=True, help="filler masters, left out")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--label-pixels", type=int, default=12)
    args = parser.parse_args()

    try:
        macros = read_lef_macros(args.lef)
        start = read_def(args.start)["components"]
        design = read_def(args.def_file)
        counts = draw(design, start, macros, set(args.fill), args)
        add_png_text(args.picture, "Source", args.def_file)
    except (LayoutError, OSError) as error:
        print(f"spare_picture: cannot run: {error}")
        return 2
    print(f"spare_picture: {counts['clusters']} clusters of {counts['cluster']} cells, {counts['stage']} cells "
          f"of the stage, written to {args.picture}")
    return 0


# ============================================================================
# Cells
# ============================================================================

def classify(components, start, macros, fill):
    """Label of every core cell: cluster, stage or frozen."""
    labels = {}
    clusters = defaultdict(list)
    for name, part in components.items():
        kind = macros.get(part["master"], {}).get("class", "")
        if not kind.startswith("CORE") or kind == "CORE SPACER" or part["master"] in fill:
            continue
        if part["status"] == "UNPLACED":
            raise LayoutError(f"component {name} is not placed")
        cluster = CLUSTER_CELL.fullmatch(name)
        if STAGE_CELL.fullmatch(name):
            labels[name] = "stage"
        elif cluster:
            labels[name] = "cluster"
            clusters[int(cluster.group(1))].append(name)
        elif name.startswith("spare_"):
            raise LayoutError(f"spare cell {name} is neither a cluster cell nor one of the stage")
        elif name not in start:
            # Repair buffers that the stage's routing added keep plain names
            labels[name] = "stage"
        else:
            labels[name] = "frozen"
    frozen_spares = [name for name in start if name.startswith("spare_")]
    if frozen_spares:
        raise LayoutError(f"the start layout already holds spare cells, such as {frozen_spares[0]}")
    if not clusters:
        raise LayoutError("no spare cell found")
    return labels, clusters


# ============================================================================
# Drawing
# ============================================================================

def draw(design, start, macros, fill, args):
    labels, clusters = classify(design["components"], start, macros, fill)
    chip = chip_parts(design, macros, labels)

    die = design["die"]
    edge = 0.005 * (die[2] - die[0])
    area = (die[0] - edge, die[1] - edge, die[2] + edge, die[3] + edge)
    scale = (area[2] - area[0]) / args.width
    label_size = args.label_pixels * scale
    line = 1.8 * label_size

    legend = [("cluster", CLUSTER_COLOUR, f"spare cells, {len(chip['cells']['cluster'])} in {len(clusters)} clusters"),
              ("stage", STAGE_COLOUR, f"buffers and hold cells of the stage, {len(chip['cells']['stage'])}"),
              ("frozen", FROZEN_COLOUR, "cells of the start layout")]
    longest = max(len(title) for _, _, title in legend)
    columns = max(1, min(len(legend), int((area[2] - area[0]) // (longest * CHARACTER_WIDTH * label_size
                                                                   + 2.5 * line))))
    legend_rows = -(-len(legend) // columns)
    legend_area = (area[0], area[1] - (legend_rows + 1) * line, area[2], area[1])
    canvas = (area[0], legend_area[1], area[2], area[3])

    drawing = Drawing()
    die_style = drawing.style("die", fill="#ffffff", frame="#606060")
    core_style = drawing.style("core", fill="#f0f0f0")
    frozen_style = drawing.style("frozen", fill=FROZEN_COLOUR)
    macro_style = drawing.style("macros", fill="#fafafa", frame="#202020", width=2)
    io_style = drawing.style("io cells", fill="#d6d6d6", frame="#8a8a8a")
    bond_style = drawing.style("bond pads", fill="#c9b27c", frame="#8a7440")

    # Both spare classes take a frame two pixels wide, so that cells of a few
    # microns stay visible at the README's width
    stage_style = drawing.style("stage", fill=STAGE_COLOUR, frame=STAGE_COLOUR, width=2)
    cluster_style = drawing.style("cluster", fill=CLUSTER_COLOUR, frame=CLUSTER_COLOUR, width=2)
    outline_style = drawing.style("outlines", frame="#7a0000", width=2)
    legend_style = drawing.style("legend", fill="#ffffff", frame="#ffffff")
    swatch_styles = {name: drawing.style(name, fill=colour, frame="#404040") for name, colour, _ in legend}
    text_style = drawing.style("texts", frame="#000000", text=True)

    # Die, core and frozen cells
    drawing.box(die_style, chip["die"])
    drawing.box(core_style, chip["core"])
    for box in chip["cells"]["frozen"]:
        drawing.box(frozen_style, box)

    # Macros and pads
    for macro in chip["macros"]:
        box = macro["box"]
        drawing.box(macro_style, box)
        size = name_size(macro["name"], box, 1.4 * label_size)
        if size >= 0.7 * label_size:
            put_name(drawing, text_style, macro["name"], box, size)
    for pad in chip["io_cells"]:
        drawing.box(io_style, pad["box"])
    for box in chip["bond_pads"]:
        drawing.box(bond_style, box)

    # Spare cells, their clusters and numbers
    for box in chip["cells"]["stage"]:
        drawing.box(stage_style, box)
    for box in chip["cells"]["cluster"]:
        drawing.box(cluster_style, box)
    margin = 2.0 * scale
    outlines = {}
    for number, names in sorted(clusters.items()):
        boxes = [outline(design["components"][name], macros) for name in names]
        outlines[number] = (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
                            max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)
        drawing.box(outline_style, outlines[number])
    for number, (x, y) in place_numbers(outlines, label_size, chip["macros"]).items():
        drawing.text(text_style, str(number), x, y, label_size)

    # Legend
    drawing.box(legend_style, legend_area)
    column_width = (area[2] - area[0]) / columns
    for index, (name, _, title) in enumerate(legend):
        x = area[0] + (index % columns) * column_width + line
        y = area[1] - line * (1 + index // columns)
        drawing.box(swatch_styles[name], (x, y - 0.35 * line, x + line, y + 0.35 * line))
        drawing.text(text_style, title, x + 1.4 * line, y, label_size, align="left")

    Path(args.picture).parent.mkdir(parents=True, exist_ok=True)
    drawing.save(args.picture, canvas, args.width)
    return {"clusters": len(clusters), "cluster": len(chip["cells"]["cluster"]), "stage": len(chip["cells"]["stage"])}


def place_numbers(outlines, size, macros):
    """Center of each cluster's number, beside its outline and clear of others.

    Clusters can stand closer than a number is tall, so each number takes
    the first of eight places around its outline that overlaps no number,
    outline or macro already there, and else the place above.
    """
    taken = list(outlines.values()) + [macro["box"] for macro in macros]
    centers = {}
    for number, box in sorted(outlines.items()):
        half_width = 0.5 * len(str(number)) * CHARACTER_WIDTH * size + 0.15 * size
        half_height = 0.6 * size
        middle_x = 0.5 * (box[0] + box[2])
        middle_y = 0.5 * (box[1] + box[3])
        right = box[2] + half_width + 0.3 * size
        left = box[0] - half_width - 0.3 * size
        above = box[3] + half_height + 0.2 * size
        below = box[1] - half_height - 0.2 * size
        places = [(middle_x, above), (right, middle_y), (left, middle_y), (middle_x, below),
                  (right, above), (left, above), (right, below), (left, below)]
        chosen = places[0]
        for x, y in places:
            label = (x - half_width, y - half_height, x + half_width, y + half_height)
            if not any(overlaps(label, other) for other in taken):
                chosen = (x, y)
                break
        centers[number] = chosen
        taken.append((chosen[0] - half_width, chosen[1] - half_height, chosen[0] + half_width,
                      chosen[1] + half_height))
    return centers


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


if __name__ == "__main__":
    sys.exit(main())
