#!/usr/bin/env python3
# ============================================================================
# spare_plan.py : spare-cell clusters placed in free sites
# ============================================================================

import argparse
import re
import sys

import numpy

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------

# Flops and the gate go first, nearest the window's center, so that the
# gate's clock reaches both flops over a short wire
CLUSTER = [
    ("flop_0", "sg13g2_sdfrbpq_1"),
    ("flop_1", "sg13g2_sdfrbpq_1"),
    ("gate", "sg13g2_slgcp_1"),
    ("mux2", "sg13g2_mux2_2"),
    ("a21oi", "sg13g2_a21oi_2"),
    ("xor2", "sg13g2_xor2_1"),
    ("buf", "sg13g2_buf_4"),
    ("nand2_0", "sg13g2_nand2_2"),
    ("nand2_1", "sg13g2_nand2_2"),
    ("nor2_0", "sg13g2_nor2_2"),
    ("nor2_1", "sg13g2_nor2_2"),
    ("inv_0", "sg13g2_inv_4"),
    ("inv_1", "sg13g2_inv_4"),
    ("o21ai", "sg13g2_o21ai_1"),
    ("tielo_0", "sg13g2_tielo"),
    ("tielo_1", "sg13g2_tielo"),
    ("tielo_2", "sg13g2_tielo"),
    ("tielo_3", "sg13g2_tielo"),
    ("tiehi", "sg13g2_tiehi"),
]

UNITS = ["capture_writer", "chip_timing", "code_port", "delay_lines", "filter_array", "frame_assembler", "mbist",
         "memory_access", "quiescent_tracker", "register_bank", "sample_capture", "sample_fifo", "slot_scheduler",
         "spi_slave", "symbol_decoder", "window_stage"]

# Control units in and south of the macro channel, where fixes are likely
CONTROL_UNITS = ["register_bank", "spi_slave", "memory_access", "slot_scheduler", "capture_writer",
                 "frame_assembler"]

REGISTER = re.compile(r"sg13g2_sdfrbpq_\d+$")
FILLER = re.compile(r"sg13g2_(fill|decap)_\d+$")


def fail(message):
    print(f"spare_plan: cannot run: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = None
    rows = []
    cells = []
    blockages = []
    section = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "ROW":
            rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
        elif words[0] in ("COMPONENTS", "BLOCKAGES") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                if "UNPLACED" in line:
                    continue
                fail(f"{path}: unparsed component line: {line.strip()}")
            master = words[2]
            if master not in sizes:
                fail(f"{path}: no LEF size for {master}")
            cells.append((words[1].replace("\\", ""), master, int(match.group(2)), int(match.group(3)),
                          match.group(4)))
        elif section == "BLOCKAGES" and words[0] == "-" and "PLACEMENT" in words:
            match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                fail(f"{path}: unparsed blockage line: {line.strip()}")
            blockages.append(tuple(int(value) for value in match.groups()))
    if units is None or not rows or not cells:
        fail(f"{path}: no units, rows or components")
    return units, rows, cells, blockages


# ----------------------------------------------------------------------------
# Free-site map
# ----------------------------------------------------------------------------

class SiteMap:
    def __init__(self, units, rows, cells, blockages, sizes):
        self.units = units
        self.x0 = min(row[0] for row in rows)
        self.step = rows[0][4]
        if any((row[0] - self.x0) % self.step or row[4] != self.step for row in rows):
            fail("rows do not share one site grid")
        self.sites = max((row[0] - self.x0) // self.step + row[3] for row in rows)
        heights = sorted(set(row[1] for row in rows))
        self.row_y = numpy.array(heights)
        self.row_height = int(min(numpy.diff(self.row_y)))
        self.orient = {}
        self.used = numpy.ones((len(heights), self.sites), dtype=bool)
        for x, y, orient, count, _ in rows:
            index = heights.index(y)
            first = (x - self.x0) // self.step
            self.used[index, first:first + count] = False
            self.orient[index] = orient
        for name, master, x, y, orient in cells:
            if FILLER.match(master):
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.mark(x, y, x + round(width * units), y + round(height * units))
        # Macro rows keep their gaps for the routes that cross them
        for x0, y0, x1, y1 in blockages:
            self.mark(self.x0, y0, self.x0 + self.sites * self.step, y1)

    def mark(self, x0, y0, x1, y1):
        rows = numpy.nonzero((self.row_y < y1) & (self.row_y + self.row_height > y0))[0]
        first = max(0, (x0 - self.x0) // self.step)
        last = min(self.sites, -(-(x1 - self.x0) // self.step))
        if rows.size and last > first:
            self.used[rows, first:last] = True

    def free_sites(self):
        return int((~self.used).sum())

    def pack(self, cx, cy, widths, half):
        """Sites for cells of the given widths (in sites) inside a window of
        half-size half around (cx, cy), nearest the center first, or None."""
        rows = [index for index, y in enumerate(self.row_y)
                if y >= cy - half and y + self.row_height <= cy + half]
        if not rows:
            return None
        first = max(0, (cx - half - self.x0) // self.step)
        last = min(self.sites, (cx + half - self.x0) // self.step)
        if last <= first:
            return None
        center_site = (cx - self.x0) / self.step
        window = self.used[rows, first:last].copy()
        order = sorted(range(len(rows)), key=lambda k: abs(self.row_y[rows[k]] + self.row_height / 2 - cy))
        places = []
        for width in widths:
            best = None
            for k in order:
                free = ~window[k]
                if free.sum() < width:
                    continue
                runs = numpy.convolve(free.astype(int), numpy.ones(width, dtype=int), "valid") == width
                starts = numpy.nonzero(runs)[0]
                if starts.size == 0:
                    continue
                distance = numpy.abs(first + starts + width / 2 - center_site) * self.step
                pick = int(numpy.argmin(distance))
                cost = distance[pick] + abs(self.row_y[rows[k]] + self.row_height / 2 - cy)
                if best is None or cost < best[0]:
                    best = (cost, k, int(starts[pick]))
            if best is None:
                return None
            _, k, start = best
            window[k, start:start + width] = True
            places.append((rows[k], first + start))
        return places

    def release(self, places, widths):
        for (row, site), width in zip(places, widths):
            self.used[row, site:site + width] = False

    def commit(self, places, widths):
        for (row, site), width in zip(places, widths):
            if self.used[row, site:site + width].any():
                fail("a planned cell overlaps a used site")
            self.used[row, site:site + width] = True


# ----------------------------------------------------------------------------
# Planning
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^(\d+) (\d+) (\S+)$", line)
        if not match:
            fail(f"{path}: unparsed line: {line}")
        chains.setdefault(int(match.group(1)), []).append(match.group(3).replace("\\", ""))
    if not chains:
        fail(f"{path}: no chains")
    return chains


def center_of(members, step, row_height):
    return (numpy.mean([x + width * step / 2 for _, _, x, _, _, width in members]),
            numpy.mean([y + row_height / 2 for _, _, _, y, _, _ in members]))


def unit_of(name):
    parts = name.split(".")
    if len(parts) > 2 and parts[0] == "u_core" and parts[1].startswith("u_"):
        return parts[1][2:]
    return None


def two_groups(points):
    """k-means with two centers, started from the extremes of the wider axis."""
    axis = 0 if numpy.ptp(points[:, 0]) >= numpy.ptp(points[:, 1]) else 1
    centers = numpy.array([points[numpy.argmin(points[:, axis])], points[numpy.argmax(points[:, axis])]],
                          dtype=float)
    for _ in range(20):
        labels = numpy.argmin(numpy.abs(points[:, None, :] - centers[None, :, :]).sum(axis=2), axis=1)
        centers = numpy.array([numpy.median(points[labels == k], axis=0) for k in (0, 1)])
    return centers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach-um", type=float, default=200.0)
    parser.add_argument("--aim-um", type=float, default=180.0)
    parser.add_argument("--window-um", type=float, default=40.0)
    parser.add_argument("--search-um", type=float, default=600.0)
    parser.add_argument("--max-clusters", type=int, default=80)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain-quota", type=int, default=20)
    parser.add_argument("--keep-clear", default="")
    parser.add_argument("--clear-um", type=float, default=60.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    for _, master in CLUSTER:
        if master not in sizes:
            fail(f"no LEF size for {master}")
    units, rows, cells, blockages = read_def(args.def_file, sizes)
    sitemap = SiteMap(units, rows, cells, blockages, sizes)
    free_before = sitemap.free_sites()
    step = sitemap.step
    widths = [round(sizes[master][0] * units / step) for _, master in CLUSTER]
    half = round(args.window_um * units / 2)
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
    # margin and whose tree the router must not disturb
    if args.keep_clear:
        pattern = re.compile(args.keep_clear)
        clear = round(args.clear_um * units)
        kept = [(x, y) for name, x, y in registers if pattern.match(name)]
        if not kept:
            fail(f"no register matches {args.keep_clear}")
        for x, y in kept:
            sitemap.mark(x - clear, y - clear, x + clear, y + clear)

    # Candidate centers, spiralling out from a target
    grid = round(2.4 * units)
    span = round(args.search_um * units)
    offsets = [(dx * grid, dy * grid) for dx in range(-span // grid, span // grid + 1)
               for dy in range(-span // grid, span // grid + 1)]
    offsets.sort(key=lambda offset: (abs(offset[0]) + abs(offset[1]), offset))

    clusters = []

    def place(target, unit, reason):
        tx, ty = (int(round(value)) for value in target)
        for dx, dy in offsets:
            places = sitemap.pack(tx + dx, ty + dy, widths, half)
            if places is None:
                continue
            sitemap.commit(places, widths)
            number = len(clusters)
            members = []
            for (suffix, master), (row, site), width in zip(CLUSTER, places, widths):
                x = sitemap.x0 + site * step
                y = int(sitemap.row_y[row])
                members.append((f"spare_c{number:02d}_{suffix}", master, x, y, sitemap.orient[row], width))
            center = center_of(members, step, sitemap.row_height)
            clusters.append({"number": number, "unit": unit, "reason": reason, "target": (tx, ty), "places": places,
                             "window": (tx + dx - half, ty + dy - half, tx + dx + half, ty + dy + half),
                             "center": center, "cells": members})
            return clusters[-1]
        fail(f"no free window within {args.search_um} um of ({tx / units:.1f}, {ty / units:.1f}) for {reason}")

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

    # More clusters until every register has one within reach. A target whose
    # nearest free window reaches none of the registers left is not tried
    # again.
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
            sitemap.release(cluster["places"], widths)
            banned[pick] = True

    # Clusters whose registers all have another one within reach go again,
    # latest first
    for cluster in [cluster for cluster in reversed(clusters) if cluster["reason"].startswith("reach")]:
        clusters.remove(cluster)
        if (distances() > reach).any():
            clusters.append(cluster)
            clusters.sort(key=lambda kept: kept["number"])
        else:
            sitemap.release(cluster["places"], widths)
    for number, cluster in enumerate(clusters):
        if cluster["number"] != number:
            old_prefix = f"spare_c{cluster['number']:02d}_"
            cluster["cells"] = [(f"spare_c{number:02d}_" + name[len(old_prefix):], *rest)
                                for name, *rest in cluster["cells"]]
            cluster["number"] = number

    # Every chain takes its quota, so the clusters that cover the fewest
    # registers keep a single spare flop
    chains = read_chains(args.chains)
    total = args.chain_quota * len(chains)
    flops = 2 * len(clusters)
    if flops < total:
        fail(f"{len(clusters)} clusters hold {flops} spare flops, fewer than {total}")
    order = [cluster for cluster in reversed(clusters) if cluster["reason"].startswith("reach")]
    order += [cluster for cluster in reversed(clusters) if cluster not in order and cluster["unit"] not in CONTROL_UNITS]
    for cluster in order:
        if flops == total:
            break
        kept = [cell for cell in cluster["cells"] if not cell[0].endswith("_flop_1")]
        saved = (cluster["cells"], cluster["center"])
        cluster["cells"] = kept
        cluster["center"] = center_of(kept, step, sitemap.row_height)
        if (distances() > reach).any():
            cluster["cells"], cluster["center"] = saved
            continue
        flop = [cell for cell in saved[0] if cell[0].endswith("_flop_1")][0]
        sitemap.release([(list(sitemap.row_y).index(flop[3]), (flop[2] - sitemap.x0) // step)], [flop[5]])
        cluster["single"] = True
        flops -= 1
    if flops != total:
        fail(f"{flops} spare flops left, the chains take {total}")

    # Spare flops go to chains by least total distance to each chain's
    # nearest flop, under the quota: a greedy start, then pairwise swaps
    places = {name: (x + round(sizes[master][0] * units / 2), y + round(sizes[master][1] * units / 2))
              for name, master, x, y, _ in cells}
    spares = [(cluster["number"], cell) for cluster in clusters for cell in cluster["cells"] if cell[1] == CLUSTER[0][1]]
    spare_points = numpy.array([(cell[2] + cell[5] * step / 2, cell[3] + sitemap.row_height / 2) for _, cell in spares])
    chain_ids = sorted(chains)
    cost = numpy.zeros((len(spares), len(chain_ids)))
    for column, chain in enumerate(chain_ids):
        try:
            members = numpy.array([places[name] for name in chains[chain]], dtype=float)
        except KeyError as error:
            fail(f"chain {chain} names {error} that the DEF lacks")
        cost[:, column] = numpy.abs(spare_points[:, None, :] - members[None, :, :]).sum(axis=2).min(axis=1)
    assigned = [-1] * len(spares)
    room = {column: args.chain_quota for column in range(len(chain_ids))}
    regret = numpy.sort(cost, axis=1)
    for index in sorted(range(len(spares)), key=lambda k: regret[k, 0] - regret[k, 1]):
        column = min((column for column in room if room[column]), key=lambda column: cost[index, column])
        assigned[index] = column
        room[column] -= 1
    improved = True
    while improved:
        improved = False
        for a in range(len(spares)):
            for b in range(a + 1, len(spares)):
                i, j = assigned[a], assigned[b]
                if i != j and cost[a, j] + cost[b, i] < cost[a, i] + cost[b, j] - 1:
                    assigned[a], assigned[b] = j, i
                    improved = True
    chain_of = {cell[0]: chain_ids[assigned[index]] for index, (_, cell) in enumerate(spares)}
    link = max(cost[index, assigned[index]] for index in range(len(spares)))

    nearest = distances()

    # Plan and report
    with open(args.plan, "w") as handle:
        handle.write("# Generated by scripts/spare_plan.py from the start DEF; do not edit\n")
        handle.write("# cluster instance master x y orient (DEF units)\n")
        for cluster in clusters:
            for name, master, x, y, orient, _ in cluster["cells"]:
                chain = f" {chain_of[name]}" if name in chain_of else ""
                handle.write(f"{cluster['number']} {name} {master} {x} {y} {orient}{chain}\n")

    with open(args.report, "w") as handle:
        handle.write("# spare plan\n")
        handle.write(f"clusters          {len(clusters)}\n")
        handle.write(f"cells             {sum(len(cluster['cells']) for cluster in clusters)}\n")
        handle.write(f"registers         {len(registers)}\n")
        handle.write(f"worst_reach_um    {nearest.max() / units:.1f}\n")
        handle.write(f"spare_flops       {total}, {args.chain_quota} a chain\n")
        handle.write(f"single_flop       {sum(1 for cluster in clusters if cluster.get('single'))} clusters\n")
        handle.write(f"worst_chain_um    {link / units:.1f} from a spare flop to its chain's nearest flop\n")
        handle.write(f"free_sites        {free_before} before, {sitemap.free_sites()} after\n")
        handle.write("# cluster unit center_um target_um window_um reason\n")
        for cluster in clusters:
            cx, cy = cluster["center"]
            tx, ty = cluster["target"]
            box = " ".join(f"{value / units:.1f}" for value in cluster["window"])
            handle.write(f"{cluster['number']:2d} {cluster['unit']:18s} ({cx / units:7.1f} {cy / units:7.1f}) "
                         f"({tx / units:7.1f} {ty / units:7.1f}) [{box}] {cluster['reason']}\n")
        handle.write("# end\n")
    print(f"spare_plan: {len(clusters)} clusters, worst register {nearest.max() / units:.1f} um from a cluster")


if __name__ == "__main__":
    main()
