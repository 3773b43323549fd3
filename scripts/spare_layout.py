#!/usr/bin/env python3
# ============================================================================
# spare_layout.py : DEF, LEF and chain readers for spare clusters
# ============================================================================

import re
from collections import defaultdict
from pathlib import Path

from chip_netlist import CheckError

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

SPARE_NAME = re.compile(r"spare_c(\d+)_(\w+)")
REGISTER = re.compile(r"sg13g2_sdfrbpq_\d+")
BUFFER = re.compile(r"sg13g2_buf_\d+")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+")
CLOCK_PATH = re.compile(r"sg13g2_(?:buf|inv)_\d+")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+")
LINK = re.compile(r"sg13g2_(?:buf_\d+|inv_\d+|dlygate\w+)")

CLUSTER_CELLS = {
    "nand2_0": "sg13g2_nand2_2",
    "nand2_1": "sg13g2_nand2_2",
    "nor2_0":  "sg13g2_nor2_2",
    "nor2_1":  "sg13g2_nor2_2",
    "inv_0":   "sg13g2_inv_4",
    "inv_1":   "sg13g2_inv_4",
    "mux2":    "sg13g2_mux2_2",
    "a21oi":   "sg13g2_a21oi_2",
    "o21ai":   "sg13g2_o21ai_1",
    "xor2":    "sg13g2_xor2_1",
    "buf":     "sg13g2_buf_4",
    "gate":    "sg13g2_slgcp_1",
    "flop_0":  "sg13g2_sdfrbpq_1",
    "flop_1":  "sg13g2_sdfrbpq_1",
    "tielo_0": "sg13g2_tielo",
    "tielo_1": "sg13g2_tielo",
    "tielo_2": "sg13g2_tielo",
    "tielo_3": "sg13g2_tielo",
    "tiehi":   "sg13g2_tiehi",
}
GATE = "gate"
FLOPS = ("flop_0", "flop_1")
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}

# Inputs that the stage connects to trees and chains; every other input of a
# spare cell is tied
TREE_INPUTS = {GATE: {"SCE", "CLK"}, "flop_0": {"CLK", "RESET_B", "SCE", "SCD"},
               "flop_1": {"CLK", "RESET_B", "SCE", "SCD"}}


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# LEF
# ============================================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.pins = {}

    def inputs(self):
        return sorted(pin for pin, kind in self.pins.items() if kind == "INPUT")

    def outputs(self):
        return sorted(pin for pin, kind in self.pins.items() if kind == "OUTPUT")


def read_lefs(paths):
    """Size and signal pin directions of every macro."""
    macros = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CheckError(f"{path}: LEF missing")
        macro = None
        pin = None
        direction = None
        for line in path.read_text(errors="replace").splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = Macro(fields[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif fields[0] == "SIZE" and pin is None:
                macro.width, macro.height = float(fields[1]), float(fields[3])
            elif fields[0] == "PIN":
                pin, direction = fields[1], None
            elif fields[0] == "DIRECTION" and pin:
                direction = fields[1]
            elif fields[0] == "USE" and pin and fields[1] in ("POWER", "GROUND"):
                direction = "SUPPLY"
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == pin:
                macro.pins[pin] = direction
                pin = None
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == macro.name:
                macro = None
    if not macros:
        raise CheckError("no macro in the LEF files")
    return macros


# ============================================================================
# DEF
# ============================================================================

class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "center", "line")

    def __init__(self, name, master, x, y, orient, line):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.center = None
        self.line = line


NET_PIN = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")


class Layout:
    """Components, signal net connections and the die of one DEF."""

    def __init__(self, path, macros):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"{self.path}: DEF missing")
        self.units = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.net_of = {}
        self.net_lines = {}
        self.read()
        self.place(macros)
        self.macros = macros

    # ------------------------------------------------------------------------
    # Reading
    # ------------------------------------------------------------------------

    def read(self):
        section = None
        expected = {}
        net = None
        net_name = None
        connecting = False
        with open(self.path, errors="replace") as lines:
            for number, line in enumerate(lines, 1):
                text = line.strip()
                if section == "COMPONENTS":
                    if text == "END COMPONENTS":
                        section = None
                    else:
                        self.component(text, number)
                    continue
                if section == "NETS":
                    if text == "END NETS":
                        section = None
                        continue
                    if text.startswith("- "):
                        net_name, _, rest = text[2:].partition(" ")
                        net = []
                        self.nets[net_name] = net
                        self.net_lines[net_name] = number
                        connecting = self.connections(net_name, net, rest, number)
                    elif net is None:
                        raise CheckError(f"{self.path}:{number}: net line before the first net: {text[:80]!r}")
                    elif text.startswith("("):
                        if not connecting:
                            raise CheckError(f"{self.path}:{number}: connection after the routing of a net")
                        connecting = self.connections(net_name, net, text, number)
                    elif text.startswith("+") or text.startswith("NEW "):
                        connecting = False
                    elif text != ";":
                        raise CheckError(f"{self.path}:{number}: unparsed net line {text[:80]!r}")
                    if text.endswith(";"):
                        net = None
                    continue
                if section is not None:
                    if text == f"END {section}":
                        section = None
                    continue
                if not text or text.startswith("#"):
                    continue
                fields = text.split()
                if fields[0] in ("COMPONENTS", "NETS"):
                    if self.units is None:
                        raise CheckError(f"{self.path}:{number}: {fields[0]} before the distance units")
                    if len(fields) != 3 or not fields[1].isdigit():
                        raise CheckError(f"{self.path}:{number}: unparsed section header {text[:80]!r}")
                    section = fields[0]
                    expected[section] = int(fields[1])
                elif fields[0] in ("SPECIALNETS", "PINS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES",
                                   "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "STYLES", "FILLS"):
                    section = fields[0]
                elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(fields) > 3 and fields[3].isdigit():
                    self.units = int(fields[3])
                elif fields[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise CheckError(f"{self.path}:{number}: die area is not a rectangle")
                    self.die = [value / self.units for value in values]
        if section is not None:
            raise CheckError(f"{self.path}: section {section} not ended")
        for name, found in (("COMPONENTS", self.components), ("NETS", self.nets)):
            if name not in expected:
                raise CheckError(f"{self.path}: no {name} section")
            if len(found) != expected[name]:
                raise CheckError(f"{self.path}: {len(found)} entries in {name}, its header gives {expected[name]}")
        if self.die is None:
            raise CheckError(f"{self.path}: no DIEAREA")

    def component(self, text, number):
        fields = text.split()
        if len(fields) < 4 or fields[0] != "-" or fields[-1] != ";":
            raise CheckError(f"{self.path}:{number}: unparsed component line {text[:80]!r}")
        name, master = fields[1], fields[2]
        if name in self.components:
            raise CheckError(f"{self.path}:{number}: component {name} given twice")
        x = y = orient = None
        for index, field in enumerate(fields):
            if field in ("PLACED", "FIXED", "COVER", "FIRM"):
                place = fields[index + 1:index + 6]
                if len(place) != 5 or place[0] != "(" or place[3] != ")" or not all(
                        re.fullmatch(r"-?\d+", value) for value in place[1:3]):
                    raise CheckError(f"{self.path}:{number}: unparsed place {text[:80]!r}")
                x = int(place[1]) / self.units
                y = int(place[2]) / self.units
                orient = place[4]
        self.components[name] = Component(name, master, x, y, orient, number)

    def connections(self, name, net, text, number):
        """Pin pairs up to the first property; True while more can follow."""
        body, plus, _ = text.partition(" + ")
        if body.startswith("+"):
            body, plus = "", "+"
        body = body.rstrip()
        ended = body.endswith(";")
        body = body.rstrip(";")
        pins = NET_PIN.findall(body)
        if NET_PIN.sub("", body).strip():
            raise CheckError(f"{self.path}:{number}: unparsed connections {text[:80]!r}")
        for instance, pin in pins:
            if (instance, pin) in self.net_of and instance != "PIN":
                raise CheckError(f"{self.path}:{number}: {instance} {pin} is on nets {self.net_of[(instance, pin)]} "
                                 f"and {name}")
            net.append((instance, pin))
            self.net_of[(instance, pin)] = name
        return not (plus or ended)

    # ------------------------------------------------------------------------
    # Places
    # ------------------------------------------------------------------------

    def place(self, macros):
        for component in self.components.values():
            macro = macros.get(component.master)
            if macro is None or component.x is None or macro.width is None:
                continue
            width, height = macro.width, macro.height
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            component.center = (component.x + width / 2, component.y + height / 2)

    def center(self, name):
        component = self.components[name]
        if component.center is None:
            raise CheckError(f"{self.path}: {name} ({component.master}) has no place or no LEF size")
        return component.center

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        macro = self.macros.get(self.components[instance].master) if instance in self.components else None
        if macro is None:
            return None
        return macro.pins.get(pin)

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if self.direction(instance, pin) in ("OUTPUT", "PORT")]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if self.direction(instance, pin) == "INPUT"]

    def driver(self, net):
        """The one output on a net, or None."""
        found = self.drivers(net)
        return found[0] if len(found) == 1 else None

    def master(self, instance):
        component = self.components.get(instance)
        return component.master if component else ""

    def source(self, instance, pin, through=BUFFER):
        """The net on an input, the first driver above it that is no buffer, and the
        buffers passed on the way, nearest first."""
        passed = []
        net = self.net_of.get((instance, pin))
        while net is not None:
            above = self.driver(net)
            if above is None or not through.fullmatch(self.master(above[0])) or above[0] in passed:
                return net, above, passed
            passed.append(above[0])
            net = self.net_of.get((above[0], "A"))
        return net, None, passed

    def roots(self, instance, pin):
        """Drivers at the top of a clock path, through buffers, inverters, gates and muxes."""
        found = set()
        pending = [(instance, pin)]
        seen = set()
        while pending:
            instance, pin = pending.pop()
            net = self.net_of.get((instance, pin))
            above = self.driver(net) if net else None
            if above is None:
                found.add((instance, pin, "undriven"))
                continue
            if above[0] in seen:
                continue
            seen.add(above[0])
            master = self.master(above[0])
            if CLOCK_PATH.fullmatch(master):
                pending.append((above[0], "A"))
            elif CLOCK_GATE.fullmatch(master):
                pending.append((above[0], "CLK"))
            elif CLOCK_MUX.fullmatch(master):
                pending += [(above[0], "A0"), (above[0], "A1")]
            else:
                found.add(above)
        return found


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ============================================================================
# Clusters
# ============================================================================

class Cluster:
    def __init__(self, number):
        self.number = number
        self.cells = {}
        self.extra = {}
        self.center = None
        self.unit = None

    @property
    def label(self):
        return f"c{self.number:02d}"

    def name(self, suffix):
        return f"spare_c{self.number:02d}_{suffix}"


def clusters_of(layout):
    """Spare cells by cluster number; cells outside the table are kept apart."""
    clusters = {}
    for name, component in layout.components.items():
        match = SPARE_NAME.fullmatch(name)
        if not match:
            continue
        number = int(match.group(1))
        cluster = clusters.setdefault(number, Cluster(number))
        suffix = match.group(2)
        if suffix in CLUSTER_CELLS:
            cluster.cells[suffix] = component
        else:
            cluster.extra[suffix] = component
    for cluster in clusters.values():
        centers = [layout.center(component.name) for component in cluster.cells.values()]
        if centers:
            cluster.center = (sum(x for x, _ in centers) / len(centers), sum(y for _, y in centers) / len(centers))
    return [clusters[number] for number in sorted(clusters)]


def registers_of(layout):
    return [component for name, component in layout.components.items()
            if REGISTER.fullmatch(component.master) and not SPARE_NAME.fullmatch(name)]


def unit_of(name, units):
    match = re.match(r"u_core\.u_([a-z_]+)\.", unescape(name))
    return match.group(1) if match and match.group(1) in units else None


def assign_units(clusters, registers, units, radius):
    """Clusters are matched one to one with units first: units in increasing order of
    register count each take the free cluster with the most of their registers within
    the radius of its center, ties going to the cluster nearer the unit's median. A unit
    that finds no such cluster is left unserved. Every cluster left over serves the unit
    with the most registers within the radius."""
    counts = {cluster.number: defaultdict(int) for cluster in clusters}
    members = defaultdict(list)
    for register in registers:
        unit = unit_of(register.name, units)
        if unit is None:
            continue
        members[unit].append(register.center)
        for cluster in clusters:
            if cluster.center and distance(register.center, cluster.center) <= radius:
                counts[cluster.number][unit] += 1
    for cluster in clusters:
        cluster.unit = None
    for unit in sorted(members, key=lambda name: (len(members[name]), name)):
        places = members[unit]
        median = (sorted(x for x, _ in places)[len(places) // 2], sorted(y for _, y in places)[len(places) // 2])
        free = [cluster for cluster in clusters if cluster.unit is None and counts[cluster.number][unit]]
        if free:
            chosen = min(free, key=lambda cluster: (-counts[cluster.number][unit],
                                                    distance(cluster.center, median), cluster.number))
            chosen.unit = unit
    for cluster in clusters:
        found = counts[cluster.number]
        if cluster.unit is None and found:
            cluster.unit = min(found, key=lambda unit: (-found[unit], unit))


def read_plan(path):
    """Instance and master of every planned spare cell by cluster number, and the
    chain that the plan gives a spare flop."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: placement plan missing")
    plan = defaultdict(dict)
    chain_of = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if (len(fields) not in (6, 7) or not fields[0].isdigit() or not SPARE_NAME.fullmatch(fields[1])
                or (len(fields) == 7 and not (fields[6].isdigit() and REGISTER.fullmatch(fields[2])))):
            raise CheckError(f"{path}:{number}: unparsed plan line {text[:80]!r}")
        plan[int(fields[0])][fields[1]] = fields[2]
        if len(fields) == 7:
            chain_of[fields[1]] = int(fields[6])
    if not plan:
        raise CheckError(f"{path}: no planned cell")
    return plan, chain_of


# ============================================================================
# Scan chains
# ============================================================================

def read_chains(path):
    """Instances of every chain in shift order."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: chain file missing")
    chains = defaultdict(dict)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: unparsed chain line {text[:80]!r}")
        chain, position = int(fields[0]), int(fields[1])
        if position in chains[chain]:
            raise CheckError(f"{path}:{number}: chain {chain} position {position} given twice")
        chains[chain][position] = fields[2]
    if not chains:
        raise CheckError(f"{path}: no chain")
    ordered = {}
    for chain, positions in sorted(chains.items()):
        if sorted(positions) != list(range(len(positions))):
            raise CheckError(f"{path}: chain {chain} has gaps in its positions")
        ordered[chain] = [positions[index] for index in range(len(positions))]
    return ordered
