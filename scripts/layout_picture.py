#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : floorplan pictures of the final layout
# ============================================================================

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from layout_draw import (CHARACTER_WIDTH, Drawing, Legend, LayoutError, add_png_text, outline,  # noqa: E402
                         read_def, read_lef_macros)

# Colours of the units, in the order of the units given
UNIT_COLOURS = ["#e6194b", "#3cb44b", "#ffe119", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6",
                "#bfef45", "#469990", "#9a6324", "#800000", "#000075", "#808000", "#fabed4", "#dcbeff"]
CLOCK_COLOUR = "#9a9a9a"
OTHER_COLOUR = "#d0d0d0"

# Nets wider than this are resets, enables and clocks, which tie every unit
# together and tell nothing of where a cell belongs
MAX_FANOUT = 32


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True, help="units under u_core, in legend order")
    parser.add_argument("--small", help="whole chip for the README")
    parser.add_argument("--large", help="whole chip with pad names")
    parser.add_argument("--channel", help="macro rows and the channel between them")
    parser.add_argument("--small-width", type=int, default=800)
    parser.add_argument("--large-width", type=int, default=2400)
    parser.add_argument("--channel-width", type=int, default=2400)
    parser.add_argument("--source", default="", help="name of the layout for the picture's text chunk")
    args = parser.parse_args()
    if len(args.units) > len(UNIT_COLOURS):
        print(f"layout_picture: cannot run: more than {len(UNIT_COLOURS)} units")
        return 1

    try:
        macros = read_lef_macros(args.lef)
        design = read_def(args.def_file, connections=True)
        labels = unit_labels(design, macros, args.units)
        chip = chip_parts(design, macros, labels)
        counts = Counter(labels.values())
        for label in args.units + ["clock", "other"]:
            print(f"layout_picture: {label:20s} {counts[label]:6d} cells")
        empty = [unit for unit in args.units if not counts[unit]]
        if empty:
            raise LayoutError(f"no cell of the units {' '.join(empty)}")

        die = design["die"]
        edge = 0.005 * (die[2] - die[0])
        die = (die[0] - edge, die[1] - edge, die[2] + edge, die[3] + edge)
        pictures = []
        if args.small:
            pictures.append((args.small, die, args.small_width, 12, False))
        if args.large:
            pictures.append((args.large, die, args.large_width, 18, True))
        if args.channel:
            rows = [part["box"] for part in chip["macros"]]
            if not rows:
                raise LayoutError("no macro for the channel picture")
            margin = 40.0
            area = (min(box[0] for box in rows) - margin, min(box[1] for box in rows) - margin,
                    max(box[2] for box in rows) + margin, max(box[3] for box in rows) + margin)
            pictures.append((args.channel, area, args.channel_width, 18, True))
        for path, area, width, label_pixels, pad_names in pictures:
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            draw(chip, args.units, path, area, width, label_pixels, pad_names)
            add_png_text(path, "Comment", f"Drawn by scripts/layout_picture.py from {args.source or args.def_file}")
            print(f"layout_picture: wrote {path}")
    except (LayoutError, OSError) as error:
        print(f"layout_picture: cannot run: {error}")
        return 1
    return 0


# ============================================================================
# Units
# ============================================================================

def unit_labels(design, macros, units):
    """Unit of every standard cell, from its own name or from its neighbours.

    Synthesis names registers after the RTL and leaves the hierarchy in the
    name, but gives logic cells and repair buffers plain numbers. Each such
    cell takes the unit that most of its neighbours have, round after round,
    so that it lands in the unit whose registers it lies between.
    """
    labels = {}
    for name, component in design["components"].items():
        kind = macros.get(component["master"], {}).get("class", "")
        if not kind.startswith("CORE") or kind == "CORE SPACER":
            continue
        parts = name.split(".")
        if name.startswith("clkbuf_"):
            labels[name] = "clock"
        elif parts[0] == "u_core" and len(parts) > 2 and parts[1].startswith("u_"):
            labels[name] = parts[1][2:] if parts[1][2:] in units else "other"
        else:
            labels[name] = None

    neighbours = defaultdict(list)
    for instances in design["nets"].values():
        cells = [instance for instance in instances if instance in labels]
        if 1 < len(cells) <= MAX_FANOUT:
            weight = 1.0 / (len(cells) - 1)
            for cell in cells:
                neighbours[cell].append((cells, weight))

    open_cells = [name for name, label in labels.items() if label is None]
    while open_cells:
        found = {}
        for cell in open_cells:
            votes = Counter()
            for cells, weight in neighbours[cell]:
                for other in cells:
                    if other != cell and labels[other] in units:
                        votes[labels[other]] += weight
            if votes:
                found[cell] = max(sorted(votes), key=votes.get)
        if not found:
            break
        labels.update(found)
        open_cells = [cell for cell in open_cells if cell not in found]
    for cell in open_cells:
        labels[cell] = "other"
    return labels


# ============================================================================
# Chip parts
# ============================================================================

def chip_parts(design, macros, labels):
    """Boxes of the cells by unit, and the macros, pads and core."""
    chip = {"cells": defaultdict(list), "macros": [], "io_cells": [], "bond_pads": [], "die": design["die"],
            "regions": [box for boxes in design["regions"].values() for box in boxes]}
    rows = []
    for name, component in design["components"].items():
        if component["status"] == "UNPLACED":
            raise LayoutError(f"component {name} is not placed")
        kind = macros.get(component["master"], {}).get("class", "")
        box = outline(component, macros)
        if name in labels:
            chip["cells"][labels[name]].append(box)
            rows.append(box)
        elif kind == "BLOCK":
            chip["macros"].append({"name": macro_title(name), "box": box})
        elif kind == "COVER":
            chip["bond_pads"].append(box)
        elif kind.startswith("PAD"):
            chip["io_cells"].append({"name": pad_title(name, component["master"]), "box": box})
        elif kind == "CORE SPACER":
            rows.append(box)
        else:
            raise LayoutError(f"component {name} of class {kind!r} is not drawn")
    chip["core"] = (min(box[0] for box in rows), min(box[1] for box in rows),
                    max(box[2] for box in rows), max(box[3] for box in rows))
    return chip


# u_core.u_memory_access.u_capture_ring0.u_macro gives capture ring 0
def macro_title(name):
    parts = [part for part in name.split(".") if part not in ("u_core", "u_memory_access", "u_macro")]
    title = parts[-1].removeprefix("u_") if parts else name
    stem = title.rstrip("0123456789")
    return (stem.replace("_", " ") + " " + title[len(stem):]).strip()


# Pad cells are named after their port; corners and fillers get no name
def pad_title(name, master):
    if not name.startswith("u_pad_"):
        return ""
    return name.removeprefix("u_pad_").removesuffix(".u_cell")


# ============================================================================
# Drawing
# ============================================================================

def draw(chip, units, path, area, width, label_pixels, pad_names):
    scale = (area[2] - area[0]) / width
    label_size = label_pixels * scale
    legend = Legend(legend_entries(units), area, label_size)

    drawing = Drawing()
    die_style = drawing.style("die", fill="#ffffff", frame="#606060")
    core_style = drawing.style("core", fill="#f0f0f0")
    cell_styles = {label: drawing.style(label, fill=colour) for label, colour, _ in legend.entries}
    region_style = drawing.style("regions", frame="#000000", width=2)
    part_styles = macro_pad_styles(drawing)
    legend.add_styles(drawing)
    text_style = drawing.style("texts", frame="#000000", text=True)

    drawing.box(die_style, chip["die"])
    drawing.box(core_style, chip["core"])
    for label, boxes in chip["cells"].items():
        for box in boxes:
            drawing.box(cell_styles[label], box)

    for box in chip["regions"]:
        drawing.box(region_style, box)

    draw_macros_and_pads(drawing, chip, part_styles, text_style, label_size, pad_names)
    legend.draw(drawing, text_style)
    drawing.save(path, legend.canvas, width)


def macro_pad_styles(drawing):
    """Styles of the macros, pad cells and bond pads, made where they are to lie in the drawing order."""
    return {"macros": drawing.style("macros", fill="#fafafa", frame="#202020", width=2),
            "io cells": drawing.style("io cells", fill="#d6d6d6", frame="#8a8a8a"),
            "bond pads": drawing.style("bond pads", fill="#c9b27c", frame="#8a7440")}


def draw_macros_and_pads(drawing, chip, styles, text_style, label_size, pad_names=False):
    for macro in chip["macros"]:
        box = macro["box"]
        drawing.box(styles["macros"], box)
        size = name_size(macro["name"], box, 1.4 * label_size)
        if size >= 0.7 * label_size:
            put_name(drawing, text_style, macro["name"], box, size)

    # Pad names take one size, that of the longest name
    named = [pad for pad in chip["io_cells"] if pad_names and pad["name"]]
    pad_size = min([name_size(pad["name"], pad["box"], 1.2 * label_size) for pad in named] or [0])
    for pad in chip["io_cells"]:
        drawing.box(styles["io cells"], pad["box"])
        if pad in named and pad_size >= 0.6 * label_size:
            put_name(drawing, text_style, pad["name"], pad["box"], pad_size)
    for box in chip["bond_pads"]:
        drawing.box(styles["bond pads"], box)


def name_size(name, box, largest):
    """Largest text size up to the given one at which a name fits along its box."""
    length = max(box[2] - box[0], box[3] - box[1])
    depth = min(box[2] - box[0], box[3] - box[1])
    return min(largest, 0.4 * depth, 0.9 * length / (len(name) * CHARACTER_WIDTH))


def put_name(drawing, style, name, box, size):
    vertical = box[3] - box[1] > box[2] - box[0]
    drawing.text(style, name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, size, vertical)


def legend_entries(units):
    entries = [(unit, UNIT_COLOURS[index], unit) for index, unit in enumerate(units)]
    entries.append(("clock", CLOCK_COLOUR, "clock tree"))
    entries.append(("other", OTHER_COLOUR, "other logic"))
    return entries


if __name__ == "__main__":
    sys.exit(main())
