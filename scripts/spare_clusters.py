#!/usr/bin/env python3
# ============================================================================
# spare_clusters.py : spare-cluster plan on a global placement
# ============================================================================

import argparse
import re
import sys

import numpy

from spare_plan import CLUSTER, CONTROL_UNITS, REGISTER, UNITS, read_def, read_sizes, two_groups, unit_of

# Rows that one cluster is stacked in, around its center
STACK_ROWS = 4


def fail(message):
    print(f"spare_clusters: cannot run: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Core and keep-outs
# ----------------------------------------------------------------------------

class Core:
    """Rows of the core and the centers that a cluster's window may take."""

    def __init__(self, rows, blockages, grid, half):
        self.step = rows[0][4]
        self.row_y = numpy.array(sorted(set(row[1] for row in rows)))
        self.row_height = int(min(numpy.diff(self.row_y)))
        self.orient = {y: orient for _, y, orient, _, _ in rows}
        self.x0 = min(row[0] for row in rows)
        self.x1 = max(row[0] + row[3] * row[4] for row in rows)
        self.y0 = int(self.row_y[0])
        self.y1 = int(self.row_y[-1]) + self.row_height
        self.half = half
        xs = numpy.arange(self.x0 + half, self.x1 - half + 1, grid)
        ys = numpy.arange(self.y0 + half, self.y1 - half + 1, grid)
        self.points = numpy.array([(x, y) for x in xs for y in ys], dtype=float)
        self.open = numpy.ones(len(self.points), dtype=bool)

        # Macro rows are left out whole, so that the gaps between the macros
        # keep their routes
        for _, y0, _, y1 in blockages:
            self.open &= ~((self.points[:, 1] - half < y1) & (self.points[:, 1] + half > y0))

    def close_around(self, places, clear):
        """No window within clear of any of the places."""
        for x, y in places:
            self.open &= ~((numpy.abs(self.points[:, 0] - x) < self.half + clear) &
                           (numpy.abs(self.points[:, 1] - y) < self.half + clear))

    def take(self, target, others):
        """The open center nearest the target whose window meets no other cluster's."""
        free = self.open.copy()
        for x, y in others:
            free &= ~((numpy.abs(self.points[:, 0] - x) < 2 * self.half) &
                      (numpy.abs(self.points[:, 1] - y) < 2 * self.half))
        if not free.any():
            return None
        gap = numpy.abs(self.points - numpy.asarray(target, dtype=float)).sum(axis=1)
        gap[~free] = numpy.inf
        return tuple(int(value) for value in self.points[int(numpy.argmin(gap))])

    def stack(self, center, cells):
        """Cells in the rows nearest the center, each row filled evenly to both sides."""
        cx, cy = center
        order = numpy.argsort(numpy.abs(self.row_y + self.row_height / 2 - cy), kind="stable")
        rows = sorted(int(self.row_y[index]) for index in order[:STACK_ROWS])
        widths = {y: 0 for y in rows}
        members = {y: [] for y in rows}
        for suffix, master, width in cells:
            y = min(rows, key=lambda row: (widths[row], abs(row + self.row_height / 2 - cy)))
            members[y].append((suffix, master, width))
            widths[y] += width
        placed = []
        for y in rows:
            x = self.x0 + round((cx - widths[y] / 2 - self.x0) / self.step) * self.step
            for suffix, master, width in members[y]:
                placed.append((suffix, master, x, y, self.orient[y], width))
                x += width
        return placed


def center_of(placed, row_height):
    return (numpy.mean([x + width / 2 for _, _, x, _, _, width in placed]),
            numpy.mean([y + row_height / 2 for _, _, _, y, _, _ in placed]))


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach-um", type=float, default=200.0)
    parser.add_argument("--aim-um", type=float, default=180.0)
    parser.add_argument("--window-um", type=float, default=40.0)
    parser.add_argument("--max-clusters", type=int, default=80)
    parser.add_argument("--spare-flops", type=int, required=True)
    parser.add_argument("--keep-clear", default="")
    parser.add_argument("--clear-um", type=float, default=60.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    for _, master in CLUSTER:
        if master not in sizes:
            fail(f"no LEF size for {master}")
    units, rows, cells, blockages = read_def(args.def_file, sizes)
    core = Core(rows, blockages, round(2.4 * units), round(args.window_um * units / 2))
    widths = {master: round(sizes[master][0] * units) for _, master in CLUSTER}
    reach = args.reach_um * units
    aim = args.aim_um * units

    registers = [(name, x + round(sizes[master][0] * units / 2), y + round(sizes[master][1] * units / 2))
                 for name, master, x, y, _ in cells if REGISTER.match(master)]
    if not registers:
        fail("no registers in the layout")
    points = numpy.array([(x, y) for _, x, y in registers], dtype=float)
    register_units = numpy.array([unit_of(name) or "" for name, _, _ in registers])
    for unit in UNITS:
        if not (register_units == unit).any():
            fail(f"no registers of unit {unit}")

    # No window near the sample port registers, whose clock skew has little
    # margin
    if args.keep_clear:
        pattern = re.compile(args.keep_clear)
        kept = [(x, y) for name, x, y in registers if pattern.match(name)]
        if not kept:
            fail(f"no register matches {args.keep_clear}")
        core.close_around(kept, round(args.clear_um * units))

    clusters = []

    def place(target, unit, reason, suffixes=None):
        center = core.take(target, [cluster["window_center"] for cluster in clusters])
        if center is None:
            fail(f"no open window left for {reason}")
        chosen = [(suffix, master, widths[master]) for suffix, master in CLUSTER
                  if suffixes is None or suffix in suffixes]
        placed = core.stack(center, chosen)
        cluster = {"number": len(clusters), "unit": unit, "reason": reason,
                   "target": tuple(int(round(value)) for value in target), "window_center": center,
                   "cells": placed, "center": center_of(placed, core.row_height)}
        clusters.append(cluster)
        return cluster

    def distances():
        centers = numpy.array([cluster["center"] for cluster in clusters])
        return numpy.abs(points[:, None, :] - centers[None, :, :]).sum(axis=2).min(axis=1)

    # One cluster per unit at its registers' median, two for control units
    for unit in UNITS:
        members = points[register_units == unit]
        if unit in CONTROL_UNITS and len(members) > 1:
            for index, center in enumerate(two_groups(members)):
                place(center, unit, f"{unit} registers, group {index + 1} of 2")
        else:
            place(numpy.median(members, axis=0), unit, f"{unit} registers")

    # More clusters until every register has one within reach, each aimed at
    # the register that gathers the most of those still beyond it. A target
    # whose nearest open window reaches none of them is not tried again.
    targets = points[::4]
    banned = numpy.zeros(len(targets), dtype=bool)
    while True:
        nearest = distances()
        uncovered = numpy.nonzero(nearest > reach)[0]
        if uncovered.size == 0:
            break
        if len(clusters) >= args.max_clusters or banned.all():
            names = ", ".join(registers[index][0] for index in uncovered[:5])
            fail(f"{uncovered.size} registers still out of reach at {len(clusters)} clusters: {names}")
        gathered = numpy.zeros(len(targets), dtype=int)
        for start in range(0, uncovered.size, 512):
            chunk = points[uncovered[start:start + 512]]
            gathered += (numpy.abs(targets[:, None, :] - chunk[None, :, :]).sum(axis=2) <= aim).sum(axis=1)
        gathered[banned] = -1
        pick = int(numpy.argmax(gathered))
        unit = register_units[pick * 4] or "top"
        cluster = place(targets[pick], unit, f"reach: {gathered[pick]} of {uncovered.size} registers beyond "
                                             f"{args.reach_um:.0f} um")
        if (distances() > reach).sum() == uncovered.size:
            clusters.remove(cluster)
            banned[pick] = True

    # Clusters whose registers all have another one within reach go again,
    # latest first
    for cluster in [cluster for cluster in reversed(clusters) if cluster["reason"].startswith("reach")]:
        clusters.remove(cluster)
        if (distances() > reach).any():
            clusters.append(cluster)
            clusters.sort(key=lambda kept: kept["number"])
    for number, cluster in enumerate(clusters):
        cluster["number"] = number

    # The chains take a fixed number of spare flops, so the clusters added
    # last for reach keep a single one, and then those of the units that are
    # no control units
    flops = 2 * len(clusters)
    if flops < args.spare_flops:
        fail(f"{len(clusters)} clusters hold {flops} spare flops, fewer than {args.spare_flops}")
    order = [cluster for cluster in reversed(clusters) if cluster["reason"].startswith("reach")]
    order += [cluster for cluster in reversed(clusters) if cluster not in order and cluster["unit"] not in CONTROL_UNITS]
    for cluster in order:
        if flops == args.spare_flops:
            break
        saved = (cluster["cells"], cluster["center"])
        kept = [(suffix, master, widths[master]) for suffix, master in CLUSTER if suffix != "flop_1"]
        cluster["cells"] = core.stack(cluster["window_center"], kept)
        cluster["center"] = center_of(cluster["cells"], core.row_height)
        if (distances() > reach).any():
            cluster["cells"], cluster["center"] = saved
            continue
        cluster["single"] = True
        flops -= 1
    if flops != args.spare_flops:
        fail(f"{flops} spare flops left, the chains take {args.spare_flops}")

    nearest = distances()

    # Plan and report
    with open(args.plan, "w") as handle:
        handle.write("# Generated by scripts/spare_clusters.py from the global placement; do not edit\n")
        handle.write("# cluster instance master x y orient (DEF units)\n")
        for cluster in clusters:
            for suffix, master, x, y, orient, _ in cluster["cells"]:
                handle.write(f"{cluster['number']} spare_c{cluster['number']:02d}_{suffix} {master} {x} {y} "
                             f"{orient}\n")

    with open(args.report, "w") as handle:
        handle.write("# spare plan\n")
        handle.write(f"clusters          {len(clusters)}\n")
        handle.write(f"cells             {sum(len(cluster['cells']) for cluster in clusters)}\n")
        handle.write(f"registers         {len(registers)}\n")
        handle.write(f"worst_reach_um    {nearest.max() / units:.1f} (planned to {args.reach_um:g})\n")
        handle.write(f"spare_flops       {flops}\n")
        handle.write(f"single_flop       {sum(1 for cluster in clusters if cluster.get('single'))} clusters\n")
        handle.write("# cluster unit center_um target_um window_um reason\n")
        for cluster in clusters:
            cx, cy = cluster["center"]
            tx, ty = cluster["target"]
            wx, wy = cluster["window_center"]
            box = " ".join(f"{value / units:.1f}" for value in (wx - core.half, wy - core.half,
                                                                wx + core.half, wy + core.half))
            handle.write(f"{cluster['number']:2d} {cluster['unit']:18s} ({cx / units:7.1f} {cy / units:7.1f}) "
                         f"({tx / units:7.1f} {ty / units:7.1f}) [{box}] {cluster['reason']}\n")
        handle.write("# end\n")
    print(f"spare_clusters: {len(clusters)} clusters, worst register {nearest.max() / units:.1f} um from a cluster")


if __name__ == "__main__":
    main()
