#!/usr/bin/env python3
# ============================================================================
# power_table.py : workload power by unit and cell class
# ============================================================================

import argparse
import collections
import re
import sys
import textwrap
from pathlib import Path

from chip_netlist import PASSIVE_CELLS, CheckError, ClockTracer, Netlist, function_pins, read_liberty
from workload_power import read_report

CLASSES = ["clock tree", "registers", "clock gates", "combinational"]
TITLES = {"full_load": "full load", "partial_load": "partial load", "idle": "idle"}
UNIT_NAME = re.compile(r"u_core\.u_([A-Za-z0-9_]+)\.")
PAD_NAME = re.compile(r"u_pad_\w+\.")

# The spare cells and the stage's buffers and hold cells for them
SPARE_PREFIX = "spare_"
SPARE_UNIT = "spare cells"

# Both totals come from one run of the timer, so they differ only by rounding
TOTAL_TOLERANCE = 0.002


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--workloads", nargs="+", required=True)
    parser.add_argument("--reports", required=True,
                        help="folder of the power check with TEST.instances.rpt and TEST.power.log")
    parser.add_argument("--constants", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--macro-cells", default="RM_IHPSG13_.*")
    parser.add_argument("--targets", nargs="*", default=[], metavar="TEST=PERCENT",
                        help="largest share of the first workload's standard-cell power for a workload")
    parser.add_argument("--run", default="", help="run record that the table belongs to, such as 016")
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        args.targets = read_targets(args.targets, args.workloads)
        text = table(args)
    except CheckError as error:
        print(f"power_table: FAIL: {error}")
        return 1
    if args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(text)
        print(f"power_table: written to {args.output}")
    else:
        print(text, end="")
    print("power_table: PASS")
    return 0


# ============================================================================
# Inputs
# ============================================================================

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_instances(path):
    """Internal, switching and leakage power of each instance, in watts."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: instance report missing")
    lines = path.read_text(errors="replace").splitlines()
    header = [line.split() for line in lines[:3]]
    if len(header) < 3 or header[0] != ["Internal", "Switching", "Leakage", "Total"] \
            or not set(lines[2].strip()) <= {"-"}:
        raise CheckError(f"{path}: no instance table header")
    power = {}
    for number, line in enumerate(lines[3:], 4):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 5:
                raise ValueError
            values = [float(value) for value in fields[:4]]
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-3 * abs(values[3]) + 1e-12:
            raise CheckError(f"{path}:{number}: parts do not add up to the total")
        name = unescape(fields[4])
        if name in power:
            raise CheckError(f"{path}:{number}: instance {name} given twice")
        power[name] = values[:3]
    if not power:
        raise CheckError(f"{path}: no instance")
    return power


def read_targets(items, workloads):
    """Largest share of the first workload's power, in percent, by workload."""
    targets = {}
    for item in items:
        test, _, value = item.partition("=")
        try:
            share = float(value)
        except ValueError:
            raise CheckError(f"target {item} is not TEST=PERCENT") from None
        if test not in workloads[1:]:
            raise CheckError(f"target {item} names no workload after {workloads[0]}")
        if not 0.0 < share <= 100.0:
            raise CheckError(f"target {item} is not a share between 0 and 100%")
        targets[test] = share
    return targets


def layout_of(log):
    """DEF and parasitics named in a power log."""
    text = Path(log).read_text(errors="replace")
    layout = re.search(r"Reading DEF file: (\S+)", text)
    parasitics = re.search(r"^power: parasitics (.+)$", text, re.M)
    if not layout or not parasitics:
        raise CheckError(f"{log}: layout or parasitics not named")
    return layout.group(1), parasitics.group(1)


# ============================================================================
# Classes and units
# ============================================================================

class Design:
    def __init__(self, netlist, liberty, constants, macro_cells, apart=None):
        self.netlist = netlist
        self.apart = apart
        self.liberty = liberty
        self.tracer = ClockTracer(netlist, liberty, constants)
        self.macro = re.compile(macro_cells)
        self.kind = {}
        self.unit = {}
        self.origin = {}
        self._classify()
        self._clock_network()
        self._units()

    def _classify(self):
        for name, instance in self.netlist.instances.items():
            cell = self.liberty.get(instance.cell)
            if cell is None:
                if re.fullmatch(PASSIVE_CELLS, instance.cell):
                    self.kind[name] = "passive"
                    continue
                raise CheckError(f"cell {instance.cell} of {name} is in no Liberty file")
            if cell.pad:
                self.kind[name] = "pad"
            elif self.macro.fullmatch(instance.cell):
                self.kind[name] = "macro"
            elif cell.clock_gate:
                self.kind[name] = "clock gates"
            elif cell.sequential:
                self.kind[name] = "registers"
            else:
                self.kind[name] = "combinational"

    # ------------------------------------------------------------------------
    # Clock network
    # ------------------------------------------------------------------------

    def _clock_network(self):
        """Cells on clock paths, each with the gate, divider or port above it."""
        origin_of_net = {}
        side_inputs = []
        for name, instance in self.netlist.instances.items():
            if self.kind[name] not in ("registers", "clock gates", "macro"):
                continue
            cell = self.liberty[instance.cell]
            for pin in sorted(cell.clock_pins):
                if pin in instance.pins:
                    self.origin[name] = self._walk(instance.pins[pin], origin_of_net, side_inputs)

        # The inputs that a clock mux does not select in this mode still
        # carry their clock, and so does a buffer that drives only a pad
        for net in side_inputs:
            if net not in origin_of_net:
                self._walk(net, origin_of_net, [], side=True)
        loads = collections.defaultdict(list)
        for name, instance in self.netlist.instances.items():
            cell = self.liberty.get(instance.cell)
            inputs = [pin for pin in instance.pins if cell and cell.pins.get(pin) == "input"]
            outputs = [pin for pin in instance.pins if cell and cell.pins.get(pin) == "output"]
            if self.kind[name] == "combinational" and len(inputs) == 1 and len(outputs) == 1:
                loads[instance.pins[inputs[0]]].append((name, instance.pins[outputs[0]]))
        queue = collections.deque(sorted(name for name, kind in self.kind.items() if kind == "clock tree"))
        while queue:
            name = queue.popleft()
            instance = self.netlist.instances[name]
            cell = self.liberty[instance.cell]
            for pin, net in instance.pins.items():
                if cell.pins.get(pin) != "output":
                    continue
                for load, _ in loads[net]:
                    if self.kind[load] == "combinational":
                        self.kind[load] = "clock tree"
                        self.origin[load] = self.origin[name]
                        queue.append(load)

    def _walk(self, net, origin_of_net, side_inputs, side=False):
        path = []
        while net not in origin_of_net:
            driver = self.tracer.drivers.get(net)
            if driver is None:
                raise CheckError(f"clock net {net} has no driver")
            if driver[0] == "port":
                origin_of_net[net] = ("port", driver[1])
                break
            if driver[0] == "assign":
                path.append((net, None))
                net = driver[1]
                continue
            instance, pin = driver
            if self.kind[instance.name] == "pad":
                net, _ = self.tracer._through(instance, pin)
                continue
            if self.kind[instance.name] in ("clock gates", "registers", "macro"):
                origin_of_net[net] = ("gate" if self.kind[instance.name] == "clock gates" else "divider",
                                      instance.name)
                break
            if len(path) > 200:
                raise CheckError(f"clock path at {net} is longer than 200 cells")
            path.append((net, instance.name))
            self.kind[instance.name] = "clock tree"
            followed, _ = self.tracer._through(instance, pin)
            tree = self.tracer.function(instance.cell, pin)
            side_inputs.extend(instance.pins[name] for name in sorted(function_pins(tree))
                               if name in instance.pins and instance.pins[name] != followed
                               and self.tracer.value(instance.pins[name]) is None)
            net = followed
        origin = origin_of_net[net]
        if side:
            origin = ("side", origin[1] if origin[0] == "port" else self.unit_name(origin[1]))
        for step_net, cell in path:
            origin_of_net[step_net] = origin
            if cell:
                self.origin[cell] = origin
        return origin

    @staticmethod
    def unit_name(name):
        match = UNIT_NAME.match(name)
        return match.group(1) if match else name

    # ------------------------------------------------------------------------
    # Units
    # ------------------------------------------------------------------------

    def _units(self):
        """Unit of each instance, from its name or from the cells that it feeds."""
        instances = self.netlist.instances
        for name in instances:
            if self.apart and name.startswith(self.apart):
                self.unit[name] = SPARE_UNIT
            elif self.kind[name] in ("pad", "passive") or PAD_NAME.match(name):
                self.unit[name] = "pads"
            elif self.kind[name] == "macro":
                self.unit[name] = "macros"
            elif self.kind[name] == "clock tree":
                self.unit[name] = "clock tree"
            else:
                match = UNIT_NAME.match(name)
                if match:
                    self.unit[name] = match.group(1)

        # A gate that synthesis inferred belongs to the unit of the registers below it
        below = collections.defaultdict(collections.Counter)
        for name, origin in self.origin.items():
            if self.kind[name] in ("registers", "clock gates") and origin[0] == "gate" and name in self.unit:
                below[origin[1]][self.unit[name]] += 1
        for gate in sorted(name for name in instances if self.kind[name] == "clock gates" and name not in self.unit):
            if not below[gate]:
                raise CheckError(f"clock gate {gate} drives no named register")
            self.unit[gate] = max(sorted(below[gate]), key=lambda unit: below[gate][unit])

        # Other cells take the unit of the nearest named cell in their fan-out,
        # and what feeds only pads takes that of its driver
        drivers = {}
        loads = collections.defaultdict(list)
        for name, instance in instances.items():
            cell = self.liberty.get(instance.cell)
            if cell is None:
                continue
            for pin, net in instance.pins.items():
                direction = cell.pins.get(pin, cell.pins.get(pin.split("[")[0]))
                if direction == "output":
                    drivers[net] = name
                elif direction == "input":
                    loads[net].append(name)
        # The spare cells hand their unit to no other cell, since the cells
        # that drive them also drive the design's own
        queue = collections.deque(sorted(name for name, unit in self.unit.items()
                                         if unit not in ("pads", "macros", "clock tree", SPARE_UNIT)))
        while queue:
            name = queue.popleft()
            for pin, net in sorted(instances[name].pins.items()):
                source = drivers.get(net)
                if source and source not in self.unit:
                    self.unit[source] = self.unit[name]
                    queue.append(source)
        queue = collections.deque(sorted(name for name, unit in self.unit.items()
                                         if unit not in ("pads", "macros", SPARE_UNIT)))
        while queue:
            name = queue.popleft()
            for pin, net in sorted(instances[name].pins.items()):
                if drivers.get(net) != name:
                    continue
                for load in loads[net]:
                    if load not in self.unit:
                        self.unit[load] = self.unit[name]
                        queue.append(load)
        for name in instances:
            self.unit.setdefault(name, "core, other")

    def branch(self, name):
        """Row of the clock tree table for one clock tree cell."""
        kind, source = self.origin[name]
        if kind == "port":
            return f"{source}, before any gate"
        if kind == "side":
            return f"{source}, to unselected clock mux inputs"
        if kind == "divider":
            return f"after the divider of {self.unit.get(source, source)}"
        if source in self.unit and self.unit[source] != "clock tree":
            return f"behind gates of {self.unit[source]}"
        return f"behind {source}"


# ============================================================================
# Table
# ============================================================================

def table(args):
    netlist = Netlist(args.netlist)
    liberty = read_liberty(args.liberty)
    constants = {}
    for item in args.constants:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"constant {item} is not PORT=0 or PORT=1")
        constants[port] = int(value)
    design = Design(netlist, liberty, constants, args.macro_cells, apart=SPARE_PREFIX)

    reports = Path(args.reports)
    power = {}
    groups = {}
    layouts = set()
    for test in args.workloads:
        power[test] = read_instances(reports / f"{test}.instances.rpt")
        groups[test] = read_report(reports / f"{test}.power.log")[0]
        layouts.add(layout_of(reports / f"{test}.power.log"))
    if len(layouts) != 1:
        raise CheckError(f"the workloads were run on different layouts: {sorted(layouts)}")
    layout, parasitics = layouts.pop()

    # Every cell of the netlist has its figure, and the layout adds only
    # cells without power (fill, I/O fillers, bond pads)
    sums = {}
    for test in args.workloads:
        figures = power[test]
        missing = [name for name in netlist.instances if design.kind[name] != "passive" and name not in figures]
        if missing:
            raise CheckError(f"{test}: {len(missing)} netlist instances have no power figure, such as {missing[0]}")
        extra = [name for name in figures if name not in netlist.instances and sum(figures[name]) != 0.0]
        if extra:
            raise CheckError(f"{test}: {len(extra)} instances outside the netlist draw power, such as {extra[0]}")
        sums[test] = summarize(design, figures)
        check_groups(test, sums[test], groups[test])

    lines = header(args, layout, parasitics, len(netlist.instances))
    lines += class_table(args.workloads, sums)
    lines += ratio_table(args.workloads, sums, args.targets)
    for number, test in enumerate(args.workloads, 2):
        lines += unit_table(number, test, sums[test])
    lines += branch_table(len(args.workloads) + 2, args.workloads, sums)
    return "\n".join(lines) + "\n"


def summarize(design, figures):
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    branches = collections.defaultdict(lambda: [0, 0.0])
    counts = collections.Counter()
    for name, kind in design.kind.items():
        if kind == "passive":
            continue
        internal, switching, leakage = figures[name]
        unit = design.unit[name]
        key = kind if kind in CLASSES else "other"
        units[unit][key] += internal + switching
        units[unit]["leakage"] += leakage
        units[unit]["total"] += internal + switching + leakage
        counts[unit] += 1
        if kind == "clock tree" and unit != SPARE_UNIT:
            branch = branches[design.branch(name)]
            branch[0] += 1
            branch[1] += internal + switching + leakage
    return {"units": units, "branches": branches, "counts": counts}


def check_groups(test, summary, group):
    """The table must account for the same power as the power check."""
    units = summary["units"]
    cells = sum(values["total"] for unit, values in units.items() if unit not in ("pads", "macros"))
    checked = [("standard cells", cells, sum(group[name][3] for name in ("Sequential", "Combinational", "Clock"))),
               ("pads", units["pads"]["total"], group["Pad"][3]),
               ("macros", units["macros"]["total"], group["Macro"][3])]
    for what, found, reported in checked:
        if abs(found - reported) > TOTAL_TOLERANCE * max(reported, 1e-6):
            raise CheckError(f"{test}: {what} add up to {found * 1e3:.4f} mW by instance, "
                             f"the power report gives {reported * 1e3:.4f} mW")


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

def spoken(workloads):
    names = [TITLES.get(test, test) for test in workloads]
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def percent(value):
    return f"{value:.1f}%"


def rst_table(rows, align, after=(), total=True):
    """Table with its header, body, total row and rows after the total."""
    rows = rows + list(after)
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [cell.ljust(width) if side == "<" else cell.rjust(width)
                 for cell, width, side in zip(row, widths, align)]
        return "  ".join(cells).rstrip()

    if not total:
        return [rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule]
    total = len(rows) - len(after) - 1
    lines = [rule, line(rows[0]), rule] + [line(row) for row in rows[1:total]] + [rule, line(rows[total]), rule]
    if after:
        lines += [line(row) for row in after] + [rule]
    return lines


def header(args, layout, parasitics, instances):
    name = Path(args.output).name if args.output else "power_table.rst"
    title = f"{args.run} Power by unit and class" if args.run else "Power by unit and class"
    source = (f"This file is generated by ``scripts/power_table.py`` (``make power-table``) and is not edited "
              f"by hand. It reads the power check's per-instance reports of the netlist ``{args.netlist}`` "
              f"({instances:,} instances) on the layout ``{layout}``, with parasitics {parasitics}, for the "
              f"workloads {spoken(args.workloads)} at the typical corner.")
    if args.run:
        source += f" The run is recorded in runs {args.run}."
    method = ("Clock tree cells are the buffers, inverters, muxes and delay cells on clock paths, and are "
              "counted apart from the units. Cells that synthesis or the layout added without a unit name are "
              "counted with the unit of the nearest named cell that they feed, and inferred clock gates with the "
              "unit of the registers below them. The spare cells, with the buffers and hold cells that were "
              f"placed for them (every instance whose name starts with ``{SPARE_PREFIX}``), are a class and a unit of "
              "their own, leakage included, and are left out of the clock tree and the other classes. The power "
              "that their input pins add to the nets of other cells is counted with the cells that drive those "
              "nets. The leakage of every other class is a column of its own. Figures are in mW.")
    return ([".. " + "=" * 76, f".. {name} : workload power by unit and cell class", ".. " + "=" * 76, "",
             "=" * len(title), title, "=" * len(title), ""]
            + textwrap.wrap(source, 78) + [""] + textwrap.wrap(method, 78) + [""])


def class_table(workloads, sums):
    lines = ["1 By class", "==========", "", "Power by cell class is listed below.", ""]
    rows = [["Class"] + [TITLES.get(test, test) for test in workloads]]
    cells = {test: [values for unit, values in sums[test]["units"].items()
                    if unit not in ("pads", "macros", SPARE_UNIT)] for test in workloads}
    for kind in CLASSES:
        rows.append([kind] + [milliwatts(sum(values[kind] for values in cells[test])) for test in workloads])
    rows.append([SPARE_UNIT] + [milliwatts(spare_cells(sums[test])) for test in workloads])
    rows.append(["leakage"] + [milliwatts(sum(values["leakage"] for values in cells[test])) for test in workloads])
    rows.append(["standard cells"] + [milliwatts(standard_cells(sums[test])) for test in workloads])
    after = [[unit] + [milliwatts(sums[test]["units"][unit]["total"]) for test in workloads]
             for unit in ("pads", "macros")]
    return lines + rst_table(rows, "<" + ">" * len(workloads), after) + [""]


def standard_cells(summary):
    return sum(values["total"] for unit, values in summary["units"].items() if unit not in ("pads", "macros"))


def spare_cells(summary):
    return summary["units"][SPARE_UNIT]["total"] if SPARE_UNIT in summary["units"] else 0.0


def ratio_table(workloads, sums, targets):
    first = workloads[0]
    reference = TITLES.get(first, first)
    lines = textwrap.wrap(
        f"The standard-cell power of each workload and its ratio to that of {reference} are listed below, with "
        "and without the spare cells, against the specification's targets for the ratio.", 78) + [""]
    rows = [["Workload", "standard cells", SPARE_UNIT, "spare share", "without spare", "ratio",
             "ratio without spare", "target"]]
    full = standard_cells(sums[first])
    full_without = full - spare_cells(sums[first])
    if full <= 0 or full_without <= 0:
        raise CheckError(f"{first}: standard-cell power is {full * 1e3:.4f} mW, "
                         f"{full_without * 1e3:.4f} mW without the spare cells")
    for test in workloads:
        cells = standard_cells(sums[test])
        spare = spare_cells(sums[test])
        rows.append([TITLES.get(test, test), milliwatts(cells), milliwatts(spare),
                     percent(100.0 * spare / cells if cells > 0 else 0.0), milliwatts(cells - spare),
                     percent(100.0 * cells / full), percent(100.0 * (cells - spare) / full_without),
                     f"{targets[test]:.0f}%" if test in targets else "-"])
    return lines + rst_table(rows, "<" + ">" * 7, total=False) + [""]


def unit_table(number, test, summary):
    title = f"{number} By unit, {TITLES.get(test, test)}"
    lines = [title, "=" * len(title), ""] + textwrap.wrap(
        f"Power of each unit at {TITLES.get(test, test)} is listed below, largest first, with the pads and "
        "macros after the standard-cell total.", 78) + [""]
    units = summary["units"]
    counts = summary["counts"]
    columns = CLASSES + ["leakage", "total"]
    rows = [["Unit", "Cells"] + columns]
    cells = [unit for unit in units if unit not in ("pads", "macros")]
    for unit in sorted(cells, key=lambda name: (-units[name]["total"], name)):
        rows.append([unit, f"{counts[unit]:,}"] + [milliwatts(units[unit][column]) for column in columns])
    rows.append(["standard cells", f"{sum(counts[unit] for unit in cells):,}"]
                + [milliwatts(sum(units[unit][column] for unit in cells)) for column in columns])
    after = [[unit, f"{counts[unit]:,}"] + ["-"] * len(CLASSES)
             + [milliwatts(units[unit]["leakage"]), milliwatts(units[unit]["total"])] for unit in ("pads", "macros")]
    return lines + rst_table(rows, "<" + ">" * (len(columns) + 1), after) + [""]


def branch_table(number, workloads, sums):
    title = f"{number} Clock tree by branch"
    lines = [title, "=" * len(title), ""] + textwrap.wrap(
        "The clock tree cells are listed below by the port, divider or gate above them, where a gate is named "
        "by its unit.", 78) + [""]
    names = set()
    for test in workloads:
        names |= set(sums[test]["branches"])
    first = workloads[0]
    rows = [["Branch", "Cells"] + [TITLES.get(test, test) for test in workloads]]
    for name in sorted(names, key=lambda branch: (-sums[first]["branches"][branch][1], branch)):
        rows.append([name, f"{sums[first]['branches'][name][0]:,}"]
                    + [milliwatts(sums[test]["branches"][name][1]) for test in workloads])
    rows.append(["clock tree", f"{sum(item[0] for item in sums[first]['branches'].values()):,}"]
                + [milliwatts(sum(item[1] for item in sums[test]["branches"].values())) for test in workloads])
    return lines + rst_table(rows, "<" + ">" * (len(workloads) + 1))


if __name__ == "__main__":
    sys.exit(main())
