#!/usr/bin/env python3
# ============================================================================
# metal_patch.py : check, apply and list a spare-cell metal patch
# ============================================================================

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from chip_netlist import CheckError
from spare_layout import CLUSTER_CELLS, REGISTER, SPARE_NAME, TIE_OUTPUTS, Layout, read_lefs, read_plan, unescape

SPARE_MASTERS = sorted({master for master in CLUSTER_CELLS.values() if master not in TIE_OUTPUTS})
NEW_NET = re.compile(r"metal_\w+")
ASSIGNMENT = re.compile(r"(\w+)=(\S+)")
COMMENT = re.compile(r"(?:^|\s)#.*")


# ============================================================================
# Patch file
# ============================================================================

class Entry:
    """One spare or pin line: the instance and its pins in the order given."""

    def __init__(self, kind, instance, pins, line):
        self.kind = kind
        self.instance = instance
        self.pins = pins
        self.line = line


def read_patch(path):
    """Entries and unparsed lines (number, text) of a patch file."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: patch missing")
    entries = []
    unparsed = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = COMMENT.sub("", line).strip()
        if not text:
            continue
        fields = text.split()
        pins = [ASSIGNMENT.fullmatch(field) for field in fields[2:]]
        if (fields[0] not in ("spare", "pin") or len(fields) < 3 or not all(pins)
                or (fields[0] == "pin" and len(fields) != 3)):
            unparsed.append((number, text))
            continue
        entries.append(Entry(fields[0], fields[1], [match.groups() for match in pins], number))
    if not entries and not unparsed:
        raise CheckError(f"{path}: no spare or pin line")
    return entries, unparsed


def used_spares(path):
    """Pins and nets of every spare that a patch uses, for the tools that only
    read it; an unparsed line stops them."""
    entries, unparsed = read_patch(path)
    if unparsed:
        number, text = unparsed[0]
        raise CheckError(f"{path}:{number}: unparsed patch line {text[:80]!r}")
    used = {}
    for entry in entries:
        if entry.kind == "spare":
            if entry.instance in used:
                raise CheckError(f"{path}:{entry.line}: {entry.instance} has a second spare line")
            used[entry.instance] = dict(entry.pins)
    return used


def moved_pins(path):
    """Instance pin and net of every pin line."""
    entries, _ = read_patch(path)
    return {(entry.instance, pin): net for entry in entries if entry.kind == "pin" for pin, net in entry.pins}


# ============================================================================
# Connections after the patch
# ============================================================================

class Patched:
    """The layout's connections with the patch's pins moved; only the nets that
    the patch touches are copied."""

    def __init__(self, layout, moves):
        self.layout = layout
        self.moves = moves
        self.nets = {}
        for key, net in moves.items():
            old = layout.net_of.get(key)
            for name in (old, net):
                if name is not None and name not in self.nets:
                    self.nets[name] = list(layout.nets.get(name, []))
            if old is not None:
                self.nets[old].remove(key)
            self.nets[net].append(key)

    def pins(self, net):
        return self.nets[net] if net in self.nets else self.layout.nets.get(net, [])

    def net_of(self, instance, pin):
        return self.moves.get((instance, pin), self.layout.net_of.get((instance, pin)))

    def drivers(self, net):
        return [key for key in self.pins(net) if self.layout.direction(*key) in ("OUTPUT", "PORT")]

    def loads(self, net):
        return [key for key in self.pins(net) if self.layout.direction(*key) == "INPUT"]


def cluster_label(instance):
    match = SPARE_NAME.fullmatch(instance)
    return f"c{int(match.group(1)):02d}" if match else None


# ============================================================================
# Check
# ============================================================================

class Context:
    def __init__(self, args):
        self.entries, self.unparsed = read_patch(args.patch)
        self.plan, self.chains = read_plan(args.plan)
        self.planned = {name: master for cells in self.plan.values() for name, master in cells.items()}
        self.macros = read_lefs(args.lefs)
        self.layout = Layout(args.def_file, self.macros)
        self.used = {}
        self.moves = {}
        self.patched = None


def check(args):
    """Faults of the patch against the start layout, the LEF pins and the plan."""
    context = Context(args)
    layout = context.layout
    faults = [f"line {number}: unparsed line {text[:80]!r}" for number, text in context.unparsed]

    # Tie nets of the start layout by their tie cell
    ties = {}
    for name, component in layout.components.items():
        output = TIE_OUTPUTS.get(component.master)
        if output and (name, output) in layout.net_of:
            ties[layout.net_of[(name, output)]] = name

    # Lines one by one
    given = {}
    for entry in context.entries:
        where = f"line {entry.line}"
        instance = entry.instance
        component = layout.components.get(instance)
        if component is None:
            faults.append(f"{where}: unknown instance {instance}")
            continue
        macro = context.macros.get(component.master)
        if macro is None:
            raise CheckError(f"{instance}: master {component.master} not in the LEF files")
        spare = instance in context.planned
        if entry.kind == "spare":
            if not spare:
                faults.append(f"{where}: {instance} ({component.master}) is not a spare cell of the plan, "
                              f"so it takes no spare line")
                continue
            if context.planned[instance] != component.master:
                faults.append(f"{where}: {instance} is a {component.master} in the DEF, the plan gives "
                              f"{context.planned[instance]}")
                continue
            if component.master not in SPARE_MASTERS:
                faults.append(f"{where}: {instance} is a {component.master}, not one of the spare masters "
                              f"{' '.join(master[len('sg13g2_'):] for master in SPARE_MASTERS)}")
                continue
            if instance in context.used:
                faults.append(f"{where}: {instance} has a second spare line (first on line "
                              f"{context.used[instance].line})")
                continue
            context.used[instance] = entry
        elif spare:
            faults.append(f"{where}: {instance} is a spare cell, which takes a spare line")
            continue
        own = cluster_label(instance) if entry.kind == "spare" else None

        for pin, net in entry.pins:
            direction = macro.pins.get(pin)
            if direction is None:
                faults.append(f"{where}: {instance} ({component.master}) has no pin {pin}")
                continue
            if direction == "SUPPLY":
                faults.append(f"{where}: {instance} {pin} is a supply pin")
                continue
            if (instance, pin) in given:
                faults.append(f"{where}: {instance} {pin} is given again (first on line {given[(instance, pin)]})")
                continue
            if entry.kind == "pin" and direction != "INPUT":
                faults.append(f"{where}: {instance} {pin} is an {str(direction).lower()} pin, and a pin line "
                              f"moves inputs only")
                continue
            if net not in layout.nets and not NEW_NET.fullmatch(net):
                faults.append(f"{where}: new net {net} is not named metal_*")
                continue
            if direction == "INPUT" and net in ties:
                tie = ties[net]
                if entry.kind == "pin" and cluster_label(tie):
                    faults.append(f"{where}: {instance} {pin} moves to tie net {net} of {tie}, which ties spare "
                                  f"inputs of {cluster_label(tie)} only")
                    continue
                if entry.kind == "spare" and cluster_label(tie) != own:
                    faults.append(f"{where}: {instance} {pin} is on tie net {net} of {tie}, not on a tie of {own}")
                    continue
            given[(instance, pin)] = entry.line
            context.moves[(instance, pin)] = net

        if entry.kind == "spare":
            listed = {pin for pin, _ in entry.pins}
            missing = [pin for pin, kind in sorted(macro.pins.items()) if kind != "SUPPLY" and pin not in listed]
            if missing:
                faults.append(f"{where}: used spare {instance} does not list {' '.join(missing)}")

    # Nets after the patch
    patched = context.patched = Patched(layout, context.moves)
    gained = Counter(net for key, net in context.moves.items()
                     if layout.direction(*key) == "INPUT" and layout.net_of.get(key) != net)
    for net in sorted(patched.nets):
        drivers = patched.drivers(net)
        loads = patched.loads(net)
        new = net not in layout.nets
        if len(drivers) > 1:
            faults.append(f"net {net} has {len(drivers)} drivers after the patch: "
                          f"{', '.join(' '.join(key) for key in sorted(drivers))}")
        elif not drivers and new:
            faults.append(f"new net {net} has no driver")
        elif not drivers and loads:
            faults.append(f"net {net} has {len(loads)} loads and no driver after the patch")
        if new and not loads:
            faults.append(f"new net {net} drives no load")
        if gained[net] and len(loads) > args.fanout_limit:
            faults.append(f"net {net} has {len(loads)} loads after the patch (limit {args.fanout_limit})")

    new_nets = sorted(net for net in patched.nets if net not in layout.nets)
    spare_lines = sum(1 for entry in context.entries if entry.kind == "spare")
    summary = [f"metal_patch: {args.patch}: {spare_lines} spare lines, {len(context.entries) - spare_lines} pin "
               f"lines, {len(new_nets)} new nets ({' '.join(new_nets) or '-'}), {len(patched.nets)} nets touched"]
    return faults, summary, context


def report(faults, summary, start):
    for line in summary:
        print(line)
    for fault in faults:
        print(f"metal_patch: FAIL: {fault}")
    print(f"metal_patch: {'FAIL' if faults else 'PASS'} ({len(faults)} faults, {time.monotonic() - start:.1f} s)")


# ============================================================================
# Netlist
# ============================================================================

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^\s(),]*)\s*\)")
DECLARATION = re.compile(r"^ *(?:wire|input|output|inout) +(\[\d+:\d+\] +)?(\\\S+ |[A-Za-z_][\w$]*) *;", re.M)
SIMPLE = re.compile(r"[A-Za-z_][\w$]*")


def verilog_name(name, vectors):
    """A DEF name as the netlist writes it: plain, a bit of a declared vector, or escaped."""
    plain = unescape(name)
    if SIMPLE.fullmatch(plain):
        return plain
    bit = re.fullmatch(r"([A-Za-z_][\w$]*)\[\d+\]", plain)
    if bit and bit.group(1) in vectors:
        return plain
    return f"\\{plain} "


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"{self.path}: netlist missing")
        self.text = self.path.read_text()
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            if match.group(1) != "module":
                self.instances[match.group(2).rstrip()] = match
        if not self.instances:
            raise CheckError(f"{self.path}: no cell instance")
        self.declared = set()
        self.vectors = set()
        self.last_declaration = 0
        for match in DECLARATION.finditer(self.text):
            name = match.group(2).rstrip()
            self.declared.add(name)
            if match.group(1):
                self.vectors.add(name)
            self.last_declaration = match.end()
        if not self.declared:
            raise CheckError(f"{self.path}: no wire declaration")

    def connections(self, match):
        body = match.group(3)
        if CONNECTION.sub("", body).replace(",", "").strip():
            raise CheckError(f"{self.path}: unparsed connections of {match.group(2).rstrip()}")
        return [(pin, net) for pin, net in CONNECTION.findall(body)]

    def known(self, net):
        bit = re.fullmatch(r"([A-Za-z_][\w$]*)\[\d+\]", net)
        return net.rstrip() in self.declared or bool(bit and bit.group(1) in self.vectors)


def apply(args, context):
    """Write the netlist with the patch's connections and its new wires; the
    faults are the named instances and pins that the netlist lacks."""
    netlist = Netlist(args.netlist)
    layout = context.layout
    faults = []
    by_instance = defaultdict(dict)
    for (instance, pin), net in context.moves.items():
        by_instance[instance][pin] = net
    new_nets = sorted(net for net in context.patched.nets if net not in layout.nets)

    edits = []
    for instance, pins in sorted(by_instance.items()):
        name = verilog_name(instance, netlist.vectors).rstrip()
        match = netlist.instances.get(name)
        if match is None:
            faults.append(f"instance {instance} not found in {args.netlist}")
            continue
        connections = netlist.connections(match)
        present = {pin for pin, _ in connections}
        macro = context.macros[layout.components[instance].master]
        for pin in sorted(pins):
            # Outputs of a spare cell are left out of the netlist, so they are added
            if pin not in present and not (instance in context.used and macro.pins.get(pin) == "OUTPUT"):
                faults.append(f"pin {instance} {pin} not found in {args.netlist}")
        for pin, net in sorted(pins.items()):
            written = verilog_name(net, netlist.vectors)
            if net in layout.nets and not netlist.known(written):
                faults.append(f"net {net} of {instance} {pin} not declared in {args.netlist}")
        updated = [(pin, verilog_name(pins[pin], netlist.vectors) if pin in pins else net) for pin, net in connections]
        updated += [(pin, verilog_name(net, netlist.vectors)) for pin, net in sorted(pins.items()) if pin not in present]
        body = ",\n    ".join(f".{pin}({net})" for pin, net in updated)
        edits.append((match.start(3), match.end(3), body))
    for net in new_nets:
        if net in netlist.declared:
            faults.append(f"new net {net} is already declared in {args.netlist}")
    if faults:
        return faults, None

    text = netlist.text
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    wires = "".join(f"\n wire {verilog_name(net, netlist.vectors)};" for net in new_nets)
    text = text[:netlist.last_declaration] + wires + text[netlist.last_declaration:]
    text = f"// Patched by scripts/metal_patch.py with {args.patch}\n" + text

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)

    # Read back every moved pin
    written = Netlist(output)
    for instance, pins in by_instance.items():
        connections = dict(written.connections(written.instances[verilog_name(instance, netlist.vectors).rstrip()]))
        for pin, net in pins.items():
            if connections.get(pin) != verilog_name(net, netlist.vectors):
                output.unlink()
                raise CheckError(f"{instance} {pin} reads back as {connections.get(pin)!r}, not {net}")
    return [], f"metal_patch: {output}: {len(by_instance)} instances rewired, {len(new_nets)} wires declared"


# ============================================================================
# Report
# ============================================================================

def origin_distance(layout, first, second):
    if first == "PIN" or second == "PIN":
        return None
    one, other = layout.components[first], layout.components[second]
    if one.x is None or other.x is None:
        return None
    return abs(one.x - other.x) + abs(one.y - other.y)


def wire_rows(context):
    """Instance, pin, net, far end, kind and distance of every wire that a used
    spare or a moved pin takes part in."""
    layout = context.layout
    patched = context.patched
    rows = []
    moved = sorted(key for key in context.moves if key[0] not in context.used)
    keys = [(instance, pin) for instance in sorted(context.used)
            for pin in sorted(pin for pin, _ in context.used[instance].pins)] + moved
    for instance, pin in keys:
        net = patched.net_of(instance, pin)
        if net is None:
            continue
        if layout.direction(instance, pin) == "INPUT":
            ends = [(key, "tie" if layout.master(key[0]) in TIE_OUTPUTS else "driver") for key in patched.drivers(net)]
        else:
            ends = [(key, "load") for key in patched.loads(net)]
        for (other, other_pin), kind in ends or [(("-", "-"), "none")]:
            reach = origin_distance(layout, instance, other) if other != "-" else None
            rows.append((instance, pin, net, f"{other} {other_pin}", kind, reach))
    return rows


def listing(args, context):
    layout = context.layout
    used = context.used
    placed = Counter(context.planned.values())
    masters = Counter(layout.components[instance].master for instance in used)
    clusters = defaultdict(list)
    for instance in used:
        clusters[cluster_label(instance)].append(SPARE_NAME.fullmatch(instance).group(2))
    rows = wire_rows(context)

    lines = [f"Metal patch {args.patch} on {args.def_file}, spare plan {args.plan}.", ""]
    lines += ["Used spares by master", f"  {'master':<20} {'used':>5} {'placed':>7}"]
    for master in SPARE_MASTERS:
        lines.append(f"  {master:<20} {masters[master]:>5} {placed[master]:>7}")
    lines.append(f"  {'total':<20} {sum(masters.values()):>5} {sum(placed[master] for master in SPARE_MASTERS):>7}")

    lines += ["", "Used spares by cluster", f"  {'cluster':<8} {'used':>5}  cells"]
    for label in sorted(clusters):
        lines.append(f"  {label:<8} {len(clusters[label]):>5}  {' '.join(sorted(clusters[label]))}")

    width = max([len("instance")] + [len(row[0]) for row in rows])
    net_width = max([len("net")] + [len(row[2]) for row in rows])
    lines += ["", "Wires of the used spares and moved pins (Manhattan distance between cell origins in um)",
              f"  {'instance':<{width}} {'pin':<8} {'net':<{net_width}} {'kind':<6} {'um':>8}  far end"]
    for instance, pin, net, end, kind, reach in rows:
        shown = f"{reach:.2f}" if reach is not None else "-"
        lines.append(f"  {instance:<{width}} {pin:<8} {net:<{net_width}} {kind:<6} {shown:>8}  {end}")

    measured = [row for row in rows if row[5] is not None]
    longest = max(measured, key=lambda row: row[5]) if measured else None
    lines.append("")
    if longest:
        lines.append(f"Longest wire: {longest[5]:.2f} um, {longest[0]} {longest[1]} to {longest[3]} "
                     f"(net {longest[2]})")
    else:
        lines.append("Longest wire: none measured")

    numbers = sorted(context.plan)
    free = [f"c{number:02d}" for number in numbers if f"c{number:02d}" not in clusters]
    lines += ["", f"Clusters left wholly free ({len(free)} of {len(numbers)})"]
    lines += [f"  {' '.join(free[index:index + 12])}" for index in range(0, len(free), 12)] or ["  none"]

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    summary = [f"metal_patch: {output}: {len(used)} used spares in {len(clusters)} clusters, "
               f"{len(free)} clusters wholly free"]
    if longest:
        summary.append(f"metal_patch: longest wire {longest[5]:.2f} um, {longest[0]} {longest[1]} to {longest[3]}")
    return summary


# ============================================================================
# Free spare flops
# ============================================================================

def free_flops(args, context):
    """Plan lines of the spare flops that the patch leaves free, the form in which
    the register equivalence takes its spares."""
    kept = []
    for line in Path(args.plan).read_text().splitlines():
        fields = line.split()
        if line.startswith("#") or len(fields) < 6 or not REGISTER.fullmatch(fields[2]):
            continue
        if fields[1] not in context.used:
            kept.append(line.strip())
    header = [f"# Generated by scripts/metal_patch.py from {args.plan} and {args.patch}; do not edit",
              "# Spare flops left free by the patch, as plan lines (cluster instance master x y orient chain)"]
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(header + kept) + "\n")
    flops = sum(1 for master in context.planned.values() if REGISTER.fullmatch(master))
    return [f"metal_patch: {output}: {len(kept)} of {flops} spare flops free"]


# ============================================================================
# Commands
# ============================================================================

def main():
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--patch", required=True)
    common.add_argument("--def", dest="def_file", required=True, help="start layout")
    common.add_argument("--plan", required=True, help="spare placement plan")
    common.add_argument("--lefs", nargs="+", required=True)
    common.add_argument("--fanout-limit", type=int, default=8)
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("check", parents=[common])
    command = commands.add_parser("apply", parents=[common])
    command.add_argument("--netlist", required=True)
    command.add_argument("--output", required=True)
    for name in ("list", "free-flops"):
        commands.add_parser(name, parents=[common]).add_argument("--output", required=True)
    args = parser.parse_args()

    start = time.monotonic()
    try:
        faults, summary, context = check(args)
        if faults or args.command == "check":
            if args.command != "check":
                summary.append(f"metal_patch: the patch fails its check, so {args.command} writes nothing")
            report(faults, summary, start)
            return 1 if faults else 0
        if args.command == "apply":
            faults, line = apply(args, context)
            if line:
                summary.append(line)
        elif args.command == "list":
            summary += listing(args, context)
        else:
            summary += free_flops(args, context)
    except CheckError as error:
        print(f"metal_patch: cannot run: {error}")
        return 2
    report(faults, summary, start)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
