#!/usr/bin/env python3
# ============================================================================
# spare_check.py : placement and connections of the spare clusters
# ============================================================================

import argparse
import fnmatch
import sys
import time
from collections import Counter, defaultdict

from chip_netlist import CheckError
from metal_patch import moved_pins, used_spares
from spare_layout import (BUFFER, CLOCK_GATE, CLUSTER_CELLS, FLOPS, GATE, LINK, TIE_OUTPUTS, TREE_INPUTS,
                          Layout, assign_units, clusters_of, distance, read_chains, read_lefs, read_plan,
                          registers_of, unescape, unit_of)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--plan", help="placement plan; without it every cluster holds the whole cell table")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--register-reach", type=float, default=200.0, help="um")
    parser.add_argument("--flop-reach", type=float, default=50.0, help="um")
    parser.add_argument("--buffer-reach", type=float, default=10.0, help="um")
    parser.add_argument("--chain-length", type=int, nargs=2, default=[1744, 1745], metavar=("MIN", "MAX"))
    parser.add_argument("--chain-spares", type=int, default=20)
    parser.add_argument("--clock-pad", required=True, help="pad instance of the core clock")
    parser.add_argument("--scan-enable-pad", required=True)
    parser.add_argument("--excluded-gates", nargs="*", default=[], help="wrapper gates that no spare gate may use")
    parser.add_argument("--patch", help="metal patch whose spare cells are in use")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        faults, summary = check(args)
    except CheckError as error:
        print(f"spare_check: cannot run: {error}")
        return 2
    for line in summary:
        print(line)
    for fault in faults:
        print(f"spare_check: FAIL: {fault}")
    print(f"spare_check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults, {time.monotonic() - start:.1f} s)")
    return 1 if faults else 0


# ============================================================================
# Checks
# ============================================================================

def check(args):
    macros = read_lefs(args.lefs)
    layout = Layout(args.def_file, macros)
    chains = read_chains(args.chains)
    plan, planned_chains = read_plan(args.plan) if args.plan else (None, {})
    clusters = clusters_of(layout)
    if not clusters:
        raise CheckError(f"{args.def_file}: no spare cells (no component named spare_cNN_*)")
    for cluster in clusters:
        for component in list(cluster.cells.values()) + list(cluster.extra.values()):
            if component.master not in macros:
                raise CheckError(f"{component.name}: master {component.master} not in the LEF files")
            layout.center(component.name)
    registers = registers_of(layout)
    if not registers:
        raise CheckError(f"{args.def_file}: no register")
    for register in registers:
        layout.center(register.name)
    for pad in (args.clock_pad, args.scan_enable_pad):
        if pad not in layout.components:
            raise CheckError(f"{args.def_file}: pad {pad} missing")
    used = used_spares(args.patch) if args.patch else {}
    moved = moved_pins(args.patch) if args.patch else {}

    faults = []
    summary = []
    owner = {component.name: cluster for cluster in clusters for component in cluster.cells.values()}

    faults += contents(clusters, plan)
    reach_faults, worst = register_reach(clusters, registers, args.register_reach)
    faults += reach_faults
    flop_faults, flop_rows = flop_distances(layout, clusters, args, used)
    faults += flop_faults
    gate_faults, gate_rows = gate_clocks(layout, clusters, args, used)
    faults += gate_faults
    faults += ties(layout, clusters, owner, used)
    faults += tree_inputs(layout, clusters, registers, args.scan_enable_pad, used)
    if args.patch:
        faults += used_cells(layout, clusters, owner, used, moved)
    chain_faults, chain_rows = chain_checks(layout, clusters, chains, planned_chains, args, used)
    faults += chain_faults
    assign_units(clusters, registers, args.units, args.register_reach)
    served = defaultdict(list)
    for cluster in clusters:
        served[cluster.unit].append(cluster.label)
    for unit in args.units:
        if not served.get(unit):
            faults.append(f"unit {unit} is served by no cluster")

    # Summary
    masters = Counter(component.master for cluster in clusters for component in cluster.cells.values())
    buffers = Counter(component.master for cluster in clusters for component in cluster.extra.values())
    summary.append(f"spare_check: {len(clusters)} clusters, {sum(masters.values())} spare cells, "
                   f"{sum(buffers.values())} other cells named spare_cNN_*, {len(registers)} registers")
    if args.patch:
        summary.append(f"spare_check: {args.patch} uses {len(used)} spare cells and moves {len(moved)} other pins; "
                       f"the rules for free spares hold for the other {sum(masters.values()) - len(used)}")
    summary.append("spare cells per master:")
    for master, count in sorted(masters.items()):
        summary.append(f"  {master:<20} {count:>5}")
    for master, count in sorted(buffers.items()):
        summary.append(f"  {master:<20} {count:>5}  (buffers of the stage)")
    name, reach, label = worst
    summary.append(f"worst register distance: {reach:.1f} um, {name} to {label} "
                   f"(limit {args.register_reach:g} um)")
    summary += unit_table(clusters, registers, args.units, served, args.register_reach)
    summary.append("clusters (flop distances to the gate in um, b where a buffer beside the gate clocks the flop):")
    summary.append(f"  {'cluster':<8} {'center x':>9} {'center y':>9}  {'unit':<18} {'flop_0':>7} {'flop_1':>7}  "
                   f"wrapper gate")
    for cluster in clusters:
        flops = flop_rows.get(cluster.label, {})
        center = cluster.center or (0.0, 0.0)
        summary.append(f"  {cluster.label:<8} {center[0]:>9.1f} {center[1]:>9.1f}  {str(cluster.unit):<18} "
                       f"{flops.get('flop_0', '-'):>7} {flops.get('flop_1', '-'):>7}  "
                       f"{gate_rows.get(cluster.label, '-')}")
    summary.append("chains:")
    summary.append(f"  {'chain':>5} {'length':>7} {'spares':>7}")
    for chain, length, spares in chain_rows:
        summary.append(f"  {chain:>5} {length:>7} {spares:>7}")
    return faults, summary


def contents(clusters, plan):
    """Every planned cell present with the table's master, and no other spare cell
    but buffers of the stage."""
    faults = []
    found = {cluster.number: cluster for cluster in clusters}
    if plan is not None:
        for number in sorted(set(plan) - set(found)):
            faults.append(f"planned cluster c{number:02d} has no cell in the layout")
    for cluster in clusters:
        if plan is None:
            expected = {cluster.name(suffix): master for suffix, master in CLUSTER_CELLS.items()}
        elif cluster.number not in plan:
            faults.append(f"{cluster.label} is not in the placement plan")
            expected = {}
        else:
            expected = plan[cluster.number]
        placed = {component.name: component for component in cluster.cells.values()}
        for name, master in sorted(expected.items()):
            suffix = name[len(cluster.name("")):]
            if CLUSTER_CELLS.get(suffix) != master:
                faults.append(f"{name} is planned as a {master}, the cluster table gives {CLUSTER_CELLS.get(suffix)}")
            if name not in placed:
                faults.append(f"{cluster.label} lacks {name} ({master})")
        for name, component in sorted(placed.items()):
            suffix = name[len(cluster.name("")):]
            if component.master != CLUSTER_CELLS[suffix]:
                faults.append(f"{name} is a {component.master}, the cluster table gives {CLUSTER_CELLS[suffix]}")
            elif plan is not None and name not in expected:
                faults.append(f"{name} is not in the placement plan")
        for component in cluster.extra.values():
            if not BUFFER.fullmatch(component.master):
                faults.append(f"{component.name} ({component.master}) is neither a cell of the cluster table "
                              f"nor a buffer")
    return faults


def register_reach(clusters, registers, limit):
    faults = []
    worst = ("-", 0.0, "-")
    centers = [(cluster.label, cluster.center) for cluster in clusters if cluster.center]
    for register in registers:
        label, center = min(centers, key=lambda item: distance(register.center, item[1]))
        reach = distance(register.center, center)
        if reach > worst[1]:
            worst = (register.name, reach, label)
        if reach > limit:
            faults.append(f"register {register.name} is {reach:.1f} um from the nearest cluster center "
                          f"({label}, limit {limit:g} um)")
    return faults, worst


def flop_distances(layout, clusters, args, used):
    """Each free spare flop near its gate, or clocked by a buffer beside the gate."""
    faults = []
    rows = defaultdict(dict)
    for cluster in clusters:
        gate = cluster.cells.get(GATE)
        if gate is None:
            continue
        for suffix in FLOPS:
            flop = cluster.cells.get(suffix)
            if flop is None or flop.name in used:
                continue
            reach = distance(layout.center(flop.name), layout.center(gate.name))
            rows[cluster.label][suffix] = f"{reach:.1f}"
            _, driver, passed = layout.source(flop.name, "CLK")
            if driver != (gate.name, "GCLK"):
                above = f"{driver[0]} {driver[1]}" if driver else "no driver"
                net = layout.net_of.get((flop.name, "CLK"))
                faults.append(f"{flop.name} CLK (net {net}) comes from {above}, not from {gate.name} GCLK")
                continue
            if reach <= args.flop_reach:
                continue
            if len(passed) == 1:
                beside = distance(layout.center(passed[0]), layout.center(gate.name))
                if beside <= args.buffer_reach:
                    rows[cluster.label][suffix] += "b"
                    continue
                faults.append(f"{flop.name} is {reach:.1f} um from {gate.name} (limit {args.flop_reach:g} um), "
                              f"and its clock buffer {passed[0]} stands {beside:.1f} um from the gate "
                              f"(limit {args.buffer_reach:g} um)")
            else:
                faults.append(f"{flop.name} is {reach:.1f} um from {gate.name} (limit {args.flop_reach:g} um) "
                              f"without a clock buffer beside the gate")
    return faults, rows


def is_wrapper(layout, instance):
    return (CLOCK_GATE.fullmatch(layout.master(instance)) is not None and instance.endswith(".u_cell")
            and "clockgate$" not in instance)


def gate_clocks(layout, clusters, args, used):
    """Each free spare gate clocked by a wrapper gate whose only root is the core clock pad."""
    faults = []
    rows = {}
    clock_root = {(args.clock_pad, "p2c")}
    for cluster in clusters:
        gate = cluster.cells.get(GATE)
        if gate is None or gate.name in used:
            continue
        net, driver, passed = layout.source(gate.name, "CLK")
        if driver is None:
            faults.append(f"{gate.name} CLK (net {net}) has no driver")
            continue
        through = f" through {len(passed)} buffers" if passed else ""
        if driver[1] != "GCLK" or not is_wrapper(layout, driver[0]):
            faults.append(f"{gate.name} CLK comes from {driver[0]} {driver[1]} ({layout.master(driver[0])})"
                          f"{through}, not from a wrapper gate's GCLK")
            continue
        rows[cluster.label] = unescape(driver[0])
        if any(fnmatch.fnmatchcase(unescape(driver[0]), pattern) for pattern in args.excluded_gates):
            faults.append(f"{gate.name} CLK comes from {driver[0]}, a wrapper gate that spare gates must not use")
        roots = layout.roots(driver[0], "CLK")
        if roots != clock_root:
            names = ", ".join(sorted(" ".join(root) for root in roots))
            faults.append(f"{gate.name} CLK comes from {driver[0]}, whose clock roots are {names}, "
                          f"not {args.clock_pad} alone")
    return faults, rows


def ties(layout, clusters, owner, used):
    """Tie nets that stay in their cluster, and the inputs of free spares on a tie cell of
    the same cluster."""
    faults = []
    for cluster in clusters:
        for suffix, component in cluster.cells.items():
            output = TIE_OUTPUTS.get(component.master)
            if output is None:
                continue
            net = layout.net_of.get((component.name, output))
            if net is None:
                continue
            for instance, pin in layout.loads(net):
                if owner.get(instance) is not cluster:
                    where = f"cluster {owner[instance].label}" if instance in owner else "not a spare cell"
                    faults.append(f"tie net {net} of {component.name} has a load {instance} {pin} ({where})")
        for suffix, component in cluster.cells.items():
            if component.name in used:
                continue
            macro = layout.macros[component.master]
            for pin in macro.inputs():
                net = layout.net_of.get((component.name, pin))
                if net is None:
                    faults.append(f"{component.name} input {pin} is unconnected")
                    continue
                if pin in TREE_INPUTS.get(suffix, ()):
                    continue
                driver = layout.driver(net)
                if driver is None or layout.master(driver[0]) not in TIE_OUTPUTS or owner.get(driver[0]) is not cluster:
                    source = f"{driver[0]} {driver[1]}" if driver else "no single driver"
                    faults.append(f"{component.name} input {pin} is on net {net} from {source}, "
                                  f"not on a tie cell of {cluster.label}")
        for component in cluster.extra.values():
            for pin in layout.macros[component.master].inputs():
                if (component.name, pin) not in layout.net_of:
                    faults.append(f"{component.name} input {pin} is unconnected")
    return faults


def tree_inputs(layout, clusters, registers, scan_enable_pad, used):
    """Scan enable from the scan-enable pad, reset from a root that resets registers."""
    faults = []
    reset_roots = set()
    for register in registers:
        _, driver, passed = layout.source(register.name, "RESET_B", LINK)
        if driver and inversions(layout, passed) % 2 == 0:
            reset_roots.add(driver)
    for cluster in clusters:
        for suffix in (GATE,) + FLOPS:
            component = cluster.cells.get(suffix)
            if component is None or component.name in used or (component.name, "SCE") not in layout.net_of:
                continue
            _, driver, passed = layout.source(component.name, "SCE", LINK)
            if driver != (scan_enable_pad, "p2c") or inversions(layout, passed) % 2:
                faults.append(f"{component.name} SCE does not come from {scan_enable_pad} through buffers")
            if suffix in FLOPS and (component.name, "RESET_B") in layout.net_of:
                _, driver, passed = layout.source(component.name, "RESET_B", LINK)
                inverted = inversions(layout, passed) % 2
                if driver not in reset_roots or inverted:
                    above = f"{driver[0]} {driver[1]}{' inverted' if inverted else ''}" if driver else "no driver"
                    faults.append(f"{component.name} RESET_B comes from {above}, not from the root of a "
                                  f"register reset tree")
    return faults


def used_cells(layout, clusters, owner, used, moved):
    """Inputs of used spares on driven nets, their unused inputs on ties of their own
    cluster, their outputs with loads, and every connection as the patch gives it."""
    faults = []
    spares = {component.name: component for cluster in clusters for component in cluster.cells.values()}
    for instance, pins in sorted(used.items()):
        component = spares.get(instance)
        if component is None:
            faults.append(f"the patch uses {instance}, which is no spare cell of the layout")
            continue
        cluster = owner[instance]
        macro = layout.macros[component.master]
        for pin in macro.inputs():
            net = layout.net_of.get((instance, pin))
            if net is None:
                faults.append(f"used spare {instance} input {pin} is unconnected")
                continue
            driver = layout.driver(net)
            if driver is None:
                faults.append(f"used spare {instance} input {pin} is on net {net} without a single driver")
            elif layout.master(driver[0]) in TIE_OUTPUTS and owner.get(driver[0]) is not cluster:
                faults.append(f"used spare {instance} input {pin} is on tie net {net} of {driver[0]}, "
                              f"not on a tie cell of {cluster.label}")
        for pin in macro.outputs():
            net = layout.net_of.get((instance, pin))
            if net is None:
                faults.append(f"used spare {instance} output {pin} is unconnected")
            elif not layout.loads(net):
                faults.append(f"used spare {instance} output {pin} on net {net} drives no load")
    given = {(instance, pin): net for instance, pins in used.items() for pin, net in pins.items()}
    for (instance, pin), net in sorted({**given, **moved}.items()):
        if instance not in layout.components:
            if instance not in used:
                faults.append(f"the patch moves {instance} {pin}, but {instance} is not in the layout")
            continue
        placed = layout.net_of.get((instance, pin))
        if placed != net:
            faults.append(f"{instance} {pin} is on net {placed or '(none)'} in the layout, the patch gives {net}")
    return faults


def inversions(layout, passed):
    return sum(1 for instance in passed if layout.master(instance).startswith("sg13g2_inv_"))


def chain_checks(layout, clusters, chains, planned_chains, args, used):
    """Chain lengths, spare flops per chain and the links beside every free spare flop."""
    faults = []
    rows = []
    spare_flops = {cluster.cells[suffix].name for cluster in clusters for suffix in FLOPS if suffix in cluster.cells}
    placed = defaultdict(list)
    low, high = args.chain_length
    for chain, members in chains.items():
        spares = 0
        for position, instance in enumerate(members):
            if instance not in layout.components:
                faults.append(f"chain {chain} position {position}: {instance} is not in the DEF")
                continue
            if instance not in spare_flops:
                continue
            spares += 1
            placed[instance].append((chain, position))
            if instance in used:
                continue
            if position > 0:
                _, driver, passed = layout.source(instance, "SCD", LINK)
                if driver != (members[position - 1], "Q") or inversions(layout, passed) % 2:
                    faults.append(f"chain {chain} position {position}: {instance} SCD does not come from "
                                  f"{members[position - 1]} Q")
            if position + 1 < len(members) and members[position + 1] not in used:
                _, driver, passed = layout.source(members[position + 1], "SCD", LINK)
                if driver != (instance, "Q") or inversions(layout, passed) % 2:
                    faults.append(f"chain {chain} position {position + 1}: {members[position + 1]} SCD does not "
                                  f"come from {instance} Q")
        rows.append((chain, len(members), spares))
        if not low <= len(members) <= high:
            faults.append(f"chain {chain} holds {len(members)} flops, outside {low}..{high}")
        if spares != args.chain_spares:
            faults.append(f"chain {chain} holds {spares} spare flops, not {args.chain_spares}")
    for flop in sorted(spare_flops):
        if len(placed[flop]) != 1:
            faults.append(f"{flop} is in {len(placed[flop])} chain positions, not one")
        elif flop in planned_chains and placed[flop][0][0] != planned_chains[flop]:
            faults.append(f"{flop} is in chain {placed[flop][0][0]}, the plan gives chain {planned_chains[flop]}")
    return faults, rows


def unit_table(clusters, registers, units, served, radius):
    worst = defaultdict(float)
    counts = Counter()
    centers = [cluster.center for cluster in clusters if cluster.center]
    for register in registers:
        unit = unit_of(register.name, units)
        if unit is None:
            continue
        counts[unit] += 1
        worst[unit] = max(worst[unit], min(distance(register.center, center) for center in centers))
    lines = ["units (matched one to one with the cluster holding most of their registers within "
             f"{radius:g} um, smallest unit first; other clusters serve their largest unit there):",
             f"  {'unit':<18} {'registers':>9} {'worst um':>9}  clusters"]
    for unit in units:
        lines.append(f"  {unit:<18} {counts[unit]:>9} {worst[unit]:>9.1f}  {' '.join(served.get(unit, [])) or '-'}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
