#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : read-back of every hand-off view
# ============================================================================

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from chip_netlist import CheckError

SLACK = re.compile(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*")
MISSING_OBJECT = re.compile(r".*\b(?:instance|net) (\S+?)(?::\S+)? not found\.?")
LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
SUPPLY_USES = ("POWER", "GROUND")
SIGN_OFF_CHECKS = {"max": "setup", "min": "hold"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--kit-libs", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--signoff-corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--spef-ignore", nargs="*", default=[],
                        help="instances and nets of the SPEF that the netlist leaves out")
    parser.add_argument("--router", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        faults = check(args)
    except CheckError as error:
        print(f"handoff_check: cannot run: {error}")
        return 1
    for fault in faults:
        print(f"handoff_check: FAIL: {fault}")
    print("handoff_check: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


def pairs(items, what):
    result = {}
    for item in items:
        key, _, value = item.partition("=")
        if not key or not value:
            raise CheckError(f"{what} {item!r} is not NAME=FILE")
        result[key] = value
    return result


# ============================================================================
# Sign-off figures
# ============================================================================

def signoff_slack(folder, mode, corner, delay):
    """Worst slack of one of sign-off's timing reports, and its endpoint."""
    path = Path(folder) / "timing" / mode / corner / f"{SIGN_OFF_CHECKS[delay]}.rpt"
    if not path.is_file():
        raise CheckError(f"{path}: sign-off report missing")
    paths = []
    endpoint = None
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("Endpoint:"):
            endpoint = line.split()[1] if len(line.split()) > 1 else None
        match = SLACK.fullmatch(line)
        if match:
            if endpoint is None:
                raise CheckError(f"{path}: a slack line without its endpoint")
            paths.append((float(match.group(1)), endpoint))
            endpoint = None
    if not paths:
        raise CheckError(f"{path}: no slack line")
    return min(paths)


# ============================================================================
# Tool sessions
# ============================================================================

def run_session(command, script, environment, report, log):
    """One router or timer session; returns the report's lines."""
    report.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update(environment)
    try:
        with open(log, "w") as output:
            result = subprocess.run(shlex.split(command) + [script], env=env, stdout=output,
                                    stderr=subprocess.STDOUT)
    except OSError as error:
        raise CheckError(f"{command.split()[0]} failed to start: {error}")
    if not report.is_file():
        raise CheckError(f"{script} wrote no report, exit {result.returncode} (see {log})")
    lines = report.read_text(errors="replace").splitlines()
    if len(lines) < 2 or not lines[0].startswith("# ") or lines[-1] != "# end":
        raise CheckError(f"{report}: report cut short, exit {result.returncode} (see {log})")
    return lines[1:-1]


def read_lef_report(lines, path):
    result = {"errors": [], "messages": [], "macro": None, "pins": {}}
    for line in lines:
        kind, _, rest = line.partition(" ")
        fields = rest.split()
        if kind == "message":
            result["messages"].append(rest)
        elif kind == "error":
            result["errors"].append(rest)
        elif kind == "macro" and fields == ["none"]:
            result["macro"] = None
        elif kind == "macro" and len(fields) == 4:
            result["macro"] = {"name": fields[0], "class": fields[1],
                               "width": float(fields[2]), "height": float(fields[3])}
        elif kind == "pin" and len(fields) == 4 and fields[3].isdigit():
            result["pins"][fields[0]] = {"direction": fields[1], "use": fields[2], "shapes": int(fields[3])}
        else:
            raise CheckError(f"{path}: unparsed line {line!r}")
    return result


def read_timing_report(lines, path):
    result = {"reads": [], "messages": [], "instances": None, "ports": {}, "cells": {},
              "lib_pins": {}, "unannotated": [], "slacks": {}}
    for line in lines:
        fields = line.split()
        kind = fields[0]
        if kind == "read" and len(fields) >= 3 and fields[2] in ("ok", "fail"):
            result["reads"].append((fields[1], fields[2], " ".join(fields[3:])))
        elif kind == "message" and len(fields) >= 3:
            result["messages"].append((fields[1], " ".join(fields[2:])))
        elif kind == "instances" and len(fields) == 2 and fields[1].isdigit():
            result["instances"] = int(fields[1])
        elif kind == "port" and len(fields) == 3:
            result["ports"][fields[1]] = fields[2]
        elif kind == "lib_cell" and len(fields) == 4:
            result["cells"].setdefault(fields[1], []).append((fields[2], fields[3]))
        elif kind == "lib_pin" and len(fields) == 4:
            result["lib_pins"].setdefault(fields[1], {})[fields[2]] = fields[3]
        elif kind == "unannotated" and len(fields) == 3 and fields[2].isdigit():
            result["unannotated"].append((fields[1], int(fields[2])))
        elif kind == "slack" and len(fields) == 4 and fields[3] == "none":
            result["slacks"][(fields[1], fields[2])] = None
        elif kind == "slack" and len(fields) == 5:
            result["slacks"][(fields[1], fields[2])] = (float(fields[3]), fields[4])
        else:
            raise CheckError(f"{path}: unparsed line {line!r}")
    return result


# ============================================================================
# Views
# ============================================================================

def check_gds(path, design, faults):
    try:
        import klayout.db
    except ImportError as error:
        raise CheckError(f"the GDS reader is not installed: {error}")
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        faults.append(f"gds: {path} does not read: {error}")
        return None
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        faults.append(f"gds: top cells {', '.join(tops) or 'none'}, expected {design} alone")
        return None
    box = layout.top_cell().dbbox()
    return box.width(), box.height()


def compare_pins(view, pins, ports, faults):
    """Signal pins of a view against the netlist's ports, with directions."""
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"{view}: netlist port {name} has no pin")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"{view}: pin {name} is no netlist port")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            faults.append(f"{view}: pin {name} is {pins[name]}, the netlist port {ports[name]}")


def check_lef(report, design, gds_size, ports, faults):
    for error in report["errors"]:
        faults.append(f"lef: does not read: {error}")
    for message in report["messages"]:
        faults.append(f"lef: {message}")
    macro = report["macro"]
    if macro is None:
        faults.append(f"lef: no macro {design} beside the kit's views")
        return "no macro"
    if macro["class"] != "BLOCK":
        faults.append(f"lef: macro {design} is of class {macro['class']}, not BLOCK")
    if gds_size and (abs(macro["width"] - gds_size[0]) > 0.001 or abs(macro["height"] - gds_size[1]) > 0.001):
        faults.append(f"lef: size {macro['width']:.3f} x {macro['height']:.3f} um, "
                      f"the GDS {gds_size[0]:.3f} x {gds_size[1]:.3f} um")
    signal = {}
    supply = []
    for name, pin in report["pins"].items():
        if pin["shapes"] == 0:
            faults.append(f"lef: pin {name} has no shape")
        if pin["use"] in SUPPLY_USES:
            supply.append(name)
        else:
            signal[name] = LEF_DIRECTIONS.get(pin["direction"], pin["direction"].lower())
    if ports:
        compare_pins("lef", signal, ports, faults)
    return (f"macro {macro['name']} {macro['class']} {macro['width']:.3f} x {macro['height']:.3f} um, "
            f"{len(signal)} signal pins, supplies {' '.join(sorted(supply)) or 'none'}")


def bus_names(ports):
    return {match.group(1) for name in ports if (match := re.fullmatch(r"(.*)\[\d+\]", name))}


def check_liberty(timing, corner, design, ports, faults):
    cells = timing["cells"].get(corner, [])
    if [cell for _, cell in cells] != [design]:
        faults.append(f"liberty {corner}: cells {', '.join(cell for _, cell in cells) or 'none'}, "
                      f"expected {design} alone")
        return "no chip cell"
    buses = bus_names(ports)
    pins = {name: direction for name, direction in timing["lib_pins"].get(corner, {}).items()
            if name not in buses}
    compare_pins(f"liberty {corner}", pins, ports, faults)
    return f"library {cells[0][0]}, cell {design}, {len(pins)} pins"


# ============================================================================
# Check
# ============================================================================

def check(args):
    faults = []
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sdcs = pairs(args.sdc, "--sdc")
    libraries = pairs(args.liberty, "--liberty")

    # Sign-off's figures first, since without them nothing is compared
    signoff = {}
    for mode in sdcs:
        for delay in SIGN_OFF_CHECKS:
            signoff[(mode, delay)] = signoff_slack(args.signoff, mode, args.signoff_corner, delay)

    views = {"gds": args.gds, "lef": args.lef, "netlist": args.netlist, "spef": args.spef}
    views.update({f"sdc {mode}": path for mode, path in sdcs.items()})
    views.update({f"liberty {corner}": path for corner, path in libraries.items()})
    present = {}
    summary = {}
    for view, path in views.items():
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            faults.append(f"{view}: {path} is missing or empty")
            summary[view] = "missing"
        else:
            present[view] = path
            summary[view] = "not read"

    # GDS
    gds_size = None
    if "gds" in present:
        gds_size = check_gds(present["gds"], args.design, faults)
        if gds_size:
            summary["gds"] = f"top cell {args.design}, {gds_size[0]:.3f} x {gds_size[1]:.3f} um"
        else:
            summary["gds"] = "does not read"

    # Netlist, parasitics, constraints and Liberty in the timer
    timing = None
    ports = {}
    if "netlist" in present:
        modes = [mode for mode in sdcs if f"sdc {mode}" in present]
        environment = {
            "DESIGN_NAME": args.design,
            "KIT_LIBS": " ".join(args.kit_libs),
            "HANDOFF_NETLIST": present["netlist"],
            "HANDOFF_SPEF": present.get("spef", ""),
            "HANDOFF_MODES": " ".join(modes),
            "HANDOFF_LIBERTY": " ".join(f"{corner}={path}" for corner, path in libraries.items()
                                        if f"liberty {corner}" in present),
            "TIMING_REPORT": str(work / "timing.rpt"),
        }
        environment.update({f"HANDOFF_SDC_{mode}": sdcs[mode] for mode in modes})
        lines = run_session(args.timer, "scripts/handoff_timing.tcl", environment, work / "timing.rpt",
                            work / "timing.log")
        timing = read_timing_report(lines, work / "timing.rpt")
        if not any(view == "kit" for view, _, _ in timing["reads"]):
            raise CheckError(f"{work / 'timing.rpt'}: the kit's Liberty was not read")
        for view, status, message in timing["reads"]:
            if view == "kit" and status != "ok":
                raise CheckError(f"the kit's Liberty does not read: {message}")
        ports = timing["ports"]

        # The session above reads every view and times nothing, since with
        # both modes loaded as scenes the timer lost the shift mode's
        # max-delay exceptions on the output paths (code_value[0] read 4.52 ns
        # of slack against 2.97 ns alone). Each mode is timed in a session of
        # its own, as in sign-off.
        for mode in modes:
            if not timing_read(timing, f"sdc_{mode}"):
                continue
            alone = dict(environment, HANDOFF_MODES=mode, HANDOFF_LIBERTY="",
                         TIMING_REPORT=str(work / f"timing_{mode}.rpt"))
            lines = run_session(args.timer, "scripts/handoff_timing.tcl", alone, work / f"timing_{mode}.rpt",
                                work / f"timing_{mode}.log")
            mode_timing = read_timing_report(lines, work / f"timing_{mode}.rpt")
            if not timing_read(mode_timing, f"sdc_{mode}"):
                raise CheckError(f"{work / f'timing_{mode}.rpt'}: the {mode} constraints do not read alone")
            for delay in SIGN_OFF_CHECKS:
                timing["slacks"][(mode, delay)] = mode_timing["slacks"].get((mode, delay))
        check_timing(args, timing, signoff, modes, summary, faults)
        for corner in libraries:
            if f"liberty {corner}" in present and timing_read(timing, f"liberty_{corner}"):
                summary[f"liberty {corner}"] = check_liberty(timing, corner, args.design, ports, faults)
            elif f"liberty {corner}" in present:
                summary[f"liberty {corner}"] = "does not read"

    # Abstract in the router
    if "lef" in present:
        environment = {"DESIGN_NAME": args.design, "HANDOFF_LEF": present["lef"],
                       "LEF_REPORT": str(work / "lef.rpt")}
        lines = run_session(args.router, "scripts/handoff_lef.tcl", environment, work / "lef.rpt",
                            work / "lef.log")
        report = read_lef_report(lines, work / "lef.rpt")
        summary["lef"] = check_lef(report, args.design, gds_size, ports, faults)

    print_summary(args, views, summary, timing, signoff)
    return faults


def timing_read(timing, view):
    return any(name == view and status == "ok" for name, status, _ in timing["reads"])


def check_timing(args, timing, signoff, modes, summary, faults):
    for view, status, message in timing["reads"]:
        if status != "ok" and view != "kit":
            faults.append(f"{view.replace('_', ' ')}: does not read: {message}")

    # Messages of the reads. The SPEF keeps the parasitics of cells that
    # the netlist leaves out, and the timer names them.
    ignored = 0
    for view, message in timing["messages"]:
        match = MISSING_OBJECT.fullmatch(message)
        if view == "spef" and match and any(fnmatch.fnmatchcase(match.group(1), pattern)
                                            for pattern in args.spef_ignore):
            ignored += 1
            continue
        faults.append(f"{view.replace('_', ' ')}: {message}")

    if timing_read(timing, "netlist"):
        summary["netlist"] = f"{len(timing['ports'])} ports, {timing['instances']} instances"
    else:
        summary["netlist"] = "does not read"
        return

    if timing_read(timing, "spef"):
        loaded = [pin for pin, loads in timing["unannotated"] if loads]
        unloaded = [pin for pin, loads in timing["unannotated"] if not loads]
        for pin in loaded:
            faults.append(f"spef: driver {pin} has loads and no parasitics")
        summary["spef"] = (f"annotated, drivers without loads and parasitics: {len(unloaded)}, "
                           f"messages on left-out cells: {ignored}")
    elif summary["spef"] != "missing":
        summary["spef"] = "does not read"

    for mode in modes:
        if not timing_read(timing, f"sdc_{mode}"):
            summary[f"sdc {mode}"] = "does not read"
            continue
        summary[f"sdc {mode}"] = "read, timed"
        if not timing_read(timing, "spef"):
            faults.append(f"sdc {mode}: slack not compared, the parasitics were not read")
            continue
        for delay in SIGN_OFF_CHECKS:
            result = timing["slacks"].get((mode, delay))
            if result is None:
                faults.append(f"sdc {mode}: no {SIGN_OFF_CHECKS[delay]} path timed")
                continue
            value = result[0]
            reference = signoff[(mode, delay)][0]
            if abs(value - reference) > args.tolerance:
                faults.append(f"sdc {mode}: {SIGN_OFF_CHECKS[delay]} slack {value:+.4f} ns read back, "
                              f"sign-off {reference:+.4f} ns, more than {args.tolerance:.3f} ns apart")


def print_summary(args, views, summary, timing, signoff):
    print(f"handoff_check: design {args.design}, sign-off reports in {args.signoff}")
    width = max(len(view) for view in views)
    print(f"{'view':<{width}}  {'file':<40}  result")
    for view, path in views.items():
        print(f"{view:<{width}}  {Path(path).name:<40}  {summary[view]}")
    if timing is None:
        return
    print(f"worst slack in ns at {args.signoff_corner}, read back and sign-off's, "
          f"tolerance {args.tolerance:.3f} ns:")
    print(f"{'mode':<6}{'check':<7}{'read back':>11}{'sign-off':>11}{'apart':>9}  endpoints, read back and sign-off's")
    for (mode, delay), (reference, reference_end) in signoff.items():
        result = timing["slacks"].get((mode, delay))
        if result is None:
            print(f"{mode:<6}{SIGN_OFF_CHECKS[delay]:<7}{'none':>11}{reference:>+11.4f}{'':>9}  - {reference_end}")
            continue
        # Sign-off names the endpoint's instance, the timer its pin
        same = "the same" if result[1].rsplit("/", 1)[0] == reference_end else reference_end
        print(f"{mode:<6}{SIGN_OFF_CHECKS[delay]:<7}{result[0]:>+11.4f}{reference:>+11.4f}"
              f"{result[0] - reference:>+9.4f}  {result[1]}, {same}")


if __name__ == "__main__":
    sys.exit(main())
