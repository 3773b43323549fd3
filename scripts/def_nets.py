# ============================================================================
# def_nets.py : net sections of a DEF, split for editing
# ============================================================================

import re
import sys


class DefError(Exception):
    pass


def fail(tool, message):
    print(f"{tool}: cannot run: {message}")
    sys.exit(2)


def read_names(path, empty=False):
    try:
        names = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    if not names and not empty:
        raise DefError(f"{path} names no net")
    return names


class Section:
    """One section of a DEF (NETS, SPECIALNETS), entries kept as text."""

    def __init__(self, text, keyword):
        match = re.search(rf"^{keyword} (\d+) ;\n(.*?)^END {keyword}\n", text, re.M | re.S)
        if not match:
            raise DefError(f"no {keyword} section")
        self.keyword = keyword
        self.start, self.end = match.span()
        self.entries = {}
        for entry in match.group(2).split(";\n"):
            if not entry.strip():
                continue
            if not entry.strip().startswith("- "):
                raise DefError(f"unparsed {keyword} entry: {entry.strip()[:80]}")
            self.entries[entry.split()[1]] = entry.rstrip()
        if len(self.entries) != int(match.group(1)):
            raise DefError(f"{len(self.entries)} entries in {keyword}, the section gives {match.group(1)}")

    def text(self):
        body = "".join(f"{entry} ;\n" for entry in self.entries.values())
        return f"{self.keyword} {len(self.entries)} ;\n{body}END {self.keyword}\n"


class Design:
    def __init__(self, path):
        try:
            self.text = open(path).read()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        self.path = path
        self.nets = Section(self.text, "NETS")
        self.special = Section(self.text, "SPECIALNETS")
        if self.special.end > self.nets.start:
            raise DefError(f"{path}: SPECIALNETS does not come before NETS")

    def write(self, path):
        text = self.text
        parts = [text[:self.special.start], self.special.text(), text[self.special.end:self.nets.start],
                 self.nets.text(), text[self.nets.end:]]
        with open(path, "w") as handle:
            handle.write("".join(parts))


# A net entry is its head (name, pins, properties) and its wiring, which
# the writer puts last
def split_entry(entry):
    routed = entry.find("+ ROUTED")
    if routed < 0:
        return entry.rstrip(), ""
    tail = entry[routed:]
    if re.search(r"\n\s*\+ (?!ROUTED)", tail):
        raise DefError(f"net {entry.split()[1]}: an option follows its wiring")
    return entry[:routed].rstrip(), tail.rstrip()


def join_entry(head, wiring):
    if not wiring:
        return head
    return f"{head}\n      {wiring}"


# Wiring statements: a layer, then points, vias and patches
TOKEN = re.compile(r"\(\s*([^)]*?)\s*\)|(\S+)")


def wiring_statements(wiring):
    body = wiring.strip()
    if not body.startswith("+ ROUTED"):
        raise DefError(f"wiring does not start with + ROUTED: {body[:60]}")
    statements = []
    for chunk in re.split(r"\bNEW\b", body[len("+ ROUTED"):]):
        statement = [("point", match.group(1)) if match.group(1) is not None else ("word", match.group(2))
                     for match in TOKEN.finditer(chunk)]
        if not statement:
            raise DefError("empty wiring statement")
        statements.append(statement)
    return statements


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_tech(tech_lef, units):
    """Default widths of the routing layers and the shapes of the vias."""
    try:
        text = open(tech_lef).read()
    except OSError as error:
        raise DefError(f"cannot read {tech_lef}: {error.strerror}")
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if not width:
            raise DefError(f"{tech_lef}: routing layer {match.group(1)} has no WIDTH")
        widths[match.group(1)] = round(float(width.group(1)) * units)
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^\s*END \1", text, re.M | re.S | re.I):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, *(round(float(value) * units) for value in words[1:5])))
        vias[match.group(1)] = shapes
    if not widths:
        raise DefError(f"{tech_lef}: no routing layer")
    return widths, vias


def coordinates(text, previous):
    values = text.split()
    if len(values) not in (2, 3):
        raise DefError(f"unparsed point ( {text} )")
    point = []
    for index, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError(f"point ( {text} ) repeats a coordinate with none before it")
            point.append(previous[index])
        else:
            point.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return tuple(point), extension


def wiring_rects(wiring, widths, vias):
    """Rectangles (layer, x1, y1, x2, y2) of a net's regular wiring."""
    rects = []
    for statement in wiring_statements(wiring):
        layer = statement[0][1]
        half = widths[layer] // 2
        previous = None
        for index, (kind, token) in enumerate(statement[1:], 1):
            if kind == "point":
                if statement[index - 1][1] == "RECT":
                    x, y = previous
                    left, bottom, right, top = (int(value) for value in token.split())
                    rects.append((layer, x + left, y + bottom, x + right, y + top))
                    continue
                point, extension = coordinates(token, previous)
                grow = half if extension is None else extension
                if previous is not None:
                    (x1, y1), (x2, y2) = sorted([previous, point])
                    rects.append((layer, x1 - (grow if y1 == y2 else half), y1 - (grow if x1 == x2 else half),
                                  x2 + (grow if y1 == y2 else half), y2 + (grow if x1 == x2 else half)))
                previous = point
            elif token != "RECT":
                if token not in vias:
                    raise DefError(f"via {token} is not in the technology LEF")
                x, y = previous
                rects.extend((via_layer, x + left, y + bottom, x + right, y + top)
                             for via_layer, left, bottom, right, top in vias[token])
    return rects
