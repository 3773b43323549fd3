#!/usr/bin/env python3
# ============================================================================
# power_record.py : workload power record by register group
# ============================================================================

import argparse
import collections
import re
import sys
import textwrap
from pathlib import Path

import chip_sim
from chip_netlist import CheckError, Netlist, function_pins, read_liberty
from power_table import TITLES, Design, check_groups, layout_of, read_instances, spoken, summarize
from workload_power import bench_window, read_report, unescape

STANDARD_KINDS = ("clock tree", "registers", "clock gates", "combinational")

# Units of the sample path, which runs in every workload
CAPTURE_UNITS = ("sample_capture", "smp_reset_sync")
FIFO_UNIT = "sample_fifo"
TRACKER_UNIT = "quiescent_tracker"
CODE_UNIT = "code_port"
SAMPLE_CLOCK = "smp_clk"

STAGES = ["sample capture", "FIFO write side", "FIFO read side", "quiescent tracker", "code port",
          "clk trunk, always-running sinks only", "clk trunk, the rest"]

# Units that draw power at idle without work, and why they have none
IDLE_UNITS = [("capture_writer", "capture off"), ("window_stage", "no window"),
              ("slot_scheduler", "every bus disabled"), ("spi_slave", "no SPI traffic")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--workloads", nargs=3, required=True, metavar=("FULL", "PARTIAL", "IDLE"))
    parser.add_argument("--reports", required=True,
                        help="folder of the power check with TEST.instances.rpt, .pins.saif, .power.log and .log")
    parser.add_argument("--constants", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--macro-cells", default="RM_IHPSG13_.*")
    parser.add_argument("--window", nargs=2, default=["workload_start_ns", "workload_end_ns"],
                        metavar=("START", "END"))
    parser.add_argument("--period-ns", type=float, default=7.5)
    parser.add_argument("--sample-rate", type=float, default=48.0, help="words per microsecond")
    parser.add_argument("--idle-target", type=float, default=15.0, help="idle power in percent of full load")
    parser.add_argument("--top", type=int, default=30)
    parser.add_argument("--window-gate", default="u_core.u_window_gate.u_cell")
    parser.add_argument("--writer-gate", default="u_core.u_capture_writer.u_writer_gate.u_cell")
    parser.add_argument("--run", default="", help="run record that the file belongs to, such as 022")
    parser.add_argument("--layout-runs", default="", help="runs that built the layout, such as '020 and 021'")
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        text = record(args)
    except CheckError as error:
        print(f"power_record: FAIL: {error}")
        return 1
    if args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(text)
        print(f"power_record: written to {args.output}")
    else:
        print(text, end="")
    print("power_record: PASS")
    return 0


# ============================================================================
# Inputs
# ============================================================================

SAIF_ENTRY = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")
SAIF_HEADER = re.compile(r'\((SAIFVERSION "[^"]*"|DIRECTION "[^"]*"|DESIGN \S*\s*|DIVIDER \S+ )\)')


def read_pin_saif(path, period_ps):
    """Durations of every instance pin, from the power check's pin SAIF."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: pin activity missing")
    instances = {}
    ports = {}
    duration = None
    timescale = None
    depth = 0
    scope = 0
    block = None
    closed = False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = line.strip()
        where = f"{path}:{number}"
        if not line:
            continue
        if closed:
            raise CheckError(f"{where}: text after the end of the file's groups")
        if line == "(SAIFILE" and depth == 0:
            depth = 1
            continue
        if depth == 0:
            raise CheckError(f"{where}: unparsed line {line!r}")
        match = SAIF_ENTRY.fullmatch(line)
        if match and block is not None:
            name = unescape(match.group(1))
            values = tuple(int(value) for value in match.groups()[1:])
            if abs(sum(values[:3]) - duration) > period_ps:
                raise CheckError(f"{where}: durations of {name} add up to {sum(values[:3])} ps, "
                                 f"the file lasts {duration} ps")
            if name in block:
                raise CheckError(f"{where}: pin {name} given twice")
            block[name] = values
            continue
        if block is None and scope == 0 and SAIF_HEADER.fullmatch(line):
            continue
        if block is None and scope == 0 and re.fullmatch(r"\(TIMESCALE 1 ps\)", line):
            timescale = "1 ps"
            continue
        match = re.fullmatch(r"\(DURATION (\d+)\)", line)
        if match and block is None and scope == 0:
            duration = int(match.group(1))
            continue
        match = re.fullmatch(r"\(INSTANCE (\S+) \(NET", line)
        if match and block is None and scope > 0:
            if duration is None or timescale is None:
                raise CheckError(f"{path}: no DURATION or no TIMESCALE of 1 ps before the pins")
            name = unescape(match.group(1))
            if name in instances:
                raise CheckError(f"{where}: instance {name} given twice")
            block = instances[name] = {}
            continue
        if line == "))" and block is not None and block is not ports:
            block = None
            continue
        match = re.fullmatch(r"\(INSTANCE (\S+)", line)
        if match and block is None and not instances and not ports:
            scope += 1
            continue
        if line == "(NET" and block is None and scope > 0 and not instances and not ports:
            if duration is None or timescale is None:
                raise CheckError(f"{path}: no DURATION or no TIMESCALE of 1 ps before the ports")
            block = ports
            continue
        if line == ")" and block is ports:
            block = None
            continue
        if line == ")" and block is None and (instances or ports):
            scope -= 1
            if scope < 0:
                closed = True
            continue
        raise CheckError(f"{where}: unparsed line {line!r}")
    if not closed or block is not None:
        raise CheckError(f"{path}: groups not closed, the file is cut short")
    if not instances:
        raise CheckError(f"{path}: no instance pins")
    return {"instances": instances, "ports": ports, "duration": duration}


DEF_COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM|COVER) "
                           r"\( (-?\d+) (-?\d+) \) \w+(?: \+ (?:HALO|WEIGHT|REGION)[^;+]*)* ;")


def read_placement(path):
    """Location of every component in um, and the die outline."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: DEF missing")
    units = None
    die = None
    expected = None
    places = {}
    inside = False
    with open(path, errors="replace") as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if inside:
                if line == "END COMPONENTS":
                    inside = False
                    continue
                match = DEF_COMPONENT.fullmatch(line)
                if not match:
                    raise CheckError(f"{path}:{number}: unparsed component line {line[:80]!r}")
                places[unescape(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
                continue
            match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
                continue
            match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                die = [int(value) for value in match.groups()]
                continue
            match = re.fullmatch(r"COMPONENTS (\d+) ;", line)
            if match:
                if units is None:
                    raise CheckError(f"{path}:{number}: components before the distance units")
                expected = int(match.group(1))
                inside = True
    if expected is None or inside:
        raise CheckError(f"{path}: no complete COMPONENTS section")
    if len(places) != expected:
        raise CheckError(f"{path}: {len(places)} components read, the section gives {expected}")
    if die is None:
        raise CheckError(f"{path}: no DIEAREA")
    return places, [value / units for value in die]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def register_group(name):
    """RTL register of a flop: bit and array indices of its last level
    dropped, generate indices above it shown as [*]."""
    name = re.sub(r"\$_\w+$", "", name)
    levels = name.split(".")
    last = re.sub(r"(\[\d+\])+$", "", levels[-1])
    return ".".join([re.sub(r"\[\d+\]", "[*]", level) for level in levels[:-1]] + [last])


def solve(matrix, vector):
    size = len(vector)
    rows = [list(row) + [value] for row, value in zip(matrix, vector)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            raise CheckError("the flop power fit is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[row][size] / rows[row][row] for row in range(size)]


# ============================================================================
# Analysis
# ============================================================================

class Record:
    def __init__(self, args):
        self.args = args
        self.full, self.partial, self.idle = args.workloads
        self.workloads = list(args.workloads)
        netlist = Netlist(args.netlist)
        self.netlist = netlist
        self.liberty = read_liberty(args.liberty)
        constants = {}
        for item in args.constants:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"constant {item} is not PORT=0 or PORT=1")
            constants[port] = int(value)
        self.design = Design(netlist, self.liberty, constants, args.macro_cells)
        self.kind = self.design.kind
        self.unit = self.design.unit
        self.origin = self.design.origin
        self.period_ps = args.period_ns * 1000.0
        self._read_reports()
        self._connections()

    # ------------------------------------------------------------------------
    # Reports
    # ------------------------------------------------------------------------

    def _read_reports(self):
        reports = Path(self.args.reports)
        self.power = {}
        self.activity = {}
        self.summary = {}
        self.verdicts = {}
        layouts = set()
        for test in self.workloads:
            figures = read_instances(reports / f"{test}.instances.rpt")
            missing = [name for name in self.netlist.instances
                       if self.kind[name] != "passive" and name not in figures]
            if missing:
                raise CheckError(f"{test}: {len(missing)} netlist instances have no power figure, "
                                 f"such as {missing[0]}")
            extra = [name for name in figures if name not in self.netlist.instances and sum(figures[name]) != 0.0]
            if extra:
                raise CheckError(f"{test}: {len(extra)} instances outside the netlist draw power, such as {extra[0]}")
            self.power[test] = figures
            self.summary[test] = summarize(self.design, figures)
            check_groups(test, self.summary[test], read_report(reports / f"{test}.power.log")[0])
            layouts.add(layout_of(reports / f"{test}.power.log"))

            activity = read_pin_saif(reports / f"{test}.pins.saif", self.period_ps)
            start, end = bench_window(reports / f"{test}.log", self.args.window)
            if abs(activity["duration"] - (end - start)) > self.period_ps:
                raise CheckError(f"{test}: activity lasts {activity['duration']} ps, the bench's window "
                                 f"{end - start} ps")
            for name, instance in self.netlist.instances.items():
                if self.kind[name] == "passive" or not instance.pins:
                    continue
                pins = activity["instances"].get(name)
                if pins is None:
                    raise CheckError(f"{test}: instance {name} has no pin activity")
                for pin in instance.pins:
                    if pin not in pins:
                        raise CheckError(f"{test}: pin {pin} of {name} has no activity")
            self.activity[test] = activity
            self.verdicts[test] = chip_sim.bench_verdict(reports / f"{test}.log")
            if self.verdicts[test] != "BENCH PASS":
                raise CheckError(f"{test}: the bench run did not pass ({self.verdicts[test] or 'no verdict'})")
        if len(layouts) != 1:
            raise CheckError(f"the workloads were run on different layouts: {sorted(layouts)}")
        self.layout, self.parasitics = layouts.pop()
        if Path(self.layout).resolve() != Path(self.args.def_file).resolve():
            raise CheckError(f"the power check read the layout {self.layout}, not {self.args.def_file}")
        self.places, self.die = read_placement(self.args.def_file)
        durations = {self.activity[test]["duration"] for test in self.workloads}
        if max(durations) - min(durations) > self.period_ps:
            raise CheckError(f"the workloads' windows differ: {sorted(durations)} ps")
        self.duration = self.activity[self.idle]["duration"]
        self.cycles = self.duration / self.period_ps

    def pins(self, test, name):
        return self.activity[test]["instances"][name]

    def toggles(self, test, name, pin):
        return self.pins(test, name)[pin][3]

    def high(self, test, name, pin):
        return self.pins(test, name)[pin][1] / self.activity[test]["duration"]

    def total(self, test, name):
        return sum(self.power[test][name])

    # ------------------------------------------------------------------------
    # Netlist structure
    # ------------------------------------------------------------------------

    def _connections(self):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, instance in self.netlist.instances.items():
            cell = self.liberty.get(instance.cell)
            if cell is None:
                continue
            for pin, net in instance.pins.items():
                direction = cell.pins.get(pin, cell.pins.get(pin.split("[")[0]))
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.standard = [name for name, kind in self.kind.items() if kind in STANDARD_KINDS]
        self.registers = [name for name in self.standard if self.kind[name] == "registers"]
        self.gates = [name for name in self.standard if self.kind[name] == "clock gates"]
        for name in (self.args.window_gate, self.args.writer_gate):
            if self.kind.get(name) != "clock gates":
                raise CheckError(f"{name} is not a clock gate of the netlist")

    def cell(self, name):
        return self.liberty[self.netlist.instances[name].cell]

    def clock_pin(self, name):
        instance = self.netlist.instances[name]
        pins = [pin for pin in sorted(self.cell(name).clock_pins) if pin in instance.pins]
        if len(pins) != 1:
            raise CheckError(f"{name} has {len(pins)} connected clock pins")
        return pins[0]

    def output_pins(self, name):
        cell = self.cell(name)
        return [pin for pin in sorted(self.netlist.instances[name].pins) if cell.pins.get(pin) == "output"]

    def output_pin(self, name):
        pins = self.output_pins(name)
        if not pins:
            raise CheckError(f"{name} has no connected output")
        return "Q" if "Q" in pins else pins[0]

    def gates_above(self, name):
        kind, source = self.origin[name]
        if kind == "gate":
            return 1 + self.gates_above(source)
        if kind == "divider":
            return self.gates_above(source)
        return 0

    def root(self, name):
        kind, source = self.origin[name]
        if kind in ("gate", "divider"):
            return self.root(source)
        return source

    def gate_chain(self, name):
        """Gates above a cell, nearest first."""
        chain = []
        kind, source = self.origin[name]
        while kind in ("gate", "divider"):
            if kind == "gate":
                chain.append(source)
            kind, source = self.origin[source]
        return chain

    def first_gate(self, name):
        """The level-1 gate above a cell, or None."""
        found = None
        kind, source = self.origin[name]
        while kind in ("gate", "divider"):
            if kind == "gate":
                found = source
            kind, source = self.origin[source]
        return found

    def open_fraction(self, test, gate):
        clocks = self.toggles(test, gate, "CLK")
        return self.toggles(test, gate, "GCLK") / clocks if clocks else None

    def side_fraction(self, test, key):
        """Clock edges that reach the unselected mux inputs, over those of the port."""
        cells = sorted(name for name in self.standard if tuple(self.origin.get(name, ())) == key)
        # The inputs hang on the port itself, or on the test clock gate below clk
        port = key[1] if key[1] in self.activity[test]["ports"] else "clk"
        clock = self.activity[test]["ports"].get(port)
        if not cells or clock is None or not clock[3]:
            raise CheckError(f"{test}: port {port} has no activity")
        return min(self.toggles(test, name, self.output_pin(name)) for name in cells) / clock[3]

    def always_open(self, gate):
        return all(self.toggles(test, gate, "GCLK") > 0 for test in self.workloads)

    def sink_domain(self, name):
        """Clock roots of the registers and gates that a cell feeds through logic."""
        roots = set()
        seen = set()
        stack = [name]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin in self.output_pins(current):
                for load, _ in self.loads[self.netlist.instances[current].pins[pin]]:
                    if self.kind[load] == "combinational":
                        stack.append(load)
                    elif self.kind[load] in ("registers", "clock gates"):
                        roots.add(self.root(load))
        return roots

    def input_cone(self, net):
        return self.input_cone_of([net])

    def input_cone_of(self, nets):
        """Register and gate outputs that reach some nets through logic."""
        leaves = set()
        seen = set()
        stack = list(nets)
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None:
                continue
            name, pin = driver
            if self.kind[name] == "combinational":
                cell = self.cell(name)
                stack.extend(value for key, value in self.netlist.instances[name].pins.items()
                             if cell.pins.get(key) == "input")
            else:
                leaves.add((name, pin))
        return leaves

    def branches(self):
        """Clock tree power below each first-level gate, at every level, and
        of each branch that no gate stops."""
        below = collections.defaultdict(lambda: collections.defaultdict(float))
        counts = collections.Counter()
        for name in self.standard:
            if self.kind[name] != "clock tree":
                continue
            first = self.first_gate(name)
            key = first if first else tuple(self.origin[name])
            counts[key] += 1
            for test in self.workloads:
                below[key][test] += self.total(test, name)
        return below, counts

    # ------------------------------------------------------------------------
    # Items
    # ------------------------------------------------------------------------

    def item_of(self, name):
        kind = self.kind[name]
        if kind == "registers":
            return ("register", register_group(name))
        if kind == "clock gates":
            return ("gate", name)
        if kind == "clock tree":
            return ("tree",) + tuple(self.origin[name])
        return ("logic", self.unit[name])

    def items(self):
        members = collections.defaultdict(list)
        for name in self.standard:
            members[self.item_of(name)].append(name)
        return members

    def item_label(self, key):
        kind = key[0]
        if kind == "register":
            return f"``{key[1]}``", "registers"
        if kind == "gate":
            return f"``{key[1]}``", "clock gate"
        if kind == "logic":
            return f"{key[1]} logic", "combinational"
        origin, source = key[1], key[2]
        if origin == "port":
            return f"{source} tree before any gate", "clock tree"
        if origin == "side":
            return f"{source} to unselected test clock mux inputs", "clock tree"
        if origin == "divider":
            return f"tree after ``{register_group(source)}``", "clock tree"
        return f"tree below ``{source}``", "clock tree"

    def item_activity(self, test, key, names):
        """Mean output toggles per cycle, and the open fraction where a gate decides."""
        kind = key[0]
        if kind in ("register", "logic"):
            count = sum(self.toggles(test, name, self.output_pin(name)) for name in names)
            return count / len(names) / self.cycles, None
        if kind == "gate":
            return None, self.open_fraction(test, key[1])
        if key[1] == "gate":
            return None, self.open_fraction(test, key[2])
        return None, None

    # ------------------------------------------------------------------------
    # Stages of the sample path
    # ------------------------------------------------------------------------

    def trunk_sinks(self):
        """Sinks of the clk tree before any gate, by the trunk cell that drives them."""
        trunk = sorted(name for name in self.standard
                       if self.kind[name] == "clock tree" and self.origin[name] == ("port", "clk"))
        trunk_set = set(trunk)
        sinks = {}
        direct = collections.defaultdict(list)
        for name in trunk:
            for pin in self.output_pins(name):
                for load, load_pin in self.loads[self.netlist.instances[name].pins[pin]]:
                    if load in trunk_set:
                        continue
                    sink = self._sink(load, load_pin, name)
                    direct[name].append(sink)
                    sinks[sink[0], sink[1]] = sink
        below = {}

        def reach(name):
            if name not in below:
                found = list(direct[name])
                for pin in self.output_pins(name):
                    for load, _ in self.loads[self.netlist.instances[name].pins[pin]]:
                        if load in trunk_set:
                            found += reach(load)
                below[name] = found
            return below[name]

        for name in trunk:
            reach(name)
        return trunk, list(sinks.values()), below

    def _sink(self, load, pin, leaf):
        """Sink as (name, pin, kind, always running, leaf buffer)."""
        kind = self.kind[load]
        if kind == "registers":
            return (load, pin, "ungated flop", True, leaf)
        if kind == "clock gates":
            return (load, pin, "level-1 gate", self.always_open(load), leaf)
        if kind == "macro":
            return (load, pin, "macro", False, leaf)
        if kind == "clock tree":
            # Follow the buffers that carry clk to an unselected mux input
            while self.origin.get(load, ("",))[0] == "side":
                outputs = [net for key, net in self.netlist.instances[load].pins.items()
                           if self.cell(load).pins.get(key) == "output"]
                nexts = [item for net in outputs for item in self.loads[net]]
                if len(nexts) != 1:
                    raise CheckError(f"clock mux input path at {load} has {len(nexts)} loads")
                load, pin = nexts[0]
            function = self.design.tracer.function(self.netlist.instances[load].cell, self.output_pin(load))
            if function is None or len(function_pins(function)) < 2:
                raise CheckError(f"clk trunk reaches {load}, which is no clock mux")
            return (load, pin, "unselected mux input", False, leaf)
        raise CheckError(f"clk trunk drives {load} ({kind}) on pin {pin}")

    def stage_of(self, name, trunk_split):
        """Stage of the sample path, or the unit outside it."""
        kind = self.kind[name]
        if kind == "clock tree":
            origin, source = self.origin[name]
            if origin == "port" and source == SAMPLE_CLOCK:
                return "sample capture"
            if origin == "port" and source == "clk":
                return "clk trunk, the rest" if name in trunk_split else "clk trunk, always-running sinks only"
            if origin == "side":
                return "outside:clk to test clock mux inputs"
            if origin == "divider":
                return self._stage_of_unit(self.unit[source], self.root(source))
            if origin == "port":
                return "outside:" + self._port_unit(source)
            return self._stage_of_unit(self.unit[source], self.root(source))
        if kind == "combinational":
            if self.unit[name] == FIFO_UNIT:
                domain = self.sink_domain(name)
                return "FIFO write side" if domain == {SAMPLE_CLOCK} else "FIFO read side"
            return self._stage_of_unit(self.unit[name], None)
        return self._stage_of_unit(self.unit[name], self.root(name))

    def _port_unit(self, port):
        units = collections.Counter(self.unit[name] for name in self.registers if self.root(name) == port)
        return units.most_common(1)[0][0] if units else port

    @staticmethod
    def _stage_of_unit(unit, domain):
        if unit in CAPTURE_UNITS:
            return "sample capture"
        if unit == FIFO_UNIT:
            return "FIFO write side" if domain == SAMPLE_CLOCK else "FIFO read side"
        if unit == TRACKER_UNIT:
            return "quiescent tracker"
        if unit == CODE_UNIT:
            return "code port"
        return "outside:" + unit

    # ------------------------------------------------------------------------
    # Flop power fit
    # ------------------------------------------------------------------------

    def flop_features(self, test, name):
        """Clock cycles, D toggles and scan-in toggles per second."""
        pins = self.pins(test, name)
        seconds = self.activity[test]["duration"] * 1e-12
        clock = pins[self.clock_pin(name)][3] / 2
        data = pins["D"][3] if "D" in pins else 0
        scan = pins["SCD"][3] if "SCD" in pins else 0
        return [clock / seconds, data / seconds, scan / seconds]

    def flop_fit(self, test):
        """Energy per clock cycle, D toggle and scan-in toggle, from the
        internal power of every flop by least squares."""
        rows = [(self.flop_features(test, name), self.power[test][name][0]) for name in self.registers]
        size = 3
        matrix = [[sum(row[0][i] * row[0][j] for row in rows) for j in range(size)] for i in range(size)]
        vector = [sum(row[0][i] * row[1] for row in rows) for i in range(size)]
        energies = solve(matrix, vector)
        residual = sum((row[1] - sum(e * x for e, x in zip(energies, row[0]))) ** 2 for row in rows)
        spread = sum(row[1] ** 2 for row in rows)
        return energies, 1.0 - residual / spread


def record(args):
    data = Record(args)
    lines = header(data)
    lines += largest_items(data)
    lines += gate_section(data)
    lines += budget_section(data)
    lines += answers_section(data)
    lines += read_section(data)
    return "\n".join(lines).rstrip() + "\n"


# ============================================================================
# Text
# ============================================================================

def mw(value):
    return f"{value * 1e3:.3f}"


def percent(value, digits=1):
    return "-" if value is None else f"{100.0 * value:.{digits}f}%"


def rate(value):
    return "-" if value is None else f"{value:.3f}"


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def title(number, text, rule="="):
    heading = f"{number} {text}"
    return [heading, rule * len(heading), ""]


def table(rows, align, totals=0, breaks=()):
    """Table whose header cells may hold line breaks; a blank line goes
    before each body row in breaks and before the last totals rows."""
    heads = [cell.split("\n") for cell in rows[0]]
    widths = [max([len(part) for part in head] + [len(row[column]) for row in rows[1:]])
              for column, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    depth = max(len(head) for head in heads)

    # A header of several lines is left aligned, since a cell whose lines
    # start in different columns reads as a block quote
    def line(row, sides=align):
        return "  ".join(cell.ljust(width) if side == "<" else cell.rjust(width)
                         for cell, width, side in zip(row, widths, sides)).rstrip()

    header = align if depth == 1 else "<" * len(align)
    lines = [rule] + [line([head[index] if index < len(head) else "" for head in heads], header)
                      for index in range(depth)]
    lines.append(rule)
    cuts = set(breaks) | ({len(rows) - totals} if totals else set())
    for index, row in enumerate(rows[1:], 1):
        if index in cuts:
            lines.append("")
        lines.append(line(row))
    return lines + [rule, ""]


NUMBER_WORDS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten"]


def count(number, noun, plural=None):
    return f"{number:,} {noun if number == 1 else plural or noun + 's'}"


def opening(number, noun, plural=None):
    """A count that opens a sentence, in words where it is small."""
    text = count(number, noun, plural)
    if number < len(NUMBER_WORDS):
        text = NUMBER_WORDS[number] + text[len(str(number)):]
    return text[0].upper() + text[1:]


def listed(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def flop_name(name):
    return re.sub(r"\$_\w+$", "", name)


def location(data, name):
    if name not in data.places:
        raise CheckError(f"{name} is not placed in {data.args.def_file}")
    x, y = data.places[name]
    return f"{x:.1f}, {y:.1f}"


def header(data):
    args = data.args
    name = Path(args.output).name if args.output else "power_record.rst"
    heading = f"{args.run} Power record by register group" if args.run else "Power record by register group"
    standard = {test: sum(data.total(test, name) for name in data.standard) for test in data.workloads}
    lines = [".. " + "=" * 76, f".. {name} : workload power by register group and gate", ".. " + "=" * 76, "",
             "=" * len(heading), heading, "=" * len(heading), ""]
    lines += paragraph(
        f"This file is generated by ``scripts/power_record.py`` (``make power-record``) and is not edited by "
        f"hand. It reads the power check's reports of the workloads {spoken(data.workloads)} at the typical "
        f"corner: the per-instance power (``TEST.instances.rpt``), the pin activity (``TEST.pins.saif``), the "
        f"power log (``TEST.power.log``) and the bench log with the window figures (``TEST.log``). The netlist "
        f"is ``{args.netlist}`` ({len(data.netlist.instances):,} instances) on the layout ``{data.layout}``"
        + (f", the layout of runs {args.layout_runs}," if args.layout_runs else "")
        + f" with parasitics {data.parasitics}. Locations come from the same DEF.")
    lines += paragraph(
        f"The window of each workload lasts {data.duration / 1e6:.2f} us, {data.cycles:,.0f} cycles of "
        f"{args.period_ns:g} ns. Figures are in mW of standard-cell power (pads and macros left out), "
        f"{mw(standard[data.full])} mW at full load, {mw(standard[data.partial])} mW at partial load and "
        f"{mw(standard[data.idle])} mW at idle. Toggle rates are the mean output toggles per ``clk`` cycle "
        f"(SAIF TC over the window), and a gate's open fraction is its GCLK edges over its CLK edges. Cells "
        f"without a unit name are counted with the unit that ``scripts/power_table.py`` assigns from their "
        f"fan-out, so every figure of such a unit's logic is an attribution.")
    return lines


# ----------------------------------------------------------------------------
# Largest items
# ----------------------------------------------------------------------------

def largest_items(data):
    members = data.items()
    lines = title(1, "Largest items")
    lines += paragraph(
        "Registers are grouped by their RTL register, clock gates are listed each by name, clock tree cells by "
        "the port, divider or gate above them (one buffer chain or one gate's branch), and combinational cells "
        "by unit. The open fraction of a tree branch is that of the gate above it.")
    for number, test in enumerate((data.idle, data.partial), 1):
        power = {key: sum(data.total(test, name) for name in names) for key, names in members.items()}
        chosen = sorted(power, key=lambda key: (-power[key], str(key)))[:data.args.top]
        standard = sum(power.values())
        rows = [["No.", "Item", "Kind", "Cells", "mW", "Toggles", "Open"]]
        for index, key in enumerate(chosen, 1):
            label, kind = data.item_label(key)
            toggles, opened = data.item_activity(test, key, members[key])
            rows.append([str(index), label, kind, f"{len(members[key]):,}", mw(power[key]), rate(toggles),
                         percent(opened)])
        shown = sum(power[key] for key in chosen)
        lines += title(f"1.{number}", TITLES.get(test, test).capitalize(), "-")
        lines += paragraph(
            f"The {len(chosen)} largest items at {TITLES.get(test, test)} are listed below. Together they draw "
            f"{mw(shown)} of the {mw(standard)} mW ({100.0 * shown / standard:.0f}%).")
        lines += table(rows, "<<<>>>>")
    return lines


# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

def gate_section(data):
    lines = title(2, "Clock gates")
    lines += title("2.1", "Levels", "-")
    levels = collections.defaultdict(collections.Counter)
    for name in data.registers:
        levels[data.root(name)][data.gates_above(name)] += 1
    deepest = max(level for counts in levels.values() for level in counts)
    rows = [["Root"] + [f"Level {level}" for level in range(deepest + 1)] + ["Flops"]]
    for root in sorted(levels, key=lambda port: -sum(levels[port].values())):
        counts = levels[root]
        rows.append([f"``{root}``"] + [f"{counts[level]:,}" for level in range(deepest + 1)]
                    + [f"{sum(counts.values()):,}"])
    flops = len(data.registers)
    gated = sum(count for counts in levels.values() for level, count in counts.items() if level >= 1)
    double = sum(count for counts in levels.values() for level, count in counts.items() if level >= 2)
    gate_levels = collections.Counter(data.gates_above(name) + 1 for name in data.gates)
    lines += paragraph(
        f"The flops are listed below by clock root and level, the level being the number of gates between "
        f"the root and the clock pin. Of the {flops:,} flops, {100.0 * gated / flops:.1f}% sit behind at least "
        f"one gate and {100.0 * double / flops:.1f}% behind two or more. The {len(data.gates):,} gates sit at "
        + listed(f"level {level} ({number:,})" for level, number in sorted(gate_levels.items())) + ".")
    lines += table(rows, "<" + ">" * (deepest + 2))

    lines += title("2.2", "Open fraction and tree power", "-")
    below, _ = data.branches()
    direct = collections.Counter(data.origin[name][1] for name in data.registers if data.origin[name][0] == "gate")
    level_one = [name for name in data.gates if data.gates_above(name) == 0]
    lines += paragraph(
        f"Every clock gate is listed below by unit and name, with the flops that it clocks directly and its "
        f"open fraction at full load, partial load and idle. A gate on ``{SAMPLE_CLOCK}`` is measured against "
        f"that clock's edges, "
        f"and a gate below a gate against the edges that reach it, shown as a dash where none did. For the "
        f"{len(level_one)} gates of the first level, whose CLK comes from a port through buffers and "
        f"inverters only, the tree power columns hold every clock tree cell below the gate, at all levels. "
        f"The rows after the gates are the clock tree cells that no gate stops, among them the buffers that "
        f"carry ``clk`` to the unselected inputs of the three test clock muxes.")
    names = ["full", "partial", "idle"]
    rows = [["Unit", "Gate", "Level", "Flops"] + [f"Open\n{name}" for name in names]
            + [f"Tree mW\n{name}" for name in names]]
    for name in sorted(data.gates, key=lambda gate: (data.unit[gate], natural(gate))):
        level = data.gates_above(name) + 1
        tree = [mw(below[name][test]) for test in data.workloads] if level == 1 else [""] * 3
        rows.append([data.unit[name], name, str(level), f"{direct[name]:,}"]
                    + [percent(data.open_fraction(test, name)) for test in data.workloads] + tree)
    ungated = sorted((key for key in below if isinstance(key, tuple)), key=lambda key: (key[0] == "side", key))
    for key in ungated:
        label = data.item_label(("tree",) + key)[0]
        opened = ["-"] * 3
        if key[0] == "side":
            opened = [percent(data.side_fraction(test, key)) for test in data.workloads]
        rows.append(["clock tree", label, "-", "-"] + opened + [mw(below[key][test]) for test in data.workloads])
    totals = {test: sum(data.total(test, name) for name in data.standard if data.kind[name] == "clock tree")
              for test in data.workloads}
    for test in data.workloads:
        if abs(sum(values[test] for values in below.values()) - totals[test]) > 1e-9:
            raise CheckError(f"{test}: the tree branches do not add up to the clock tree")
    rows.append(["clock tree", "all", "", "", "", "", ""] + [mw(totals[test]) for test in data.workloads])
    lines += table(rows, "<<>>>>>>>>", totals=1)
    return lines


# ----------------------------------------------------------------------------
# Energy per sample
# ----------------------------------------------------------------------------

def trunk_split(data):
    trunk, sinks, below = data.trunk_sinks()
    rest = {name for name in trunk if not all(sink[3] for sink in below[name])}
    return trunk, sinks, below, rest


def sample_rate(data):
    """Words written to the FIFO per second at idle, from its entry gates."""
    entries = [name for name in data.gates
               if data.unit[name] == FIFO_UNIT and data.root(name) == SAMPLE_CLOCK]
    if not entries:
        raise CheckError("no FIFO entry gate found")
    writes = sum(data.toggles(data.idle, name, "GCLK") / 2 for name in entries)
    return writes / (data.duration * 1e-12), len(entries)


def budget_section(data):
    args = data.args
    trunk, _, _, rest = trunk_split(data)
    stage_power = collections.defaultdict(float)
    stage_cells = collections.Counter()
    for name in data.standard:
        stage = data.stage_of(name, rest)
        stage_power[stage] += data.total(data.idle, name)
        stage_cells[stage] += 1
    idle = sum(stage_power.values())
    full = sum(data.total(data.full, name) for name in data.standard)
    target = args.idle_target / 100.0 * full
    factor = target / idle
    samples = args.sample_rate * 1e6
    measured, entries = sample_rate(data)
    if abs(measured - samples) > 0.01 * samples:
        raise CheckError(f"the FIFO entries were written at {measured / 1e6:.2f} MS/s, "
                         f"not at {args.sample_rate:g} MS/s")

    lines = title(3, "Energy per sample")
    lines += paragraph(
        f"The sample path runs in every workload: {args.sample_rate:g} MS/s from the front end (eight channels "
        f"of 6 MS/s, 48 valid words in every 50 ``{SAMPLE_CLOCK}`` cycles of 20 ns). The "
        f"{count(entries, 'FIFO entry gate')} opened {measured / 1e6:.2f} million times per second at idle, once "
        f"for each word, so the rate holds. The "
        f"{mw(idle)} mW at idle are {idle / samples * 1e12:.1f} pJ per sample. The idle target is "
        f"{args.idle_target:g}% of today's full load ({mw(full)} mW), {mw(target)} mW or "
        f"{target / samples * 1e12:.1f} pJ per sample, a factor of {factor:.3f}.")
    lines += paragraph(
        f"The stages are listed below with what they draw at idle. Sample capture holds its unit, the "
        f"``{SAMPLE_CLOCK}`` reset synchronizer and the whole ``{SAMPLE_CLOCK}`` tree before any gate. The "
        f"FIFO is split by clock: its ``{SAMPLE_CLOCK}`` flops and gates are the write side, its ``clk`` "
        f"flops and gates (the synchronizers among them) the read side, and its logic goes to the side whose "
        f"registers it feeds, which is an attribution. Every stage holds the tree below its own gates. The "
        f"``clk`` trunk before any gate is split into the cells that reach only sinks running in every "
        f"workload (ungated flops and gates that open in all three) and the rest. The rows after the path "
        f"are the units that draw power at idle outside it.")
    leakage = sum(data.power[data.idle][name][2] for name in data.standard)
    lines += paragraph(
        f"The target column scales every row by the same factor {factor:.3f}. No stage shows a floor in these "
        f"reports that would call for another rule: leakage is {mw(leakage)} mW in all, and every stage's power "
        f"follows clock edges or data toggles that the RTL decides.")
    rows = [["Stage", "Cells", "Idle mW", "pJ/sample", "Share", "Target mW", "Target pJ"]]

    def row(label, power, cells):
        return [label, f"{cells:,}", mw(power), f"{power / samples * 1e12:.2f}", f"{100.0 * power / idle:.1f}%",
                mw(power * factor), f"{power * factor / samples * 1e12:.2f}"]

    path = 0.0
    for stage in STAGES:
        rows.append(row(stage, stage_power[stage], stage_cells[stage]))
        path += stage_power[stage]
    rows.append(row("sample path", path, sum(stage_cells[stage] for stage in STAGES)))
    outside = sorted((key for key in stage_power if key.startswith("outside:")),
                     key=lambda key: -stage_power[key])
    small = [key for key in outside if stage_power[key] < 0.005e-3]
    for key in outside:
        if key not in small:
            rows.append(row(key[len("outside:"):], stage_power[key], stage_cells[key]))
    if small:
        rows.append(row(f"{len(small)} other units", sum(stage_power[key] for key in small),
                        sum(stage_cells[key] for key in small)))
    rows.append(row("standard cells", idle, sum(stage_cells.values())))
    lines += table(rows, "<>>>>>>", totals=1, breaks=(len(STAGES) + 1, len(STAGES) + 2))
    lines += paragraph(
        f"The sample path draws {mw(path)} mW at idle ({100.0 * path / idle:.0f}%, "
        f"{path / samples * 1e12:.1f} pJ per sample), and the units outside it {mw(idle - path)} mW. Of these, "
        f"the units of section 4.2 ({mw(sum(stage_power['outside:' + unit] for unit, _ in IDLE_UNITS))} mW) have "
        f"no work at idle, so they could fall further than the factor, which would leave more of the target to "
        f"the path.")
    return lines


# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------

def group_rows(data, test, names, energies):
    """Register groups of some flops with their clock, D and power figures."""
    groups = collections.defaultdict(list)
    for name in names:
        groups[register_group(name)].append(name)
    period = data.period_ps * 1e-12
    rows = []
    for group, members in groups.items():
        features = [data.flop_features(test, name) for name in members]
        rows.append({"group": group, "flops": len(members),
                     "clock": sum(item[0] for item in features) * period / len(members),
                     "data": sum(item[1] for item in features) * period / len(members),
                     "power": sum(data.total(test, name) for name in members),
                     "parts": [sum(energy * item[index] for item in features)
                               for index, energy in enumerate(energies)],
                     "switching": sum(data.power[test][name][1] for name in members),
                     "root": data.root(members[0]),
                     "gated": data.origin[members[0]][0] == "gate"})
    return sorted(rows, key=lambda row: (-row["power"], row["group"]))


def short_group(group):
    return re.sub(r"^u_core\.u_\w+?\.", "", group) if group.count(".") > 1 else group


def answers_section(data):
    idle = data.idle
    fits = {test: data.flop_fit(test) for test in data.workloads}
    energies = fits[idle][0]
    lines = title(4, "Findings")
    lines += paragraph(
        f"Where a figure below splits a flop's internal power into its causes, it uses one least-squares fit "
        f"over the internal power of all {len(data.registers):,} flops in a workload, with three terms: clock "
        f"cycles, D toggles and scan-in (SCD) toggles. The fit is an estimate, and its energies are listed "
        f"below with the share of the flops' power that it explains (R squared).")
    rows = [["Workload", "Clock cycle fJ", "D toggle fJ", "SCD toggle fJ", "R squared"]]
    for test in data.workloads:
        values, quality = fits[test]
        rows.append([TITLES.get(test, test)] + [f"{value * 1e15:.1f}" for value in values] + [f"{quality:.3f}"])
    lines += table(rows, "<>>>>")
    lines += fifo_answer(data, energies)
    lines += idle_units_answer(data, energies)
    lines += trunk_answer(data)
    lines += tree_answer(data)
    return lines


def fifo_answer(data, energies):
    idle = data.idle
    names = [name for name in data.registers if data.unit[name] == FIFO_UNIT]
    rows = group_rows(data, idle, names, energies)
    total = sum(row["power"] for row in rows)
    lines = title("4.1", "FIFO register power at idle", "-")
    lines += paragraph(
        f"The FIFO's {len(names):,} flops draw {mw(total)} mW at idle, or "
        f"{mw(total - sum(data.power[idle][name][2] for name in names))} mW without their leakage as in the power "
        f"table. Its register groups are listed below "
        f"with their clock, the clock cycles and D toggles of each flop per ``clk`` cycle, and the fit's split "
        f"of their internal power, in mW.")
    table_rows = [["Register", "Clock", "Flops", "Clocks", "D", "mW", "Clock part", "D part", "SCD part"]]
    for row in rows:
        table_rows.append([short_group(row["group"]), row["root"], str(row["flops"]), f"{row['clock']:.3f}",
                           f"{row['data']:.3f}", mw(row["power"])] + [mw(part) for part in row["parts"]])
    table_rows.append(["FIFO", "", f"{len(names):,}", "", "", mw(total)]
                      + [mw(sum(row["parts"][index] for row in rows)) for index in range(3)])
    lines += table(table_rows, "<<>>>>>>>", totals=1)

    every = [row for row in rows if not row["gated"] and row["root"] != SAMPLE_CLOCK and row["clock"] > 0]
    entries = [row for row in rows if row["gated"] and row["root"] == SAMPLE_CLOCK]
    write = [row for row in rows if not row["gated"] and row["root"] == SAMPLE_CLOCK]
    read = [row for row in rows if row["gated"] and row["root"] != SAMPLE_CLOCK and row["clock"] > 0]
    parts = [sum(row["parts"][index] for row in rows) for index in range(3)]
    switching = sum(row["switching"] for row in rows)

    def total_of(group):
        return sum(row["power"] for row in group)

    def named(group):
        return listed(f"``{short_group(row['group'])}``" for row in group)

    text = (
        f"Most of it is clock edges. By the fit the clock cycles account for {mw(parts[0])} mW, the D toggles "
        f"for {mw(parts[1])} mW and the scan-in pins, which follow the Q of the flop before each one in the "
        f"chain, for {mw(parts[2])} mW, and the Q nets add {mw(switching)} mW of switching power. ")
    for entry in entries:
        text += (
            f"The entries (``{short_group(entry['group'])}``, {entry['flops']} flops) are each clocked only for "
            f"their own write, {entry['clock']:.3f} times per ``clk`` cycle, and still draw "
            f"{mw(entry['power'])} mW, {mw(entry['parts'][0])} of it for those clock edges, because every flop "
            f"of an entry loads on its write. Their D pins toggle {entry['data']:.3f} times per cycle and cost "
            f"{mw(entry['parts'][1])} mW. ")
    if read:
        text += (
            f"The read side behind its gates ({count(len(read), 'register')}) draws {mw(total_of(read))} mW, "
            f"most of it at "
            + listed(f"``{short_group(row['group'])}`` ({row['flops']} flops, {mw(row['power'])} mW, "
                        f"clocked {row['clock']:.3f} and D {row['data']:.3f} times per cycle)" for row in read[:3])
            + ". ")
    if every:
        text += (
            f"{opening(sum(row['flops'] for row in every), 'flop')} run on every ``clk`` edge with no gate "
            f"({named(every)}) and draw {mw(total_of(every))} mW, {mw(sum(row['parts'][0] for row in every))} of it "
            f"for their clock by the fit. ")
    if write:
        text += (
            f"The pointers, Gray codes, toggles and synchronizers on ``{SAMPLE_CLOCK}`` ({named(write)}) run on "
            f"every edge of that clock and add {mw(total_of(write))} mW.")
    lines += paragraph(text.strip())
    return lines


def idle_units_answer(data, energies):
    idle = data.idle
    lines = title("4.2", "Units without work at idle", "-")
    units = data.summary[idle]["units"]
    rows = [["Unit", "Stopped by", "Registers", "Gates", "Logic", "Total", "Open gates"]]
    for unit, reason in IDLE_UNITS:
        values = units[unit]
        gates = [name for name in data.gates if data.unit[name] == unit]
        opened = sum(1 for name in gates if data.toggles(idle, name, "GCLK") > 0)
        rows.append([unit, reason, mw(values["registers"]), mw(values["clock gates"]), mw(values["combinational"]),
                     mw(values["total"]), f"{opened} of {len(gates)}"])
    lines += paragraph(
        "The units below draw power at idle although they have no work. Their power by class is listed with "
        "the gates of each unit that opened at all in the window.")
    lines += table(rows, "<<>>>>>")
    for unit, reason in IDLE_UNITS:
        lines += paragraph(unit_story(data, unit, reason, energies))
    return lines


def unit_story(data, unit, reason, energies):
    idle = data.idle
    values = data.summary[idle]["units"][unit]
    registers = [name for name in data.registers if data.unit[name] == unit]
    rows = group_rows(data, idle, registers, energies)
    running = [row for row in rows if row["clock"] > 0.99]
    still = sorted((row for row in rows if row["clock"] == 0 and row["data"] > 0),
                   key=lambda row: (-row["parts"][1], row["group"]))
    gates = [name for name in data.gates if data.unit[name] == unit]
    closed = [name for name in gates if data.toggles(idle, name, "GCLK") == 0 and data.toggles(idle, name, "CLK") > 0]
    logic = [name for name in data.standard if data.kind[name] == "combinational" and data.unit[name] == unit]
    logic_power = sum(data.total(idle, name) for name in logic)
    moving = [name for name in logic if data.toggles(idle, name, data.output_pin(name)) > 0]
    text = f"The ``{unit}`` draws {mw(values['total'])} mW at idle with {reason}. "
    if running:
        flops = sum(row["flops"] for row in running)
        text += (f"{opening(flops, 'flop')} of the unit {'runs' if flops == 1 else 'run'} on every edge of an "
                 f"ungated clock ({', '.join('``' + short_group(row['group']) + '``' for row in running)}) and "
                 f"{'draws' if flops == 1 else 'draw'} {mw(sum(row['power'] for row in running))} mW. ")
    still_power = sum(row["parts"][1] for row in still)
    if still_power >= 0.002e-3:
        shown = [row for row in still if row["parts"][1] >= 0.0005e-3][:3]
        text += (f"{opening(sum(row['flops'] for row in still), 'flop')} see no clock edge, but their D pins "
                 f"toggle, which costs {mw(still_power)} mW by the fit, most of it at "
                 + listed(f"``{short_group(row['group'])}`` ({count(row['flops'], 'flop')}, {row['data']:.3f} "
                             f"toggles per cycle each)" for row in shown) + ". ")
    if closed:
        share = sum(data.total(idle, name) for name in closed)
        verb = "stays" if len(closed) == 1 else "stay"
        text += (f"{opening(len(closed), '').strip()} of its {len(gates)} gates {verb} "
                 f"closed on a running clock and {'draws' if len(closed) == 1 else 'draw'} {mw(share)} mW for "
                 f"the CLK pin alone ({mw(share / len(closed))} mW a gate). ")
    if logic_power >= 0.001e-3:
        text += (f"Its logic ({count(len(logic), 'cell')}, {len(moving):,} of them toggling) draws "
                 f"{mw(logic_power)} mW, an attribution by fan-out. ")
        sources = [item for item in logic_sources(data, moving) if item[1] >= 0.001]
        if sources:
            text += ("The toggling logic is driven by "
                     + listed(f"``{group}`` ({rate:.3f} toggles per cycle)" for group, rate in sources[:3])
                     + ". ")
    else:
        text += f"Its logic is still. "
    return text.strip()


def logic_sources(data, names):
    """Register groups that drive toggling logic, with toggles per flop and cycle."""
    nets = []
    for name in names:
        cell = data.cell(name)
        nets += [net for pin, net in data.netlist.instances[name].pins.items() if cell.pins.get(pin) == "input"]
    groups = collections.defaultdict(set)
    for source, pin in data.input_cone_of(nets):
        if data.kind[source] == "registers" and data.toggles(data.idle, source, pin) > 0:
            groups[register_group(source)].add(source)
    ranked = []
    for group, members in groups.items():
        toggles = sum(data.toggles(data.idle, name, data.output_pin(name)) for name in members)
        ranked.append((group, toggles / len(members) / data.cycles, toggles))
    ranked.sort(key=lambda item: (-item[2], item[0]))
    return [(group, rate) for group, rate, _ in ranked]


def trunk_answer(data):
    idle = data.idle
    trunk, sinks, below, rest = trunk_split(data)
    power = {test: sum(data.total(test, name) for name in trunk) for test in data.workloads}
    only = [name for name in trunk if name not in rest]
    lines = title("4.3", "The clk trunk", "-")
    rows = [["Unit", "Sink", "Pin", "Kind", "Leaf buffer", "x, y (um)", "Clocked at idle"]]
    for name, pin, kind, _, leaf in sorted(sinks, key=lambda sink: (data.design.unit_name(sink[0]) if
                                                                     data.kind[sink[0]] == "clock tree" else
                                                                     data.unit[sink[0]], natural(sink[0]))):
        unit = data.unit[name] if data.kind[name] != "clock tree" else data.design.unit_name(name)
        opened = percent(data.open_fraction(idle, name)) if kind == "level-1 gate" else "100.0%"
        rows.append([unit, name, pin, kind, leaf, location(data, name), opened])
    counts = collections.Counter(sink[2] for sink in sinks)
    xs = [data.places[sink[0]][0] for sink in sinks]
    ys = [data.places[sink[0]][1] for sink in sinks]
    lines += paragraph(
        f"The ``clk`` tree before any gate has {len(trunk)} cells and draws {mw(power[idle])} mW in every "
        f"workload ({mw(power[data.full])} at full load). It reaches {len(sinks)} sinks: "
        + listed(count(number, kind) for kind, number in sorted(counts.items()))
        + f". They are listed below by unit with the leaf buffer that drives them and their location in the "
        f"DEF. The sinks spread over x {min(xs):.0f} to {max(xs):.0f} um and y {min(ys):.0f} to {max(ys):.0f} um "
        f"of a die of {data.die[2] - data.die[0]:.0f} x {data.die[3] - data.die[1]:.0f} um.")
    lines += table(rows, "<<<<<<>")
    closed = [sink for sink in sinks if not sink[3]]
    lines += paragraph(
        f"Of the trunk, {count(len(only), 'cell')} reach only sinks that run in every workload and draw "
        f"{mw(sum(data.total(idle, name) for name in only))} mW at idle. The other {len(rest)} cells, "
        f"{mw(sum(data.total(idle, name) for name in rest))} mW, reach at "
        f"least one of the {len(closed)} sinks that stay still at idle or serve no function (gates closed in "
        f"some workload and the unselected mux inputs), and the trunk's root buffers are among them. A trunk "
        f"cell draws the same power whether the gates below it open or not, because a gate's CLK pin is a "
        f"load on every edge.")
    return lines


def tree_answer(data):
    full, partial = data.full, data.partial
    lines = title("4.4", "Clock tree at partial load", "-")
    below, counts = data.branches()
    totals = {test: sum(values[test] for values in below.values()) for test in data.workloads}
    rows = [["Branch", "Cells", "Full load", "Partial load", "Ratio", "Open, full", "Open, partial"]]
    small = []
    for key in sorted(below, key=lambda key: (-below[key][full], str(key))):
        if max(below[key][full], below[key][partial]) < 0.005e-3:
            small.append(key)
            continue
        label = data.item_label(("tree",) + key)[0] if isinstance(key, tuple) else f"below ``{key}``"
        opened = ["-", "-"] if isinstance(key, tuple) else [percent(data.open_fraction(test, key))
                                                           for test in (full, partial)]
        ratio = below[key][partial] / below[key][full] if below[key][full] >= 0.005e-3 else None
        rows.append([label, f"{counts[key]:,}", mw(below[key][full]), mw(below[key][partial]), percent(ratio, 0)]
                    + opened)
    if small:
        rows.append([f"{len(small)} smaller branches", f"{sum(counts[key] for key in small):,}",
                     mw(sum(below[key][full] for key in small)), mw(sum(below[key][partial] for key in small)),
                     "", "", ""])
    rows.append(["clock tree", f"{sum(counts.values()):,}", mw(totals[full]), mw(totals[partial]),
                 percent(totals[partial] / totals[full], 0), "", ""])
    steady = sorted((key for key, values in below.items()
                     if values[full] > 0 and abs(values[partial] - values[full]) < 0.0005e-3),
                    key=lambda key: -below[key][partial])
    fixed = sum(below[key][partial] for key in steady)
    named = [key for key in steady if below[key][partial] >= 0.010e-3]
    own = [name for name in data.standard
           if data.kind[name] == "clock tree" and tuple(data.origin[name]) == ("gate", data.args.window_gate)]
    lines += paragraph(
        f"The clock tree draws {mw(totals[partial])} mW at partial load, "
        f"{100.0 * totals[partial] / totals[full]:.0f}% of its {mw(totals[full])} mW at full load, with two "
        f"buses of eight. Its branches are listed below by the first-level gate above them, each with every "
        f"level below that gate, or by the port, divider or mux inputs where no gate stops them.")
    lines += table(rows, "<>>>>>>", totals=1)

    window = data.args.window_gate
    writer = data.args.writer_gate
    window_terms = data.input_cone(data.netlist.instances[window].pins["GATE"])
    writer_terms = data.input_cone(data.netlist.instances[writer].pins["GATE"])
    others = sorted(window_terms - writer_terms, key=lambda term: natural(term[0]))
    if not others:
        raise CheckError(f"the enable of {window} has no term outside the capture writer's request")
    writer_inside = writer_terms <= window_terms

    def high(term):
        return [data.high(test, term[0], term[1]) for test in data.workloads]

    if writer_inside:
        rows = [["Term", "Unit", "Part of"] + [f"High, {TITLES.get(test, test)}" for test in data.workloads]]
        rows.append([f"enable of ``{writer}``", data.unit[writer], "window enable"]
                    + [percent(data.high(test, writer, "GATE")) for test in data.workloads])
        writer_rows = []
        for term in sorted(writer_terms, key=lambda term: natural(term[0])):
            if max(high(term)) > 0:
                writer_rows.append(term)
                rows.append([f"``{flop_name(term[0])}``", data.unit[term[0]], "writer request"]
                            + [percent(value) for value in high(term)])
        for term in others:
            if max(high(term)) > 0:
                rows.append([f"``{flop_name(term[0])}``", data.unit[term[0]], "window enable"]
                            + [percent(value) for value in high(term)])
        rows.append([f"enable of ``{window}``", data.unit[window], ""]
                    + [percent(data.high(test, window, "GATE")) for test in data.workloads])
        silent = sum(1 for term in window_terms if max(high(term)) == 0)

        opened = {test: data.open_fraction(test, window) for test in data.workloads}
        capture = data.high(partial, writer, "GATE")
        rest = sum(data.high(partial, *term) for term in others)
        largest = max(others, key=lambda term: data.high(partial, *term))
        subtree = below[window]
        lines += paragraph(
            f"The level-1 gate ``{window}`` was open in {percent(opened[partial])} of the cycles at partial load "
            f"against {percent(opened[full])} at full load. Its enable is an OR of registered terms and of the "
            f"capture writer's request, which is also the enable of the writer's own gate. The share of the window "
            f"in which each term was high is listed below, from the T1 of its pin in the SAIF; {silent} terms that "
            f"never rose are left out.")
        lines += table(rows, "<<<>>>", totals=1)
        lines += paragraph(
            f"The gate's tree ({counts[window]:,} cells, every level below it) draws {mw(subtree[full])} mW at full "
            f"load and {mw(subtree[partial])} mW at partial load. At partial load the terms outside the capture "
            f"writer were high in {percent(rest)} of the cycles at most, the largest being "
            f"``{flop_name(largest[0])}`` ({percent(data.high(partial, *largest))}), so the writer's request "
            f"alone held the gate open in at least {percent(opened[partial] - rest)} of the cycles. That request was "
            f"high in {percent(capture)} of the cycles, as in full load, because capture stays armed through the "
            f"whole window and the writer asks for an edge for every word of all eight channels and after each ring "
            f"write ("
            + listed(f"``{short_group(register_group(term[0]))}`` {percent(data.high(partial, *term))}"
                        for term in writer_rows)
            + f"). Without it the gate would open in about {percent(rest)} of the cycles.")
    else:
        rows = [["Term", "Unit"] + [f"High, {TITLES.get(test, test)}" for test in data.workloads]]
        for term in others:
            if max(high(term)) > 0:
                rows.append([f"``{flop_name(term[0])}``", data.unit[term[0]]] + [percent(value) for value in high(term)])
        rows.append([f"enable of ``{window}``", data.unit[window]]
                    + [percent(data.high(test, window, "GATE")) for test in data.workloads])
        silent = sum(1 for term in window_terms if max(high(term)) == 0)
        opened = {test: data.open_fraction(test, window) for test in data.workloads}
        subtree = below[window]
        passed = {test: data.toggles(test, window, "GCLK") / data.activity[test]["ports"]["clk"][3]
                  for test in (full, partial)}
        lines += paragraph(
            f"The gate ``{window}`` passed {percent(passed[partial])} of the ``clk`` edges at partial load "
            f"against {percent(passed[full])} at full load, or {percent(opened[partial])} and "
            f"{percent(opened[full])} of the edges at its own clock pin, below the core gate. The capture "
            f"writer's request is no term of its enable. The share of the window in which each term was high "
            f"is listed below, from the T1 of its pin in the SAIF; {silent} terms that never rose are left out.")
        lines += table(rows, "<<>>>", totals=1)
        lines += paragraph(
            f"The gate's tree ({counts[window]:,} cells, every level below it) draws {mw(subtree[full])} mW at "
            f"full load and {mw(subtree[partial])} mW at partial load.")
    own_power = {test: sum(data.total(test, name) for name in own) for test in (full, partial)}
    second = collections.defaultdict(lambda: collections.defaultdict(float))
    second_gates = collections.defaultdict(set)
    for name in data.standard:
        if data.kind[name] == "clock tree":
            chain = data.gate_chain(name)
            if len(chain) >= 2 and chain[-1] == window:
                second_gates[data.unit[chain[-2]]].add(chain[-2])
                for test in (full, partial):
                    second[data.unit[chain[-2]]][test] += data.total(test, name)
    second = sorted(second.items(), key=lambda item: (-(item[1][full] - item[1][partial]), item[0]))
    if second:
        lines += paragraph(
            f"The gate's own branch, the {count(len(own), 'cell')} above the gates of the second level, draws "
            f"{mw(own_power[full])} mW at full load and {mw(own_power[partial])} mW at partial load, "
            f"{percent(own_power[partial] / own_power[full], 0)} of it, as its open fraction went from "
            f"{percent(opened[full])} to {percent(opened[partial])}. Below it the branches of the second-level "
            f"gates fell most for "
            + listed(f"{unit} ({count(len(second_gates[unit]), 'gate')}, {mw(power[full])} to "
                        f"{mw(power[partial])} mW)" for unit, power in second[:3])
            + ", whose gates open for the windows and samples of the enabled buses.")
    labels = [data.item_label(("tree",) + key)[0] if isinstance(key, tuple) else f"below ``{key}``" for key in named]
    lines += paragraph(
        f"The power of {count(len(steady), 'branch', 'branches')} is the same at both loads, {mw(fixed)} mW in all "
        f"({100.0 * fixed / totals[partial]:.0f}% of the partial-load tree): "
        + listed(labels + ([f"{len(steady) - len(named)} smaller ones"] if len(steady) > len(named) else []))
        + (f". With the window gate's branch held at {percent(opened[partial])} by the capture writer, the tree "
           f"falls only to {100.0 * totals[partial] / totals[full]:.0f}% of full load." if writer_inside else
           f". The tree falls to {100.0 * totals[partial] / totals[full]:.0f}% of full load."))
    return lines


# ----------------------------------------------------------------------------
# What was read
# ----------------------------------------------------------------------------

def read_section(data):
    lines = title(5, "What was read and what was not")
    lines += paragraph(
        f"Read: the netlist, the DEF's component locations and die area, and for each workload the instance "
        f"report, the pin SAIF, the power log and the bench log, whose window figures must match the SAIF's "
        f"duration and whose verdict must be a pass. Every netlist instance must have a power figure and every "
        f"connected pin an activity, the instance figures must add up to the power log's groups, and the three "
        f"workloads must have been run on the DEF given. The bench runs passed ("
        + listed(f"{TITLES.get(test, test)} {data.verdicts[test].split()[-1].lower()}" for test in data.workloads)
        + ").")
    lines += paragraph(
        "Not read: the net SAIF, whose activity the pin SAIF carries pin by pin, and the SPEF, which the power "
        "check had already applied. Nothing was simulated or analysed again. The SAIF gives the time that each "
        "net was high but not which nets were high together, so the overlap of the window gate's terms is "
        "bounded, not measured. The split of a flop's power into clock, D and scan-in parts and the units of "
        "cells without a unit name are attributions.")
    return lines


if __name__ == "__main__":
    sys.exit(main())
