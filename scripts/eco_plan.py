#!/usr/bin/env python3
# ============================================================================
# eco_plan.py : functional patch from two synthesized netlists
# ============================================================================

import argparse
import fnmatch
import hashlib
import subprocess
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from chip_netlist import CheckError, Netlist, parse_function, read_liberty  # noqa: E402

BUFFER_CELL = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)")
TIE_VALUE = {"sg13g2_tiehi": "1'b1", "sg13g2_tielo": "1'b0"}

# Scan pins of the layout's flops and clock gates, which scan insertion
# connects after synthesis
SCAN_PINS = {"SCD", "SCE"}


def base_cell(cell):
    """Cell name without its drive strength."""
    return re.sub(r"_\d+$", "", cell)


def pin_direction(cell, pin):
    """Direction of a pin, or of the bus that holds it."""
    return cell.pins.get(pin, cell.pins.get(re.sub(r"\[\d+\]$", "", pin)))


def register_name(instance):
    """A register's name as its Q net gives it."""
    return instance.net("Q")


WIDTH = 4096
MASK = (1 << WIDTH) - 1
RARE = 16


def leaf_value(*key):
    """Random stimulus of a register, port or macro pin, the same in every run."""
    text = "/".join(str(part) for part in key).encode()
    return int.from_bytes(hashlib.shake_256(text).digest(WIDTH // 8), "little")


def compile_function(tree):
    kind = tree[0]
    if kind == "const":
        value = MASK if tree[1] else 0
        return lambda values: value
    if kind == "pin":
        name = tree[1]
        return lambda values: values[name]
    if kind == "not":
        inner = compile_function(tree[1])
        return lambda values: ~inner(values) & MASK
    left, right = compile_function(tree[1]), compile_function(tree[2])
    if kind == "and":
        return lambda values: left(values) & right(values)
    if kind == "or":
        return lambda values: left(values) | right(values)
    return lambda values: left(values) ^ right(values)


class Structure:
    """Simulated values of every net of one synthesized netlist.

    Registers, ports and macro pins get the same random values in both
    netlists, keyed by name, and each gate is evaluated from its Liberty
    function on 4,096 patterns at once. Nets of the two netlists with equal
    values are taken as equal; the equivalence runs on the patched layout
    prove the result. A clock gate is known by its name and clock, and an
    inferred one of the patched netlist takes the name of the frozen gate that
    shares most of its registers, so that a changed enable is patched at the
    gate and no clock branch is added."""

    def __init__(self, netlist, liberty, functions, zeroed=()):
        self.netlist = netlist
        self.liberty = liberty
        self.functions = functions
        self.zeroed = set(zeroed)
        self.driver = {}
        self.loads = {}
        for instance in netlist.instances.values():
            cell = self.cell(instance)
            for pin, net in instance.pins.items():
                direction = pin_direction(cell, pin)
                if direction is None:
                    raise CheckError(f"{netlist.path}: {instance.name} has pin {pin}, which {cell.name} lacks")
                if direction == "output":
                    if net in self.driver:
                        raise CheckError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.alias = dict(netlist.assigns)
        self.port_nets = {bit for bits in netlist.port_bits.values() for bit in bits}
        self.value = {}
        self.nets_of = {}
        self.gate_identity = {}
        self.unchecked = []

    def gated_registers(self, instance):
        """Registers that an inferred clock gate drives."""
        registers = set()
        pending = [instance.net("GCLK")]
        while pending:
            for load, _ in self.loads.get(pending.pop(), []):
                if self.kind(load) == "register":
                    registers.add(register_name(load))
                elif BUFFER_CELL.fullmatch(load.cell):
                    pending.append(load.net("X"))
        return registers

    def inferred_gates(self):
        return [instance for instance in self.netlist.instances.values()
                if self.kind(instance) == "gate" and "clockgate$" in instance.name]

    def identity(self, instance):
        if "clockgate$" not in instance.name:
            return instance.name
        return self.gate_identity.get(instance.name, instance.name)

    def cell(self, instance):
        cell = self.liberty.get(instance.cell)
        if cell is None:
            raise CheckError(f"{self.netlist.path}: no Liberty cell {instance.cell}")
        return cell

    def kind(self, instance):
        cell = self.cell(instance)
        if cell.clock_gate:
            return "gate"
        if cell.sequential:
            return "register"
        if cell.pad or not cell.functions:
            return "box"
        return "logic"

    def function(self, instance, pin):
        key = (instance.cell, pin)
        if key not in self.functions:
            cell = self.cell(instance)
            if pin not in cell.functions:
                raise CheckError(f"{instance.cell} pin {pin} has no function")
            self.functions[key] = compile_function(parse_function(cell.functions[pin]))
        return self.functions[key]

    def of(self, net):
        """Value of a net, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            value, waiting = self._evaluate(current)
            if waiting:
                stack.extend(waiting)
                continue
            self.value[current] = value
            self.nets_of.setdefault(value, []).append(current)
            stack.pop()
        return self.value[net]

    def _evaluate(self, net):
        if net == "1'b0":
            return 0, []
        if net == "1'b1":
            return MASK, []
        if net in self.alias:
            source = self.alias[net]
            if source not in self.value:
                return None, [source]
            return self.value[source], []
        if net not in self.driver:
            if net in self.port_nets:
                return leaf_value("port", net), []
            return leaf_value("undriven", net), []
        instance, pin = self.driver[net]
        kind = self.kind(instance)
        if instance.cell in TIE_VALUE:
            return (MASK if TIE_VALUE[instance.cell] == "1'b1" else 0), []
        if kind == "register":
            if register_name(instance) in self.zeroed:
                return 0, []
            return leaf_value("register", register_name(instance), pin), []
        if kind == "box":
            return leaf_value("box", instance.name, pin), []
        cell = self.cell(instance)
        inputs = sorted(p for p in instance.pins if pin_direction(cell, p) == "input")
        if kind == "gate":
            inputs = ["CLK"]
        waiting = [instance.net(p) for p in inputs if instance.net(p) not in self.value]
        if waiting:
            return None, waiting
        if kind == "gate":
            return leaf_value("gate", self.identity(instance), self.value[instance.net("CLK")]), []
        values = {p: self.value[instance.net(p)] for p in inputs}
        return self.function(instance, pin)(values), []

    def endpoints(self):
        """Pins whose nets the patch must keep equal, by a name that does not
        depend on synthesis numbering."""
        points = {}
        for instance in self.netlist.instances.values():
            kind = self.kind(instance)
            cell = self.cell(instance)
            inputs = sorted(p for p in instance.pins if pin_direction(cell, p) == "input")
            if kind == "register":
                owner = ("register", register_name(instance))
            elif kind == "box" and any(pin_direction(cell, p) == "output" for p in instance.pins):
                owner = ("box", instance.name)
            elif kind == "gate":
                owner = ("gate", self.identity(instance))
            else:
                continue
            for pin in inputs:
                if kind in ("register", "gate") and pin in SCAN_PINS:
                    continue
                if any(fnmatch.fnmatchcase(f"{instance.name}/{pin}", pattern) for pattern in self.unchecked):
                    continue
                points[owner + (pin,)] = (instance, pin)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                for bit in self.netlist.port_bits[port]:
                    points[("output", bit)] = (None, bit)
        return points


def main():
    parser = argparse.ArgumentParser(description="Cells and connections that turn one netlist into the other")
    parser.add_argument("--old", required=True, help="netlist of the frozen layout")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--unchecked", nargs="*", default=[],
                        help="INSTANCE/PIN patterns that scan insertion drives, left out of the comparison")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="the patch, one edit a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder of the plan's proof")
    parser.add_argument("--rounds", type=int, default=3, help="planning rounds before the plan fails")
    parser.add_argument("--corrupt", metavar="INSTANCE/PIN=NET",
                        help="test only: a rewire changed before the proof, which must then fail")
    parser.add_argument("--max-cells", type=int, default=200,
                        help="refuse a patch larger than this, which points at a synthesis that restructured")
    args = parser.parse_args()

    try:
        liberty = read_liberty(args.liberty)
        functions = {}
        old = Structure(Netlist(args.old, args.top), liberty, functions)
        new = Structure(Netlist(args.new, args.top), liberty, functions)
        final = {instance.name: instance.cell for instance in old.netlist.instances.values()}
        old.unchecked = new.unchecked = args.unchecked
        cell_libraries = [path for path in args.liberty if "stdcell" in Path(path).name]
        corrupt = None
        if args.corrupt:
            point, net = args.corrupt.split("=")
            corrupt = (tuple(point.rsplit("/", 1)), net)
        plan, report = build_plan(old, new, args.max_cells, final, yosys_prover(cell_libraries, args.work),
                                  args.rounds, corrupt)
    except CheckError as error:
        print(f"eco_plan: FAIL: {error}")
        sys.exit(1)

    Path(args.plan).write_text("".join(line + "\n" for line in plan))
    Path(args.report).write_text("".join(line + "\n" for line in report))
    print("\n".join(report))


# ============================================================================
# Proof of the plan
# ============================================================================

class ConeModule:
    """A module that computes some nets of one design from the nets that both
    designs share, named alike: registers, ports, macro pins and gates."""

    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.body = []
        self.wires = {}
        self.count = 0

    def leaf(self, key):
        if key not in self.inputs:
            self.inputs[key] = "leaf_" + hashlib.sha1(key.encode()).hexdigest()[:16]
        return self.inputs[key]

    def fresh(self):
        self.count += 1
        return f"n{self.count}"

    def text(self, outputs):
        ports = [f"input {wire}" for wire in self.inputs.values()] + [f"output {name}" for name in outputs]
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  wire {wire};" for wire in self.wires.values()]
        lines += self.body
        lines += [f"  assign {name} = {wire};" for name, wire in outputs.items()]
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def shared_key(structure, net):
    """The name that a net shares with the other design, or None for logic."""
    if net in ("1'b0", "1'b1"):
        return net
    if net not in structure.driver:
        return "port " + net
    instance, pin = structure.driver[net]
    kind = structure.kind(instance)
    if instance.cell in TIE_VALUE:
        return TIE_VALUE[instance.cell]
    if kind == "register":
        return f"register {register_name(instance)} {pin}"
    if kind == "box":
        return f"box {instance.name} {pin}"
    if kind == "gate":
        return f"gate {structure.identity(instance)}"
    return None


def emit(module, structure, net, pin_source):
    """Wire of a net of one design, with its logic cone added to the module.
    pin_source(instance, pin) may give another (design, net) for an input."""
    key = (id(structure), net)
    if key in module.wires:
        return module.wires[key]
    shared = shared_key(structure, net)
    if shared in ("1'b0", "1'b1"):
        return shared
    if shared is not None:
        return module.leaf(shared)
    instance, pin = structure.driver[net]
    connections = []
    for input_pin in logic_inputs(structure, instance):
        other = pin_source(instance, input_pin)
        if other is None:
            other = (structure, instance.net(input_pin))
        connections.append(f".{input_pin}({emit(module, other[0], other[1], other[2] if len(other) > 2 else pin_source)})")
    wire = module.fresh()
    module.wires[key] = wire
    connections.append(f".{pin}({wire})")
    module.body.append(f"  {instance.cell} u{wire} ({', '.join(connections)});")
    return wire


def yosys_prover(liberty_paths, work):
    """Proves each changed end of a plan equal to the patched synthesis, by
    SAT on the two logic cones with every shared net as a free input."""

    def prove(old, new, info):
        provide = info["provide"]
        rewires = info["rewires"]

        # A rewired frozen pin reads the new net, and a new cell reads what
        # the plan gives it
        def old_pin_source(instance, pin):
            if (instance.name, pin) in rewires:
                return new_resolved(rewires[(instance.name, pin)])
            return None

        def new_resolved(net):
            kind, name = provide(net)
            if kind == "old":
                return (old, name, old_pin_source)
            if kind == "constant":
                return (new, name, new_pin_source)
            return (new, net, new_pin_source)

        def new_pin_source(instance, pin):
            return new_resolved(instance.net(pin))

        def gold_source(instance, pin):
            return None

        keys = sorted(info["ends"], key=str)
        script = [f"read_liberty -ignore_miss_func {path}" for path in liberty_paths]
        sources = []
        for number, key in enumerate(keys):
            new_net, (side, root) = info["ends"][key]
            gold = ConeModule(f"gold{number}")
            output = emit(gold, new, new_net, gold_source)
            gate = ConeModule(f"gate{number}")
            start = new_resolved(root) if side == "new" else (old, root, old_pin_source)
            patched = emit(gate, start[0], start[1], start[2])
            for shared in sorted(set(gold.inputs) | set(gate.inputs)):
                gold.leaf(shared)
                gate.leaf(shared)
            gate.inputs = dict(sorted(gate.inputs.items()))
            gold.inputs = dict(sorted(gold.inputs.items()))
            sources.append(gold.text({"y": output}))
            sources.append(gate.text({"y": patched}))
            script += [f"miter -equiv -flatten -make_outputs gold{number} gate{number} miter{number}",
                       f"tee -o {work}/end{number}.txt sat -prove trigger 0 miter{number}"]
        work_path = Path(work)
        work_path.mkdir(parents=True, exist_ok=True)
        for stale in work_path.glob("end*.txt"):
            stale.unlink()
        (work_path / "cones.v").write_text("".join(sources))
        script.insert(len(liberty_paths), f"read_verilog {work}/cones.v")
        script.insert(len(liberty_paths) + 1, "hierarchy")
        (work_path / "prove.ys").write_text("\n".join(script) + "\n")
        result = subprocess.run(["yosys", "-q", "-s", str(work_path / "prove.ys")], capture_output=True, text=True,
                                timeout=1800)
        (work_path / "prove.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CheckError(f"the proof of the plan did not run, see {work}/prove.log")
        failing = []
        for number, key in enumerate(keys):
            report = work_path / f"end{number}.txt"
            text = report.read_text() if report.is_file() else ""
            if "SUCCESS!" in text:
                continue
            if "FAIL!" in text:
                failing.append(key)
                continue
            raise CheckError(f"no proof result for end {key}, see {work}/prove.log")
        return failing

    return prove


def net_signature_table(structure):
    for net in list(structure.driver) + list(structure.alias):
        structure.of(net)
    for instance in structure.netlist.instances.values():
        for net in instance.pins.values():
            structure.of(net)


def match_gates(old, new):
    """Inferred gates of the patched netlist named after frozen ones."""
    owner = {}
    for instance in old.inferred_gates():
        for register in old.gated_registers(instance):
            owner[register] = instance.name
    taken = set()
    for instance in sorted(new.inferred_gates(), key=lambda item: item.name):
        votes = {}
        for register in new.gated_registers(instance):
            if register in owner:
                votes[owner[register]] = votes.get(owner[register], 0) + 1
        if votes:
            best = max(sorted(votes), key=lambda name: votes[name])
            if best in taken:
                raise CheckError(f"two patched clock gates share the registers of {best}")
            taken.add(best)
            new.gate_identity[instance.name] = best
        else:
            new.gate_identity[instance.name] = "patched:" + instance.name


def tainted_nets(old, new):
    """Nets of the patched netlist that a new register reaches through logic.

    Random patterns seldom open a wide address decode, so a read path that
    gains a new register's bit can simulate equal to its frozen form. Such
    nets are never matched to frozen ones."""
    old_registers = {register_name(instance) for instance in old.netlist.instances.values()
                     if old.kind(instance) == "register"}
    pending = [register_name(instance) for instance in new.netlist.instances.values()
               if new.kind(instance) == "register" and register_name(instance) not in old_registers]
    tainted = set(pending)
    while pending:
        for load, pin in new.loads.get(pending.pop(), []):
            if new.kind(load) != "logic":
                continue
            cell = new.cell(load)
            for output in (p for p in load.pins if pin_direction(cell, p) == "output"):
                if load.net(output) not in tainted:
                    tainted.add(load.net(output))
                    pending.append(load.net(output))
    return tainted


def logic_inputs(structure, instance):
    cell = structure.cell(instance)
    return sorted(p for p in instance.pins if pin_direction(cell, p) == "input")


def cone(structure, net):
    """Nets of the logic cone that drives a net, up to registers, gates,
    macros and ports."""
    nets = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in nets:
            continue
        nets.add(current)
        if current in structure.alias:
            pending.append(structure.alias[current])
            continue
        if current not in structure.driver:
            continue
        instance, _ = structure.driver[current]
        if structure.kind(instance) == "logic":
            pending.extend(instance.net(p) for p in logic_inputs(structure, instance))
    return nets


def matchable(value):
    ones = bin(value).count("1")
    return RARE <= ones <= WIDTH - RARE


def frontier(old, new, zero, tainted, net, old_cone, usable):
    """Tainted nets of a patched cone that, with the new registers at 0,
    equal a frozen net of the frozen cone, taken as low in the cone as
    possible: the frozen logic above them can stay and read them instead."""
    nets = [n for n in cone(new, net) if n in tainted and n in new.driver
            and new.kind(new.driver[n][0]) == "logic"]
    level = {}

    def depth(n):
        stack = [n]
        while stack:
            current = stack[-1]
            if current in level:
                stack.pop()
                continue
            instance, _ = new.driver[current]
            inputs = [instance.net(p) for p in logic_inputs(new, instance)]
            waiting = [i for i in inputs if i in tainted and i in new.driver
                       and new.kind(new.driver[i][0]) == "logic" and i not in level]
            if waiting:
                stack.extend(waiting)
                continue
            level[current] = 1 + max([level.get(i, 0) for i in inputs if i in level] or [0])
            stack.pop()
        return level[n]

    chosen = []
    covered = set()
    for n in sorted(nets, key=lambda item: (depth(item), item)):
        instance, _ = new.driver[n]
        inputs = [instance.net(p) for p in logic_inputs(new, instance) if instance.net(p) in tainted]
        if inputs and all(i in covered for i in inputs):
            covered.add(n)
            continue
        value = zero.of(n)
        targets = [x for x in old.nets_of.get(value, []) if x in old_cone and usable(x)] if matchable(value) else []
        if targets:
            chosen.append((n, targets))
            covered.add(n)
    return chosen


def evaluate_with(old, rewires, values, nets):
    """Values of frozen nets with some gate pins reading other values."""
    result = {}

    def of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in result:
                stack.pop()
                continue
            if current not in nets or current not in old.driver:
                result[current] = old.of(current)
                stack.pop()
                continue
            instance, pin = old.driver[current]
            if old.kind(instance) != "logic":
                result[current] = old.of(current)
                stack.pop()
                continue
            inputs = logic_inputs(old, instance)
            waiting = [instance.net(p) for p in inputs
                       if (instance.name, p) not in rewires and instance.net(p) not in result]
            if waiting:
                stack.extend(waiting)
                continue
            pins = {p: values[rewires[(instance.name, p)]] if (instance.name, p) in rewires
                    else result[instance.net(p)] for p in inputs}
            result[current] = old.function(instance, pin)(pins)
            stack.pop()
        return result[net]

    return of


def downstream(old, pins):
    """Frozen nets that the rewired pins reach through logic."""
    nets = set()
    pending = []
    for name, _ in pins:
        instance = old.netlist.instances[name]
        if old.kind(instance) == "logic":
            cell = old.cell(instance)
            pending.extend(instance.net(p) for p in instance.pins if pin_direction(cell, p) == "output")
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for load, _ in old.loads.get(net, []):
            if old.kind(load) == "logic":
                cell = old.cell(load)
                pending.extend(load.net(p) for p in load.pins if pin_direction(cell, p) == "output")
    return nets


def build_plan(old, new, max_cells, final, prover=None, rounds=3, corrupt=None):
    """final maps each cell of the frozen layout to its master. The plan is
    proved end by end with prover, and an end that fails is planned again
    without rewires in its cone, then with no frozen net matched in it."""
    no_frontier = set()
    distrust = set()
    for attempt in range(rounds):
        result = plan_once(old, new, max_cells, final, no_frontier, distrust)
        if corrupt:
            point, net = corrupt
            if point not in result[2]["rewires"]:
                raise CheckError(f"no rewire at {point} to corrupt")
            result[2]["rewires"][point] = net
        if prover is None:
            return result[0], result[1]
        failing = prover(old, new, result[2])
        if not failing:
            plan, report = result[0], result[1]
            report.insert(-1, f"ends_proved         {len(result[2]['ends'])}")
            report.insert(-1, f"planning_rounds     {attempt + 1}")
            return plan, report
        for key in failing:
            if key in no_frontier:
                distrust.update(cone(new, result[2]["ends"][key][0]))
            no_frontier.add(key)
        print(f"eco_plan: round {attempt + 1}: {len(failing)} ends differ, planned again: "
              f"{', '.join(' '.join(str(part) for part in key) for key in failing[:4])}")
    raise CheckError(f"no plan proved equal to the patched synthesis at {failing[:4]}")


def plan_once(old, new, max_cells, final, no_frontier, distrust):

    def available(net):
        """A frozen net that the layout still has: its synthesized driver
        is there with the same function, whatever its size."""
        if net in ("1'b0", "1'b1"):
            return True
        if net not in old.driver:
            return True
        instance, _ = old.driver[net]
        kind = old.kind(instance)
        if kind in ("register", "box"):
            return True
        master = final.get(instance.name)
        return master is not None and base_cell(master) == base_cell(instance.cell)

    def frozen_equal(value):
        for net in old.nets_of.get(value, []):
            if available(net):
                return net
        return None

    match_gates(old, new)
    net_signature_table(old)
    net_signature_table(new)
    tainted = tainted_nets(old, new)
    old_registers = {register_name(i) for i in old.netlist.instances.values() if old.kind(i) == "register"}
    added = {register_name(i) for i in new.netlist.instances.values()
             if new.kind(i) == "register" and register_name(i) not in old_registers}
    zero = Structure(new.netlist, new.liberty, new.functions, zeroed=added)
    zero.driver, zero.loads, zero.gate_identity = new.driver, new.loads, new.gate_identity
    net_signature_table(zero)

    old_points = old.endpoints()
    new_points = new.endpoints()
    removed = sorted(set(old_points) - set(new_points))
    changed = []
    for key, (instance, pin) in sorted(new_points.items(), key=lambda item: str(item[0])):
        net = pin if instance is None else instance.net(pin)
        if key in old_points:
            old_instance, old_pin = old_points[key]
            old_net = old_pin if old_instance is None else old_instance.net(old_pin)
            if old.of(old_net) == new.of(net) and net not in tainted:
                continue
        changed.append((key, instance, pin, net))

    removed_registers = sorted({key[1] for key in removed if key[0] == "register"})
    if removed_registers:
        raise CheckError(f"registers of the frozen netlist removed: {removed_registers[:5]}")
    if [key for key in removed if key[0] != "register"]:
        raise CheckError(f"pins of the frozen netlist lost: {[key for key in removed if key[0] != 'register'][:5]}")
    for key, instance, pin, _ in changed:
        if instance is None:
            raise CheckError(f"output port {pin} changes, which the patch does not allow")

    # Rewires of frozen pins to patched nets: at a changed end, or lower in
    # its cone where the patched logic differs from the frozen one only by
    # the new registers
    frozen_changed = [(key, instance, pin, net) for key, instance, pin, net in changed if key in old_points]
    rewires = {}
    for key, instance, pin, net in frozen_changed:
        old_instance, old_pin = old_points[key]
        old_net = old_instance.net(old_pin)
        old_cone = cone(old, old_net)
        local = {}
        candidates = [] if key in no_frontier else frontier(old, new, zero, tainted, net, old_cone, available)
        for patched, targets in candidates:
            for target in targets:
                for load, load_pin in old.loads.get(target, []):
                    inside = load is old_instance and load_pin == old_pin
                    if old.kind(load) == "logic":
                        outputs = [load.net(p) for p in load.pins if pin_direction(old.cell(load), p) == "output"]
                        if BUFFER_CELL.fullmatch(load.cell) and outputs[0] in targets:
                            continue
                        inside = any(o in old_cone for o in outputs)
                    if inside and load.name not in final:
                        local[(load.name, load_pin)] = None
                    elif inside:
                        local[(load.name, load_pin)] = patched
        evaluate = evaluate_with(old, {k: v for k, v in local.items() if v}, new.value,
                                 downstream(old, [k for k, v in local.items() if v]))
        direct = (old_instance.name, old_pin) in local
        missing = None in local.values()
        if local and not direct and not missing and evaluate(old_net) == new.of(net):
            for point, patched in local.items():
                if rewires.get(point, patched) != patched:
                    break
            else:
                rewires.update(local)
                continue
        rewires[(old_instance.name, old_pin)] = net

    # Every end that a rewire reaches must equal the patched design's
    reached = downstream(old, rewires.keys())
    evaluate = evaluate_with(old, rewires, new.value, reached)
    ends = {}
    for key, (old_instance, old_pin) in old_points.items():
        if old_instance is None:
            continue
        point = (old_instance.name, old_pin)
        old_net = old_instance.net(old_pin)
        new_instance, new_pin = new_points[key]
        if point in rewires:
            value = new.of(rewires[point])
            ends[key] = (new_instance.net(new_pin), ("new", rewires[point]))
        elif old_net in reached:
            value = evaluate(old_net)
            ends[key] = (new_instance.net(new_pin), ("old", old_net))
        else:
            continue
        if value != new.of(new_instance.net(new_pin)):
            raise CheckError(f"the rewired frozen logic differs from the patched synthesis at {key}")

    # Cells of the patched netlist that the frozen one has no equal of
    created = {}
    order = []
    new_registers = {}

    def provide(net):
        value = new.of(net)
        trusted = net not in tainted and net not in distrust
        if (matchable(value) or net in ("1'b0", "1'b1")) and trusted and frozen_equal(value):
            return ("old", frozen_equal(value))
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        if net not in new.driver:
            raise CheckError(f"patched net {net} has no driver and no equal in the frozen netlist")
        instance, pin = new.driver[net]
        kind = new.kind(instance)
        if kind == "register":
            new_registers[instance.name] = instance
            return ("new", net)
        if kind == "box":
            raise CheckError(f"patched net {net} comes from {instance.name}, which the frozen netlist lacks")
        if BUFFER_CELL.fullmatch(instance.cell):
            return provide(instance.net("A"))
        if instance.name not in created:
            created[instance.name] = None
            for input_pin in logic_inputs(new, instance):
                provide(instance.net(input_pin))
            created[instance.name] = instance
            order.append(instance)
        return ("new", net)

    for key, instance, pin, net in changed:
        if key not in old_points:
            new_registers[instance.name] = instance
    for net in sorted(set(rewires.values())):
        provide(net)
    for instance in list(new_registers.values()):
        for input_pin in logic_inputs(new, instance):
            provide(instance.net(input_pin))
    for instance in list(new_registers.values()):
        for input_pin in logic_inputs(new, instance):
            provide(instance.net(input_pin))

    if len(order) + len(new_registers) > max_cells:
        raise CheckError(f"{len(order)} gates and {len(new_registers)} registers exceed the limit of {max_cells}")

    for instance in new_registers.values():
        for input_pin in logic_inputs(new, instance):
            ends[("register", register_name(instance), input_pin)] = (instance.net(input_pin),
                                                                      ("new", instance.net(input_pin)))
    info = {"ends": ends, "rewires": rewires, "provide": provide}

    def source(net):
        kind, name = provide(net)
        if kind == "old":
            old_instance, old_pin = old.driver.get(name, (None, None))
            if old_instance is None:
                return f"port {name}"
            return f"pin {old_instance.name} {old_pin} {name}"
        if kind == "constant":
            return f"constant {name}"
        return f"new {name}"

    plan = ["# Generated by scripts/eco_plan.py from the synthesized netlists of the frozen",
            "# and the patched RTL. Lines: register and cell (new cells), drive (a new",
            "# cell's output net), connect (a new cell's input), rewire (a frozen cell's",
            "# input, with the frozen driver it reads now), each source a frozen pin, a",
            "# port, a constant or a new net."]
    for instance in sorted(new_registers.values(), key=lambda item: item.name):
        plan.append(f"register {instance.name} {instance.cell} {register_name(instance)}")
    for instance in order:
        plan.append(f"cell {instance.name} {instance.cell}")
    for instance in list(sorted(new_registers.values(), key=lambda item: item.name)) + order:
        cell = new.cell(instance)
        for pin in sorted(instance.pins):
            if pin_direction(cell, pin) == "output":
                plan.append(f"drive {instance.name} {pin} {instance.net(pin)}")
            else:
                plan.append(f"connect {instance.name} {pin} {source(instance.net(pin))}")
    for (name, pin), net in sorted(rewires.items()):
        instance = old.netlist.instances[name]
        before = instance.net(pin)
        driver, driver_pin = old.driver.get(before, (None, None))
        reads = f"{driver.name} {driver_pin}" if driver else f"port {before}"
        plan.append(f"rewire {name} {pin} {reads} {source(net)}")

    counts = {}
    for instance in order:
        counts[instance.cell] = counts.get(instance.cell, 0) + 1
    report = ["# eco plan",
              f"registers_added     {len(new_registers)}",
              f"gates_added         {len(order)}",
              f"pins_rewired        {len(rewires)}",
              f"ends_changed        {len(frozen_changed)}"]
    for name in sorted(new_registers):
        report.append(f"register            {name}")
    for cell in sorted(counts):
        report.append(f"cell                {cell} {counts[cell]}")
    for key, instance, pin, _ in frozen_changed:
        report.append(f"changed             {' '.join(str(part) for part in key)}")
    for (name, pin) in sorted(rewires):
        report.append(f"rewired             {name} {pin}")
    report.append("# end")
    return plan, report, info


if __name__ == "__main__":
    main()
