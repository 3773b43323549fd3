#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static drop of the core rails at scaled full load
# ============================================================================

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from layout_draw import Drawing, LayoutError, add_png_text, outline, read_def, read_lef_macros, unescape  # noqa: E402

RAILS = ("VDD", "VSS")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
REPORT_FIELDS = {"Net": "net", "Corner": "corner", "Total power": "power", "Supply voltage": "supply",
                 "Worstcase voltage": "worst_voltage", "Average voltage": "average_voltage",
                 "Average IR drop": "average_drop", "Worstcase IR drop": "worst_drop", "Percentage drop": "percent"}


class CheckError(Exception):
    """A check that cannot run: missing input, unparsed line, tool failure."""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", help="judge the analysis in this folder instead of running it")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--power", help="power of each instance at full load, a TSV file")
    parser.add_argument("--config", help="sign-off configuration that holds the feed points")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the full-load power")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage of the power figures")
    parser.add_argument("--limit", type=float, default=2.0, help="largest drop, in % of the supply")
    parser.add_argument("--feed-size", type=float, default=10.0, help="side of the square round each feed, um")
    parser.add_argument("--analyzer", help="command that runs the analysis script, such as 'openroad -exit'")
    parser.add_argument("--script", default="scripts/ir_map.tcl")
    parser.add_argument("--work", help="folder for the analysis and its log")
    parser.add_argument("--picture")
    parser.add_argument("--report")
    parser.add_argument("--source", default="", help="name of the layout for the report and picture")
    args = parser.parse_args()

    try:
        if args.results:
            work = Path(args.results)
        else:
            work = run_analysis(args)
        expected, results = read_results(work)
        faults, lines = judge(args, expected, results)
        if args.picture:
            if not args.def_file:
                raise CheckError("a picture needs --def and --lef")
            draw_map(args, expected, results)
            lines.append(f"picture {args.picture}")
    except (CheckError, LayoutError, OSError) as error:
        print(f"ir_map: cannot run: {error}")
        return 1

    for line in lines:
        print(f"ir_map: {line}")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("".join(f"{line}\n" for line in lines))
    for fault in faults:
        print(f"ir_map: FAIL: {fault}")
    print("ir_map: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


# ============================================================================
# Inputs
# ============================================================================

def read_power(path):
    """Total power of each instance, in watts."""
    if not path or not Path(path).is_file():
        raise CheckError(f"no power file {path}")
    power = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != POWER_COLUMNS:
            raise CheckError(f"{path}: header {header} is not {POWER_COLUMNS}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(POWER_COLUMNS):
                raise CheckError(f"{path}:{number}: unparsed line")
            try:
                watts = float(row[5])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed power {row[5]!r}") from None
            if watts < 0 or row[0] in power:
                raise CheckError(f"{path}:{number}: negative or repeated entry of {row[0]}")
            power[row[0]] = (row[1], watts)
    if not power:
        raise CheckError(f"{path}: no instance")
    return power


def read_sources(path):
    """The [power] sources of a configuration or of the files it includes."""
    if not path or not Path(path).is_file():
        raise CheckError(f"no configuration {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {})
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found = read_sources(name)
        if found and sources:
            raise CheckError(f"{path}: power sources given twice")
        sources = sources or found
    return sources


def read_feeds(path):
    """Feed points of each rail from the configuration's [power] table."""
    sources = read_sources(path)
    feeds = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise CheckError(f"{path}: no sources.{rail} under [power]")
        for point in points:
            if (len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                raise CheckError(f"{path}: sources.{rail} entry {point} is not [layer, x, y]")
        feeds[rail] = points
    return feeds


# ============================================================================
# Analysis
# ============================================================================

def run_analysis(args):
    for name in ("def_file", "power", "config", "analyzer", "work"):
        if not getattr(args, name):
            raise CheckError(f"--{name.replace('_file', '')} is needed to run the analysis")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("*"):
        if old.is_file():
            old.unlink()

    macros = read_lef_macros(args.lef)
    design = read_def(args.def_file)
    power = read_power(args.power)
    feeds = read_feeds(args.config)

    # The power file must be of this layout, instance for instance
    names = {unescape(name): component for name, component in design["components"].items()}
    missing = sorted(set(names) - set(power))
    extra = sorted(set(power) - set(names))
    if missing or extra:
        raise CheckError(f"power file and layout differ: {len(missing)} instances without power "
                         f"(such as {missing[:3]}), {len(extra)} not in the layout (such as {extra[:3]})")

    # Pad cells are left out. Their power is mostly that of the output
    # drivers on the I/O supply, and what they draw from the core supply runs
    # in the pad ring's own buses, not in the core grid.
    core_watts = 0.0
    pad_watts = 0.0
    lines = []
    for name, (_, watts) in sorted(power.items()):
        kind = macros.get(names[name]["master"], {}).get("class")
        if kind is None:
            raise CheckError(f"no LEF macro {names[name]['master']} of {name}")
        if kind.startswith("PAD") or kind == "COVER":
            pad_watts += watts
        elif watts > 0:
            core_watts += watts
            lines.append(f"{{{name}}} {watts * args.scale!r}\n")
    (work / "power.list").write_text("".join(lines))
    (work / "feeds.list").write_text("".join(f"{rail} {layer} {x} {y}\n" for rail in RAILS
                                             for layer, x, y in feeds[rail]))
    (work / "inputs.txt").write_text(f"full_load_w {core_watts!r}\npad_w {pad_watts!r}\nscale {args.scale!r}\n"
                                     f"supply_v {args.supply!r}\nfeed_size_um {args.feed_size!r}\n")

    environment = dict(os.environ, IR_LEFS=" ".join(args.lef), IR_DEF=args.def_file,
                       IR_POWER_LIST=str(work / "power.list"), IR_FEEDS=str(work / "feeds.list"),
                       IR_SUPPLY=str(args.supply), IR_FEED_SIZE=str(args.feed_size), IR_WORK=str(work),
                       IR_RAILS=" ".join(RAILS))
    log = work / "ir_map.log"
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(args.analyzer) + [args.script], stdout=output,
                                stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        raise CheckError(f"analysis exited with {result.returncode}, see {log}")
    return work


# ============================================================================
# Results
# ============================================================================

LOG_LINE = re.compile(r"\[(INFO|WARNING|ERROR) ([A-Z]+)-(\d+)\]|ir_map: |$")


def read_results(work):
    """Inputs, the analysis report and the node voltages of each rail."""
    inputs_path = work / "inputs.txt"
    if not inputs_path.is_file():
        raise CheckError(f"no {inputs_path}")
    expected = {}
    for number, line in enumerate(inputs_path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            expected[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            raise CheckError(f"{inputs_path}:{number}: unparsed line") from None
    for key in ("full_load_w", "pad_w", "scale", "supply_v", "feed_size_um"):
        if key not in expected:
            raise CheckError(f"{inputs_path}: no {key}")

    log = work / "ir_map.log"
    if not log.is_file():
        raise CheckError(f"no analysis log {log}")
    reports = {}
    report = None
    done = set()
    listed_watts = None
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        text = line.strip()
        if report is not None:
            if text.startswith("#"):
                if set(REPORT_FIELDS.values()) - set(report):
                    raise CheckError(f"{log}:{number}: report of {report.get('net')} is short")
                reports[report["net"]] = report
                report = None
                continue
            key, _, value = text.partition(":")
            field = REPORT_FIELDS.get(key.strip())
            if field is None:
                raise CheckError(f"{log}:{number}: unparsed report line {text!r}")
            value = value.strip()
            if field not in ("net", "corner"):
                match = re.fullmatch(r"(-?[0-9.]+(?:e[-+]?\d+)?) ?(W|V|%)", value)
                if not match:
                    raise CheckError(f"{log}:{number}: unparsed value {value!r}")
                value = float(match.group(1))
            report[field] = value
            continue
        if text.startswith("########## IR report"):
            report = {}
            continue
        match = LOG_LINE.match(text)
        if not match:
            raise CheckError(f"{log}:{number}: unparsed line {text!r}")
        if match.group(1) == "ERROR" or (match.group(1) == "WARNING" and match.group(2) == "PSM"):
            raise CheckError(f"{log}:{number}: {text}")
        if text.startswith("ir_map: power of"):
            fields = re.fullmatch(r"ir_map: power of (\d+) instances, (\S+) W", text)
            if not fields:
                raise CheckError(f"{log}:{number}: unparsed line {text!r}")
            listed_watts = float(fields.group(2))
        fields = re.fullmatch(r"ir_map: rail (\S+) done", text)
        if fields:
            done.add(fields.group(1))
    if report is not None:
        raise CheckError(f"{log}: report not closed")
    if listed_watts is None:
        raise CheckError(f"{log}: no power line")

    results = {}
    for rail in RAILS:
        if rail not in done or rail not in reports:
            raise CheckError(f"{log}: no finished analysis of {rail}")
        results[rail] = {"report": reports[rail], "nodes": read_voltages(work / f"{rail}.voltage.csv"),
                         "listed_w": listed_watts}
    return expected, results


def read_voltages(path):
    if not path.is_file():
        raise CheckError(f"no voltage file {path}")
    nodes = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != VOLTAGE_COLUMNS:
            raise CheckError(f"{path}: header {header} is not {VOLTAGE_COLUMNS}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(VOLTAGE_COLUMNS):
                    raise ValueError
                nodes.append((unescape(row[0]), row[1], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line") from None
    if not nodes:
        raise CheckError(f"{path}: no node")
    return nodes


def drop_of(rail, supply, voltage):
    return supply - voltage if rail == "VDD" else voltage


def judge(args, expected, results):
    supply = expected["supply_v"]
    scaled = expected["full_load_w"] * expected["scale"]
    faults = []
    lines = [f"layout {args.source or args.def_file or args.results}",
             f"power {scaled * 1e3:.3f} mW, {expected['scale']:g} x {expected['full_load_w'] * 1e3:.3f} mW of "
             f"standard cells and macros at full load (pad cells' {expected['pad_w'] * 1e3:.3f} mW left out)",
             f"supply {supply:.2f} V, limit {args.limit:g}% ({args.limit / 100 * supply * 1e3:.1f} mV), "
             f"feed squares of {expected['feed_size_um']:g} um"]
    for rail in RAILS:
        report = results[rail]["report"]
        nodes = results[rail]["nodes"]

        # The analysis must have taken the listed power, and the worst node
        # voltage must agree with its report, which rounds to three digits
        for figure, name in ((results[rail]["listed_w"], "listed"), (report["power"], "reported")):
            if abs(figure - scaled) > 0.01 * scaled:
                raise CheckError(f"{rail}: {name} power {figure:.4e} W is not {scaled:.4e} W")
        worst = max(nodes, key=lambda node: drop_of(rail, supply, node[4]))
        drop = drop_of(rail, supply, worst[4])
        if abs(drop - report["worst_drop"]) > 0.006 * report["worst_drop"] + 1e-6:
            raise CheckError(f"{rail}: worst node drop {drop:.4e} V disagrees with the report's "
                             f"{report['worst_drop']:.4e} V")

        percent = 100 * drop / supply
        results[rail]["worst"] = worst
        results[rail]["drop"] = drop
        lines.append(f"{rail} worst drop {drop * 1e3:.3f} mV ({percent:.3f}% of {supply:.2f} V), average "
                     f"{report['average_drop'] * 1e3:.3f} mV, at ({worst[2]:.2f}, {worst[3]:.2f}) um on "
                     f"{worst[0]} pin {worst[1]}")
        if percent > args.limit:
            faults.append(f"{rail} drop {drop * 1e3:.3f} mV is {percent:.3f}% of {supply:.2f} V, "
                          f"above {args.limit:g}%")
    return faults, lines


# ============================================================================
# Picture
# ============================================================================

# A sequential scale from dark blue through green to yellow
SCALE_COLOURS = ["#30123b", "#3e4ea8", "#2f8ce5", "#1ac7c2", "#4df07b", "#a4fc3c", "#e1dd37", "#fca636",
                 "#f05b12", "#c42503"]
LEVELS = 20
BIN = 10.0

# Macros, pad cells and bond pads are outlined. Corner cells and I/O fillers
# share one class, and only the corners, which are square, are drawn.
DRAWN_CLASSES = ("BLOCK", "PAD INPUT", "PAD OUTPUT", "PAD INOUT", "PAD POWER", "COVER")


def level_colour(level):
    position = level / (LEVELS - 1) * (len(SCALE_COLOURS) - 1)
    low = min(int(position), len(SCALE_COLOURS) - 2)
    fraction = position - low
    first = [int(SCALE_COLOURS[low][i:i + 2], 16) for i in (1, 3, 5)]
    second = [int(SCALE_COLOURS[low + 1][i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(a + (b - a) * fraction):02x}" for a, b in zip(first, second))


def nice_top(value):
    for step in (0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0, 20.0, 25.0, 50.0):
        if value <= step * 5:
            return step * -(-value // step), step
    return value, value / 5


def draw_map(args, expected, results):
    macros = read_lef_macros(args.lef)
    design = read_def(args.def_file)
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    gap = 0.06 * width
    text = 0.022 * height
    top_mv, step_mv = nice_top(max(results[rail]["drop"] for rail in RAILS) * 1e3)
    supply = expected["supply_v"]

    drawing = Drawing()
    panel_style = drawing.style("panel", fill="#ffffff", frame="#606060")
    level_styles = [drawing.style(f"level {level}", fill=level_colour(level)) for level in range(LEVELS)]
    outline_style = drawing.style("outlines", frame="#303030")
    feed_style = drawing.style("feeds", fill="#000000")
    worst_style = drawing.style("worst", frame="#ff0000", width=3)
    text_style = drawing.style("texts", frame="#000000", text=True)

    feeds = read_feeds(args.config) if args.config else {}
    shapes = []
    for component in design["components"].values():
        macro = macros.get(component["master"], {})
        if macro.get("class") in DRAWN_CLASSES or (macro.get("class") == "PAD SPACER"
                                                   and macro["width"] == macro["height"]):
            shapes.append(outline(component, macros))

    for index, rail in enumerate(RAILS):
        offset = index * (width + gap)
        drawing.box(panel_style, (die[0] + offset, die[1], die[2] + offset, die[3]))

        # Worst drop of the nodes in each bin
        bins = defaultdict(float)
        for _, _, x, y, voltage in results[rail]["nodes"]:
            key = (int((x - die[0]) // BIN), int((y - die[1]) // BIN))
            bins[key] = max(bins[key], drop_of(rail, supply, voltage))
        for (column, row), drop in bins.items():
            level = min(LEVELS - 1, int(drop * 1e3 / top_mv * LEVELS))
            x = die[0] + column * BIN + offset
            y = die[1] + row * BIN
            drawing.box(level_styles[level], (x, y, x + BIN, y + BIN))

        for box in shapes:
            drawing.box(outline_style, (box[0] + offset, box[1], box[2] + offset, box[3]))
        half = 0.006 * width
        for _, x, y in feeds.get(rail, []):
            drawing.box(feed_style, (x + offset - half, y - half, x + offset + half, y + half))

        worst = results[rail]["worst"]
        ring = 0.012 * width
        drawing.box(worst_style, (worst[2] + offset - ring, worst[3] - ring, worst[2] + offset + ring,
                                  worst[3] + ring))
        drop = results[rail]["drop"]
        title = "VDD drop" if rail == "VDD" else "VSS rise"
        drawing.text(text_style, f"{title}, worst {drop * 1e3:.2f} mV ({100 * drop / supply:.3f}% of "
                                 f"{supply:.2f} V) at ({worst[2]:.0f}, {worst[3]:.0f}) um",
                     offset + die[0] + width / 2, die[3] + 1.6 * text, text)

    # Colour bar under both panels
    bar_left = die[0] + 0.1 * width
    bar_right = die[2] + width + gap - 0.1 * width
    bar_top = die[1] - 1.5 * text
    bar_bottom = bar_top - 1.6 * text
    for level in range(LEVELS):
        x0 = bar_left + (bar_right - bar_left) * level / LEVELS
        x1 = bar_left + (bar_right - bar_left) * (level + 1) / LEVELS
        drawing.box(level_styles[level], (x0, bar_bottom, x1, bar_top))
    drawing.box(outline_style, (bar_left, bar_bottom, bar_right, bar_top))
    ticks = round(top_mv / step_mv)
    for tick in range(ticks + 1):
        x = bar_left + (bar_right - bar_left) * tick / ticks
        drawing.text(text_style, f"{tick * step_mv:g}", x, bar_bottom - 1.0 * text, 0.9 * text)
    watts = expected["full_load_w"] * expected["scale"]
    drawing.text(text_style, f"static drop in mV at {expected['scale']:g} x full load ({watts * 1e3:.2f} mW), "
                             f"limit {args.limit:g}% = {args.limit / 100 * supply * 1e3:.0f} mV; "
                             f"black squares: feed points; red ring: worst node",
                 (bar_left + bar_right) / 2, bar_bottom - 2.6 * text, 0.9 * text)

    area = (die[0] - 0.02 * width, bar_bottom - 3.6 * text, die[2] + width + gap + 0.02 * width,
            die[3] + 3.0 * text)
    Path(args.picture).parent.mkdir(parents=True, exist_ok=True)
    drawing.save(args.picture, area, 1600)
    add_png_text(args.picture, "Comment", f"Drawn by scripts/ir_map.py from {args.source or args.def_file}")


if __name__ == "__main__":
    sys.exit(main())
