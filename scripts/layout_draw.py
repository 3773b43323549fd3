# ============================================================================
# layout_draw.py : DEF reading and KLayout drawing for pictures
# ============================================================================

import struct
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


class LayoutError(Exception):
    """An input that cannot be read: a missing file or an unparsed entry."""


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef_macros(paths):
    """Class and size of every macro of the LEF files, in microns."""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise LayoutError(f"no LEF file {path}")
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            fields = line.replace(";", " ").split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
                macros[name] = {"class": "", "width": None, "height": None}
            elif name and fields and fields[0] == "CLASS":
                macros[name]["class"] = " ".join(fields[1:])
            elif name and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                macros[name]["width"] = float(fields[1])
                macros[name]["height"] = float(fields[3])
            elif name and fields[:2] == ["END", name]:
                name = None
    return macros


def read_def(path, connections=False):
    """Die, region boxes, components and, if asked, the instances on each net."""
    if not Path(path).is_file():
        raise LayoutError(f"no DEF file {path}")
    design = {"scale": None, "die": None, "regions": {}, "components": {}, "nets": {}}
    section = None
    entry = []
    net = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "UNITS":
                    design["scale"] = float(fields[3])
                elif fields[0] == "DIEAREA":
                    design["die"] = [int(value) / design["scale"] for value in fields[2:4] + fields[6:8]]
                elif fields[0] == "REGIONS":
                    section = "regions"
                elif fields[0] == "COMPONENTS":
                    section = "components"
                elif fields[0] == "NETS" and connections:
                    section = "nets"
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1].lower() == section:
                section = None
                continue

            if section == "components":
                entry += fields
                if entry[-1] == ";":
                    add_component(design, entry, path, number)
                    entry = []
                continue

            if section == "regions":
                entry += fields
                if entry[-1] == ";":
                    add_region(design, entry, path, number)
                    entry = []
                continue

            # A net's connections stand before its first '+', and its wires
            # run on until the ';' that ends it
            if fields[0] == "-":
                net = fields[1]
                design["nets"][net] = []
                entry = fields[2:]
                collecting = True
            elif net is None:
                raise LayoutError(f"{path}:{number}: unparsed net line")
            else:
                entry = fields
            if collecting:
                for token in entry:
                    if token in ("+", ";"):
                        collecting = False
                        break
                    design["nets"][net].append(token)
            if line.rstrip().endswith(";"):
                design["nets"][net] = net_instances(design["nets"][net], path, number)
                net = None
    if design["scale"] is None or design["die"] is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if not design["components"]:
        raise LayoutError(f"{path}: no components")
    return design


def add_component(design, entry, path, number):
    if len(entry) < 4 or entry[0] != "-":
        raise LayoutError(f"{path}:{number}: unparsed component")
    name, master = entry[1], entry[2]
    component = {"master": master, "status": "UNPLACED"}
    for index, token in enumerate(entry[:-5]):
        if token == "+" and entry[index + 1] in ("PLACED", "FIXED", "COVER", "FIRM") and entry[index + 2] == "(":
            try:
                component.update(status=entry[index + 1], x=int(entry[index + 3]) / design["scale"],
                                 y=int(entry[index + 4]) / design["scale"], orient=entry[index + 6])
            except ValueError:
                raise LayoutError(f"{path}:{number}: unparsed placement of {name}") from None
    design["components"][name] = component


def add_region(design, entry, path, number):
    """Boxes of a region, each given by two corners before the first '+'."""
    if len(entry) < 3 or entry[0] != "-":
        raise LayoutError(f"{path}:{number}: unparsed region")
    corners = entry[2:entry.index("+")] if "+" in entry else entry[2:-1]
    if not corners or len(corners) % 8 or any(corners[index] != "(" or corners[index + 3] != ")"
                                              for index in range(0, len(corners), 4)):
        raise LayoutError(f"{path}:{number}: unparsed boxes of region {entry[1]}")
    try:
        values = [int(corners[index + offset]) / design["scale"]
                  for index in range(0, len(corners), 4) for offset in (1, 2)]
    except ValueError:
        raise LayoutError(f"{path}:{number}: unparsed boxes of region {entry[1]}") from None
    design["regions"][entry[1]] = [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]


def net_instances(tokens, path, number):
    if len(tokens) % 4 or any(tokens[index] != "(" or tokens[index + 3] != ")" for index in range(0, len(tokens), 4)):
        raise LayoutError(f"{path}:{number}: unparsed net connections")
    return [tokens[index + 1] for index in range(0, len(tokens), 4) if tokens[index + 1] not in ("PIN", "*")]


def outline(component, macros):
    """Placed box of a component; DEF places the corner of the turned cell."""
    macro = macros.get(component["master"])
    if macro is None or macro["width"] is None:
        raise LayoutError(f"no LEF size of {component['master']}")
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

# KLayout's stroke font, which scales with the text size
STROKE_FONT = "2"

# Width of one character of the stroke font, as a share of its size
CHARACTER_WIDTH = 0.9


class Drawing:
    """Boxes and texts on named styles, drawn in the order of the styles."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def style(self, name, fill=None, frame=None, width=1, text=False):
        layer = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append({"name": name, "layer": layer, "fill": fill, "frame": frame, "width": width,
                            "text": text})
        return layer

    def box(self, layer, rect):
        self.top.shapes(layer).insert(db.DBox(*rect))

    def text(self, layer, string, x, y, size, vertical=False, align="center"):
        halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                  "right": db.HAlign.HAlignRight}[align]
        rotation = db.DTrans.R90 if vertical else db.DTrans.R0
        text = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
        text.size = size
        text.halign = halign
        text.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)

    def save(self, path, area, width, background="#ffffff"):
        height = round(width * (area[3] - area[1]) / (area[2] - area[0]))
        view = lay.LayoutView()
        for key, value in (("background-color", background), ("grid-visible", "false"),
                           ("text-font", STROKE_FONT), ("apply-text-trans", "true"),
                           ("text-lazy-rendering", "false"), ("bitmap-oversampling", "1")):
            view.set_config(key, value)
        cellview = view.show_layout(self.layout, False)
        view.clear_layers()

        # Later layers are drawn over earlier ones
        for style in self.styles:
            properties = lay.LayerProperties()
            properties.source_layer_index = style["layer"]
            properties.source_cellview = cellview
            properties.dither_pattern = 0 if style["fill"] is not None else 1
            properties.fill_color = colour(style["fill"] or style["frame"] or "#000000")
            properties.frame_color = colour(style["frame"] or style["fill"])
            properties.width = style["width"]
            properties.transparent = False
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.save_image_with_options(str(path), width, height, 0, 2, 0, db.DBox(*area), False)
        if not Path(path).is_file():
            raise LayoutError(f"no picture written to {path}")


class Legend:
    """Swatches and their titles in columns, on a strip below a picture's area."""

    def __init__(self, entries, area, label_size):
        self.entries = entries
        self.area = area
        self.label_size = label_size
        self.line = 1.8 * label_size
        longest = max(len(title) for _, _, title in entries)
        self.columns = max(1, min(len(entries), int((area[2] - area[0]) // (longest * CHARACTER_WIDTH * label_size
                                                                           + 2.5 * self.line))))
        rows = -(-len(entries) // self.columns)
        self.box = (area[0], area[1] - (rows + 1) * self.line, area[2], area[1])
        self.canvas = (area[0], self.box[1], area[2], area[3])

    def add_styles(self, drawing):
        """The strip and swatch styles, made where the legend is to lie in the drawing order."""
        self.strip = drawing.style("legend", fill="#ffffff", frame="#ffffff")
        self.swatches = {name: drawing.style(name, fill=fill, frame="#404040") for name, fill, _ in self.entries}

    def draw(self, drawing, text_style):
        drawing.box(self.strip, self.box)
        column_width = (self.area[2] - self.area[0]) / self.columns
        for index, (name, _, title) in enumerate(self.entries):
            x = self.area[0] + (index % self.columns) * column_width + self.line
            y = self.area[1] - self.line * (1 + index // self.columns)
            drawing.box(self.swatches[name], (x, y - 0.35 * self.line, x + self.line, y + 0.35 * self.line))
            drawing.text(text_style, title, x + 1.4 * self.line, y, self.label_size, align="left")


def colour(text):
    return int(text.lstrip("#"), 16)


def add_png_text(path, key, value):
    """Adds a text chunk after the PNG header chunk."""
    data = Path(path).read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise LayoutError(f"{path} is not a PNG file")
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    Path(path).write_bytes(data[:header_end] + chunk + data[header_end:])
