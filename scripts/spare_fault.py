#!/usr/bin/env python3
# ============================================================================
# spare_fault.py : broken copies of a spare layout for its check
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from chip_netlist import CheckError
from spare_layout import FLOPS, GATE, TIE_OUTPUTS, Layout, clusters_of, distance, read_lefs, registers_of

PLACE = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")


def moved(lines, component, dx, dy):
    """Shift one component line by a distance in database units."""
    number = component.line - 1
    line, count = PLACE.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + dx} "
                                           f"{int(match.group(3)) + dy}{match.group(4)}", lines[number], count=1)
    if count != 1:
        raise CheckError(f"line {component.line} holds no place: {lines[number].strip()[:80]}")
    lines[number] = line


def covered(registers, centers, reach):
    return {register.name for register in registers
            if any(distance(register.center, center) <= reach for center in centers)}


# ----------------------------------------------------------------------------
# One cluster far away
# ----------------------------------------------------------------------------

def cluster_far(layout, lines, clusters, registers, reach):
    """Move the cluster that alone covers the most registers to the die corner farthest
    from every register."""
    centers = {cluster.label: cluster.center for cluster in clusters}
    before = covered(registers, centers.values(), reach)
    alone = {}
    for cluster in clusters:
        others = [center for label, center in centers.items() if label != cluster.label]
        alone[cluster.label] = before - covered(registers, others, reach)
    cluster = max(clusters, key=lambda item: (len(alone[item.label]), -item.number))
    if not alone[cluster.label]:
        raise CheckError("every register is within reach of two clusters, so no single move uncovers one")
    left, bottom, right, top = layout.die
    corners = [(left + 20, bottom + 20), (left + 20, top - 20), (right - 20, bottom + 20), (right - 20, top - 20)]
    target = max(corners, key=lambda corner: min(distance(register.center, corner) for register in registers))
    dx = round((target[0] - cluster.center[0]) * layout.units)
    dy = round((target[1] - cluster.center[1]) * layout.units)
    for component in list(cluster.cells.values()) + list(cluster.extra.values()):
        moved(lines, component, dx, dy)
    others = [center for label, center in centers.items() if label != cluster.label] + [target]
    lost = sorted(before - covered(registers, others, reach))
    if not lost:
        raise CheckError(f"moving {cluster.label} to {target} uncovers no register")
    return (f"{cluster.label} moved by ({dx / layout.units:.1f}, {dy / layout.units:.1f}) um, "
            f"{len(lost)} registers lose their cluster"), f"spare_check: FAIL: register {lost[0]} is "


# ----------------------------------------------------------------------------
# One spare flop far from its gate
# ----------------------------------------------------------------------------

def flop_far(layout, lines, clusters, offset):
    """Move a spare flop that its gate clocks directly to the offset east or west of the gate."""
    for cluster in clusters:
        gate = cluster.cells.get(GATE)
        for suffix in FLOPS:
            flop = cluster.cells.get(suffix)
            if gate is None or flop is None:
                continue
            _, driver, passed = layout.source(flop.name, "CLK")
            if driver != (gate.name, "GCLK") or passed:
                continue
            gate_x, gate_y = layout.center(gate.name)
            flop_x, flop_y = layout.center(flop.name)
            target_x = gate_x + offset if gate_x + offset < layout.die[2] - 20 else gate_x - offset
            dx = round((target_x - flop_x) * layout.units)
            dy = round((gate_y - flop_y) * layout.units)
            moved(lines, flop, dx, dy)
            return (f"{flop.name} moved to {offset:g} um from {gate.name}",
                    f"spare_check: FAIL: {flop.name} is {offset:.1f} um from {gate.name}")
    raise CheckError("no spare flop is clocked directly by its gate")


# ----------------------------------------------------------------------------
# One pin on another net
# ----------------------------------------------------------------------------

def move_pin(layout, lines, instance, pin, new_net):
    """Take a pin off its net's connections and put it first on another net."""
    old_net = layout.net_of[(instance, pin)]
    text = f"( {instance} {pin} )"
    number = layout.net_lines[old_net] - 1
    while text not in lines[number]:
        number += 1
        if lines[number].strip().startswith("- ") or number - layout.net_lines[old_net] > 10000:
            raise CheckError(f"{text} not found in net {old_net}")
    lines[number] = lines[number].replace(" " + text, "", 1) if " " + text in lines[number] else \
        lines[number].replace(text, "", 1)
    header = layout.net_lines[new_net] - 1
    start = lines[header].index(f"- {new_net} ") + len(f"- {new_net} ")
    lines[header] = lines[header][:start] + text + " " + lines[header][start:]
    return old_net


# ----------------------------------------------------------------------------
# One spare gate on an inferred gate
# ----------------------------------------------------------------------------

def gate_inferred(layout, lines, clusters):
    """Move a spare gate's CLK to the GCLK net of the nearest inferred gate."""
    inferred = [name for name, component in layout.components.items()
                if name.startswith("clockgate$") and (name, "GCLK") in layout.net_of]
    if not inferred:
        raise CheckError("no inferred clock gate with a GCLK net")
    for cluster in clusters:
        gate = cluster.cells.get(GATE)
        if gate is None or (gate.name, "CLK") not in layout.net_of:
            continue
        nearest = min(inferred, key=lambda name: distance(layout.center(name), layout.center(gate.name)))
        new_net = layout.net_of[(nearest, "GCLK")]
        old_net = move_pin(layout, lines, gate.name, "CLK", new_net)
        return (f"{gate.name} CLK moved from net {old_net} to {new_net} ({nearest} GCLK)",
                f"spare_check: FAIL: {gate.name} CLK comes from {nearest} GCLK")
    raise CheckError("no spare gate with a connected CLK")


# ----------------------------------------------------------------------------
# One tied input on another cluster's tie
# ----------------------------------------------------------------------------

def tie_other(layout, lines, clusters):
    """Move the first tied input of a spare cell to the first tie-low net of the
    nearest other cluster."""
    others = [cluster for cluster in clusters if "tielo_0" in cluster.cells]
    for cluster in clusters:
        candidates = [other for other in others if other is not cluster]
        if not candidates:
            continue
        for _, component in sorted(cluster.cells.items()):
            if component.master in TIE_OUTPUTS:
                continue
            for pin in layout.macros[component.master].inputs():
                net = layout.net_of.get((component.name, pin))
                driver = layout.driver(net) if net else None
                if driver is None or layout.master(driver[0]) not in TIE_OUTPUTS or \
                        not driver[0].startswith(cluster.name("")):
                    continue
                other = min(candidates, key=lambda item: distance(item.center, cluster.center))
                tie = other.cells["tielo_0"].name
                new_net = layout.net_of.get((tie, "L_LO"))
                if new_net is None:
                    raise CheckError(f"{tie} L_LO is unconnected")
                move_pin(layout, lines, component.name, pin, new_net)
                return (f"{component.name} {pin} moved from net {net} to {new_net} of {other.label}",
                        f"spare_check: FAIL: {component.name} input {pin} is on net {new_net} from {tie} L_LO, "
                        f"not on a tie cell of {cluster.label}")
    raise CheckError("no tied spare input beside a second cluster")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--register-reach", type=float, default=200.0, help="um")
    parser.add_argument("--flop-offset", type=float, default=80.0, help="um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--faults", nargs="+", default=["cluster_far", "flop_far", "gate_inferred"],
                        choices=["cluster_far", "flop_far", "gate_inferred", "tie_other"])
    args = parser.parse_args()

    try:
        layout = Layout(args.def_file, read_lefs(args.lefs))
        clusters = clusters_of(layout)
        if not clusters:
            raise CheckError(f"{args.def_file}: no spare cells")
        registers = registers_of(layout)
        source = Path(args.def_file).read_text().splitlines(keepends=True)
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        faults = {
            "cluster_far": lambda lines: cluster_far(layout, lines, clusters, registers, args.register_reach),
            "flop_far": lambda lines: flop_far(layout, lines, clusters, args.flop_offset),
            "gate_inferred": lambda lines: gate_inferred(layout, lines, clusters),
            "tie_other": lambda lines: tie_other(layout, lines, clusters),
        }
        for name in args.faults:
            fault = faults[name]
            lines = list(source)
            what, expected = fault(lines)
            (out / f"{name}.def").write_text("".join(lines))
            (out / f"{name}.expect").write_text(expected + "\n")
            print(f"spare_fault: {name}.def: {what}")
    except CheckError as error:
        print(f"spare_fault: cannot run: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
