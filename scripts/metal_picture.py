#!/usr/bin/env python3
# ============================================================================
# metal_picture.py : metal patch wiring on the die and a close-up
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from chip_netlist import CheckError  # noqa: E402
from def_nets import DefError, Design, coordinates, read_tech, split_entry, wiring_statements  # noqa: E402
from layout_draw import (CHARACTER_WIDTH, Drawing, Legend, LayoutError, add_png_text, outline, read_def,  # noqa: E402
                         read_lef_macros)
from layout_picture import chip_parts, draw_macros_and_pads, macro_pad_styles  # noqa: E402
from metal_patch import cluster_label, read_patch  # noqa: E402
from spare_layout import CLUSTER_CELLS, NET_PIN, SPARE_NAME  # noqa: E402
from spare_picture import place_numbers  # noqa: E402

LAYER_COLOURS = {"Metal1": "#1f77b4", "Metal2": "#d62728", "Metal3": "#2ca02c", "Metal4": "#ff7f0e",
                 "Metal5": "#9467bd", "TopMetal1": "#8c564b", "TopMetal2": "#e377c2"}
USED_COLOUR = "#000000"
MOVED_COLOUR = "#00a0b0"
FREE_COLOUR = "#f2b8b8"
CELL_COLOUR = "#e4e8ec"
OUTLINE_COLOUR = "#404040"

CLOSE_MARGIN_UM = 30.0


def main():
    parser = argparse.ArgumentParser(description="Metal patch wiring on the die and a close-up")
    parser.add_argument("--start", required=True, help="DEF of the layout before the patch")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the patched layout")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fill", nargs="+", required=True, help="filler masters, left out")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--label-pixels", type=int, default=11)
    args = parser.parse_args()

    try:
        entries = patch_entries(args.patch)
        macros = read_lef_macros(args.lef)
        design = read_def(args.def_file)
        missing = [entry.instance for entry in entries if entry.instance not in design["components"]]
        if missing:
            raise LayoutError(f"instance {missing[0]} of the patch is not in {args.def_file}")
        units = int(design["scale"])
        widths, vias = read_tech(args.tech_lef, units)
        final = Design(args.def_file)
        vias = set(vias) | def_vias(final.text)
        nets = patch_nets(entries, final, Design(args.start).nets, args)
        wires = {net: wire_segments(net, wiring, widths, vias) for net, wiring in nets["wiring"].items()}
        counts = draw(design, entries, wires, widths, macros, set(args.fill), units, args)
        add_png_text(args.picture, "Comment", f"Drawn by scripts/metal_picture.py from {args.def_file} "
                                              f"and {args.patch}")
    except (CheckError, DefError, LayoutError, OSError) as error:
        print(f"metal_picture: cannot run: {error}")
        return 2

    lengths = {net: sum(length(segment) for segment in segments) / units for net, segments in wires.items()}
    print(f"metal_picture: {counts['used']} used spare cells in {' '.join(counts['clusters'])}, "
          f"{counts['moved']} cells with a moved input, {counts['free']} free spare cells")
    print(f"metal_picture: {len(nets['named'])} nets named in the patch, {len(nets['lost'])} more that lost a pin, "
          f"{sum(lengths.values()) / 1000:.2f} mm of wire")
    for layer, total in counts["layers"].items():
        print(f"metal_picture: {layer:10s} {total / 1000:7.3f} mm")
    for net in sorted(lengths, key=lengths.get, reverse=True)[:5]:
        print(f"metal_picture: longest {net} {lengths[net]:.0f} um")
    for net in nets["unwired"]:
        print(f"metal_picture: {net} lost a pin and has no wiring left")
    print(f"metal_picture: written to {args.picture}")
    return 0


# ============================================================================
# Patch and nets
# ============================================================================

def patch_entries(path):
    entries, unparsed = read_patch(path)
    if unparsed:
        number, text = unparsed[0]
        raise CheckError(f"{path}:{number}: unparsed patch line {text[:80]!r}")
    return entries


def def_vias(text):
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    return set(re.findall(r"^\s*- (\S+)", match.group(1), re.M)) if match else set()


def patch_nets(entries, final, start, args):
    """Wiring of every net that the patch names and of every net that lost a pin to it.

    A net that only lost a pin can be left with one pin and so without
    wiring; it is listed, not failed.
    """
    pins = {(entry.instance, pin): net for entry in entries for pin, net in entry.pins}
    named = list(dict.fromkeys(pins.values()))

    found = {"named": named, "lost": [], "unwired": [], "wiring": {}}
    for net in named:
        if net not in final.nets.entries:
            raise LayoutError(f"net {net} of the patch is not in {args.def_file}")
        head, wiring = split_entry(final.nets.entries[net])
        if not wiring:
            raise LayoutError(f"net {net} of the patch has no wiring in {args.def_file}")
        connected = set(NET_PIN.findall(head))
        for key in (key for key, target in pins.items() if target == net):
            if key not in connected:
                raise LayoutError(f"{key[0]} {key[1]} is not on net {net} in {args.def_file}")
        found["wiring"][net] = wiring

    # Nets of the start layout that a patched pin left
    for net, entry in start.entries.items():
        head, _ = split_entry(entry)
        if net not in found["wiring"] and any(pins.get(key, net) != net for key in NET_PIN.findall(head)):
            found["lost"].append(net)
            _, wiring = split_entry(final.nets.entries.get(net, ""))
            if wiring:
                found["wiring"][net] = wiring
            else:
                found["unwired"].append(net)
    return found


def wire_segments(net, wiring, widths, vias):
    """Centre lines (layer, x1, y1, x2, y2) of a net's wiring; vias and pin patches give none."""
    segments = []
    for statement in wiring_statements(wiring):
        kind, layer = statement[0]
        if kind != "word" or layer not in widths:
            raise DefError(f"net {net}: wiring on {layer}, which is no routing layer")
        previous = None
        via = False
        for index, (kind, token) in enumerate(statement[1:], 1):
            if kind == "point":
                if statement[index - 1][1] == "RECT":
                    continue
                if via:
                    raise DefError(f"net {net}: wiring goes on past a via on {layer}")
                point, _ = coordinates(token, previous)
                if previous is not None:
                    segments.append((layer, *previous, *point))
                previous = point
            elif token != "RECT":
                if token not in vias:
                    raise DefError(f"net {net}: via {token} is in neither the technology LEF nor the DEF")
                via = True
    return segments


def length(segment):
    return abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])


# ============================================================================
# Drawing
# ============================================================================

def draw(design, entries, wires, widths, macros, fill, units, args):
    components = design["components"]
    used = [entry.instance for entry in entries if entry.kind == "spare"]
    moved = list(dict.fromkeys(entry.instance for entry in entries if entry.kind == "pin"))
    labels = {}
    free_clusters = defaultdict(list)
    for name, part in components.items():
        kind = macros.get(part["master"], {}).get("class", "")
        if not kind.startswith("CORE") or kind == "CORE SPACER" or part["master"] in fill:
            continue
        cluster = SPARE_NAME.fullmatch(name)
        if cluster and cluster.group(2) in CLUSTER_CELLS:
            labels[name] = "used" if name in used else "free"
            free_clusters[cluster_label(name)].append(name)
        else:
            labels[name] = "cell"
    stray = [name for name in used if labels.get(name) != "used"]
    if stray:
        raise LayoutError(f"{stray[0]} of a spare line is no spare cluster cell")
    chip = chip_parts(design, macros, labels)

    used_clusters = defaultdict(list)
    for name in used:
        used_clusters[cluster_label(name)].append(name)
    for label in used_clusters:
        del free_clusters[label]

    # Wire boxes in microns, by layer
    layers = defaultdict(float)
    wire_boxes = defaultdict(list)
    for segments in wires.values():
        for layer, x1, y1, x2, y2 in segments:
            half = 0.5 * widths[layer]
            layers[layer] += length((layer, x1, y1, x2, y2)) / units
            wire_boxes[layer].append(((min(x1, x2) - half) / units, (min(y1, y2) - half) / units,
                                      (max(x1, x2) + half) / units, (max(y1, y2) + half) / units))
    unknown = [layer for layer in layers if layer not in LAYER_COLOURS]
    if unknown:
        raise LayoutError(f"no colour for wiring on {unknown[0]}")
    layers = {layer: layers[layer] for layer in LAYER_COLOURS if layer in layers}
    marked = {"moved": [outline(components[name], macros) for name in moved],
              "used": [outline(components[name], macros) for name in used]}

    # The whole die, and below it a close-up of the patch at the die's
    # proportions
    die = design["die"]
    edge = 0.005 * (die[2] - die[0])
    area = (die[0] - edge, die[1] - edge, die[2] + edge, die[3] + edge)
    scale = (area[2] - area[0]) / args.width
    label_size = args.label_pixels * scale
    close = close_up(marked["used"] + marked["moved"] + [box for boxes in wire_boxes.values() for box in boxes],
                     area, CLOSE_MARGIN_UM)
    gap = 2.0 * label_size
    panel_height = (area[2] - area[0]) * (close[3] - close[1]) / (close[2] - close[0])
    panel = (area[0], area[1] - gap - panel_height, area[2], area[1] - gap)

    legend_entries = [("used", USED_COLOUR, f"used spare cells, {len(used)}"),
                      ("clusters", "#ffffff", "clusters " + " ".join(sorted(used_clusters))),
                      ("moved", MOVED_COLOUR, f"cells with a moved input, {len(moved)}"),
                      ("free", FREE_COLOUR, f"free spare cells, {len(chip['cells']['free'])}"),
                      ("cell", CELL_COLOUR, "cells of release 1.3")]
    legend_entries += [(layer, LAYER_COLOURS[layer], f"{layer} wiring, {total / 1000:.2f} mm")
                       for layer, total in layers.items()]
    legend = Legend(legend_entries, (area[0], panel[1], area[2], area[3]), label_size)

    drawing = Drawing()
    styles = {"die": drawing.style("die", fill="#ffffff", frame="#606060"),
              "core": drawing.style("core", fill="#f6f7f8"),
              "cell": drawing.style("cells", fill=CELL_COLOUR),
              "free": drawing.style("free", fill=FREE_COLOUR),
              "free outline": drawing.style("free outlines", frame=FREE_COLOUR),
              "parts": macro_pad_styles(drawing)}

    # Wires take a frame two pixels wide, because a signal wire is a tenth of
    # a pixel wide on the whole die
    styles["wires"] = {layer: drawing.style(layer, fill=LAYER_COLOURS[layer], frame=LAYER_COLOURS[layer], width=2)
                       for layer in layers}
    styles["outline"] = drawing.style("outlines", frame=OUTLINE_COLOUR)
    styles["moved"] = drawing.style("moved", frame=MOVED_COLOUR, width=2)
    styles["used"] = drawing.style("used", fill=USED_COLOUR, frame=USED_COLOUR, width=2)
    close_style = drawing.style("close-up", frame="#000000", width=2)
    styles["label back"] = drawing.style("label backs", fill="#ffffff", frame="#ffffff")
    legend.add_styles(drawing)
    styles["text"] = drawing.style("texts", frame="#000000", text=True)

    clusters = {"free": free_clusters, "used": used_clusters}
    for view in (View(drawing, area, area), View(drawing, close, panel)):
        draw_view(view, chip, clusters, wire_boxes, marked, components, macros, styles, scale, label_size)
    drawing.box(close_style, close)
    drawing.box(close_style, panel)
    drawing.text(styles["text"], f"close-up, {close[2] - close[0]:.0f} um wide", panel[0] + 0.5 * label_size,
                 panel[3] - label_size, label_size, align="left")

    legend.draw(drawing, styles["text"])
    Path(args.picture).parent.mkdir(parents=True, exist_ok=True)
    drawing.save(args.picture, legend.canvas, args.width)
    return {"used": len(used), "moved": len(moved), "free": len(chip["cells"]["free"]),
            "clusters": sorted(used_clusters), "layers": layers}


def draw_view(view, chip, clusters, wire_boxes, marked, components, macros, styles, scale, label_size):
    """One view of the layout; sizes given in pixels keep them in every view."""
    scale /= view.factor
    label_size /= view.factor
    margin = 2.0 * scale

    # Die, core and cells
    view.box(styles["die"], chip["die"])
    view.box(styles["core"], chip["core"])
    for box in chip["cells"]["cell"]:
        view.box(styles["cell"], box)
    for box in chip["cells"]["free"] + chip["cells"]["used"]:
        view.box(styles["free"], box)
    for names in clusters["free"].values():
        view.box(styles["free outline"], cluster_outline(names, components, macros, margin))

    # Macros and pads, cut at the view's edge
    parts = {"macros": [], "io_cells": [], "bond_pads": []}
    for macro in chip["macros"]:
        box = view.clip(macro["box"])
        if box:
            parts["macros"].append({"name": macro["name"], "box": box})
    for pad in chip["io_cells"]:
        box = view.clip(pad["box"])
        if box:
            parts["io_cells"].append({"name": pad["name"], "box": box})
    parts["bond_pads"] = [box for box in map(view.clip, chip["bond_pads"]) if box]
    draw_macros_and_pads(view, parts, styles["parts"], styles["text"], label_size)

    # Wiring, used clusters, their cells and names
    for layer, boxes in wire_boxes.items():
        for box in boxes:
            view.box(styles["wires"][layer], box)
    outlines = {label: cluster_outline(names, components, macros, margin) for label, names in clusters["used"].items()}
    for box in outlines.values():
        view.box(styles["outline"], box)
    for box in marked["moved"]:
        view.box(styles["moved"], box)
    for box in marked["used"]:
        view.box(styles["used"], box)
    for label, (x, y) in place_numbers(outlines, label_size, parts["macros"]).items():
        half_width = 0.5 * len(label) * CHARACTER_WIDTH * label_size + 0.15 * label_size
        view.box(styles["label back"], (x - half_width, y - 0.6 * label_size, x + half_width, y + 0.6 * label_size))
        view.text(styles["text"], label, x, y, label_size)


class View:
    """An area of the layout drawn, scaled, into a box of the picture."""

    def __init__(self, drawing, source, target):
        self.drawing = drawing
        self.source = source
        self.factor = (target[2] - target[0]) / (source[2] - source[0])
        self.shift = (target[0] - source[0] * self.factor, target[1] - source[1] * self.factor)

    def clip(self, rect):
        box = (max(rect[0], self.source[0]), max(rect[1], self.source[1]),
               min(rect[2], self.source[2]), min(rect[3], self.source[3]))
        return box if box[0] < box[2] and box[1] < box[3] else None

    def point(self, x, y):
        return self.shift[0] + x * self.factor, self.shift[1] + y * self.factor

    def box(self, layer, rect):
        box = self.clip(rect)
        if box:
            self.drawing.box(layer, (*self.point(box[0], box[1]), *self.point(box[2], box[3])))

    def text(self, layer, string, x, y, size, vertical=False, align="center"):
        if self.source[0] <= x <= self.source[2] and self.source[1] <= y <= self.source[3]:
            self.drawing.text(layer, string, *self.point(x, y), size * self.factor, vertical, align)


def close_up(boxes, area, margin):
    """Box around the given ones with a margin, widened to the proportions of the area and kept inside it."""
    box = [min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
           max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin]
    ratio = (area[3] - area[1]) / (area[2] - area[0])
    width, height = box[2] - box[0], box[3] - box[1]
    width, height = max(width, height / ratio), max(height, width * ratio)
    width, height = min(width, area[2] - area[0]), min(height, area[3] - area[1])
    middle = (0.5 * (box[0] + box[2]), 0.5 * (box[1] + box[3]))
    left = min(max(middle[0] - 0.5 * width, area[0]), area[2] - width)
    bottom = min(max(middle[1] - 0.5 * height, area[1]), area[3] - height)
    return (left, bottom, left + width, bottom + height)


def cluster_outline(names, components, macros, margin):
    boxes = [outline(components[name], macros) for name in names]
    return (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
            max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)


if __name__ == "__main__":
    sys.exit(main())
