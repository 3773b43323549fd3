#!/usr/bin/env python3
# ============================================================================
# spare_map.py : table of spare cells for later ECOs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from chip_netlist import CheckError
from metal_patch import used_spares
from spare_layout import (FLOPS, GATE, SPARE_NAME, TIE_OUTPUTS, TREE_INPUTS, Layout, assign_units, clusters_of,
                          read_chains, read_lefs, registers_of, unescape)

COLUMNS = ["kind", "cluster", "unit", "instance", "master", "x_um", "y_um", "orient", "window_um", "plan", "ties",
           "clock_net", "clock_leaf", "wrapper_gate", "wrapper_enable", "open_full", "open_partial", "open_idle",
           "reset_net", "scan_enable_net", "chain", "position", "use"]
WORKLOADS = ("full", "partial", "idle")
PLAN_ROW = re.compile(r"(\d+) (\w+) +\( *(-?[\d.]+) +(-?[\d.]+)\) +\( *(-?[\d.]+) +(-?[\d.]+)\) +"
                      r"\[(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)\] +(.+)")
OPEN_ROW = re.compile(r"(\S+)\s+(u_core\.\S+\.u_cell)\s+\d+\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)(?:\s.*)?")


def open_fractions(path):
    """Open fraction of every wrapper gate per workload, from a power record's gate table."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: power record missing")
    fractions = {}
    inside = False
    for line in path.read_text().splitlines():
        if re.match(r"\d+\.\d+ Open fraction", line):
            inside = True
            continue
        if inside and fractions and line.startswith("==="):
            break
        match = OPEN_ROW.fullmatch(line.strip()) if inside else None
        if match:
            fractions[match.group(2)] = dict(zip(WORKLOADS, match.group(3, 4, 5)))
    if not fractions:
        raise CheckError(f"{path}: no gate rows in its open fraction table")
    return fractions


def plan_windows(path):
    """Window and reason of every cluster in the placement plan's report."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: plan report missing")
    windows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text[:1].isdigit():
            continue
        match = PLAN_ROW.fullmatch(text)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed cluster row {text[:80]!r}")
        windows[int(match.group(1))] = (" ".join(match.group(7, 8, 9, 10)), match.group(11))
    if not windows:
        raise CheckError(f"{path}: no cluster rows")
    return windows


def net(layout, instance, pin):
    return layout.net_of.get((instance, pin), "-")


def rows_of(layout, clusters, chains, fractions, windows, used):
    positions = {instance: (chain, position) for chain, members in chains.items()
                 for position, instance in enumerate(members)}
    rows = []
    for cluster in clusters:
        cells = list(cluster.cells.values())
        left = min(component.x for component in cells)
        bottom = min(component.y for component in cells)
        right = max(component.x + layout.macros[component.master].width for component in cells)
        top = max(component.y + layout.macros[component.master].height for component in cells)
        window, reason = f"{left:.3f} {bottom:.3f} {right:.3f} {top:.3f}", "-"
        if windows:
            if cluster.number not in windows:
                raise CheckError(f"{cluster.label} is not in the plan report")
            window, reason = windows[cluster.number]
        rows.append({"kind": "cluster", "cluster": cluster.label, "unit": cluster.unit or "-",
                     "x_um": f"{cluster.center[0]:.3f}", "y_um": f"{cluster.center[1]:.3f}",
                     "window_um": window, "plan": reason})
        for suffix, component in sorted(cluster.cells.items()) + sorted(cluster.extra.items()):
            row = {"kind": "clock_buffer" if suffix in cluster.extra else "spare", "cluster": cluster.label,
                   "unit": cluster.unit or "-", "instance": component.name, "master": component.master,
                   "x_um": f"{component.x:.3f}", "y_um": f"{component.y:.3f}", "orient": component.orient}
            macro = layout.macros[component.master]
            tied = [f"{pin}={net(layout, component.name, pin)}" for pin in macro.inputs()
                    if pin not in TREE_INPUTS.get(suffix, ()) and suffix not in cluster.extra]
            output = TIE_OUTPUTS.get(component.master)
            if output:
                tied = [f"{output}={net(layout, component.name, output)}"]
            row["ties"] = " ".join(tied) or "-"
            if suffix not in cluster.extra:
                pins = used.get(component.name)
                row["use"] = "used " + " ".join(f"{pin}={net}" for pin, net in pins.items()) if pins else "free"
            if suffix == GATE:
                row["clock_net"] = net(layout, component.name, "CLK")
                _, driver, passed = layout.source(component.name, "CLK")
                row["clock_leaf"] = row["clock_net"]
                for buffer in passed:
                    if not SPARE_NAME.fullmatch(buffer):
                        break
                    row["clock_leaf"] = net(layout, buffer, "A")
                if driver and driver[1] == "GCLK":
                    wrapper = driver[0]
                    row["wrapper_gate"] = wrapper
                    row["wrapper_enable"] = net(layout, wrapper, "GATE")
                    opened = fractions.get(unescape(wrapper), {})
                    for workload in WORKLOADS:
                        row[f"open_{workload}"] = opened.get(workload, "-")
                row["scan_enable_net"] = net(layout, component.name, "SCE")
            elif suffix in FLOPS:
                row["clock_net"] = net(layout, component.name, "CLK")
                row["reset_net"] = net(layout, component.name, "RESET_B")
                row["scan_enable_net"] = net(layout, component.name, "SCE")
                if component.name in positions:
                    row["chain"], row["position"] = (str(value) for value in positions[component.name])
            elif suffix in cluster.extra:
                row["clock_net"] = net(layout, component.name, "X")
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--register-reach", type=float, default=200.0, help="um")
    parser.add_argument("--open-fractions", help="power record with the open fraction of every gate")
    parser.add_argument("--plan-report", help="placement plan's report with the window of every cluster")
    parser.add_argument("--patch", help="metal patch whose spare cells are in use")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        layout = Layout(args.def_file, read_lefs(args.lefs))
        chains = read_chains(args.chains)
        clusters = clusters_of(layout)
        if not clusters:
            raise CheckError(f"{args.def_file}: no spare cells (no component named spare_cNN_*)")
        for cluster in clusters:
            for component in list(cluster.cells.values()) + list(cluster.extra.values()):
                layout.center(component.name)
        assign_units(clusters, registers_of(layout), args.units, args.register_reach)
        fractions = open_fractions(args.open_fractions) if args.open_fractions else {}
        windows = plan_windows(args.plan_report) if args.plan_report else {}
        used = used_spares(args.patch) if args.patch else {}
        spares = {component.name for cluster in clusters for component in cluster.cells.values()}
        unknown = sorted(set(used) - spares)
        if unknown:
            raise CheckError(f"{args.patch} uses {unknown[0]}, which is no spare cell of {args.def_file}")
        rows = rows_of(layout, clusters, chains, fractions, windows, used)
    except CheckError as error:
        print(f"spare_map: cannot run: {error}")
        return 2

    source = args.open_fractions or "not given"
    header = [
        "# Generated by scripts/spare_map.py; do not edit.",
        f"# Layout {args.def_file}, chains {args.chains}.",
        "# The clock leaf of a spare gate is the net of its wrapper's tree above any buffer of the stage.",
        "# Places are DEF origins in um. A cluster row gives the mean of its cell centers, and "
        + (f"its window and reason in {args.plan_report}." if args.plan_report else "the extent of its cells."),
        f"# Open fractions of the wrapper gates per workload come from {source}, where a dash",
        "# means that no clock edge reached the gate. Names are as in the DEF, and '-' marks no value.",
    ]
    if args.patch:
        header.append(f"# A spare that {args.patch} uses is marked used with the pins and nets that the patch gives.")
    text = "\n".join(header + ["\t".join(COLUMNS)]
                     + ["\t".join(row.get(column, "-") for column in COLUMNS) for row in rows]) + "\n"
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    spares = sum(1 for row in rows if row["kind"] == "spare")
    missing = sorted({row["wrapper_gate"] for row in rows if row.get("wrapper_gate") and row.get("open_full") == "-"})
    in_use = f" ({len(used)} used)" if args.patch else ""
    print(f"spare_map: {output}: {len(clusters)} clusters, {spares} spare cells{in_use}, "
          f"{len(rows) - spares - len(clusters)} clock buffers")
    for wrapper in missing:
        print(f"spare_map: no open fraction for {wrapper}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
