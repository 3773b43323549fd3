#!/usr/bin/env python3
# ============================================================================
# workload_power.py : standard-cell power of the three workloads
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import chip_sim
from chip_netlist import CheckError, Netlist

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
CELL_GROUPS = ["Sequential", "Combinational", "Clock"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workloads", nargs=3, required=True, metavar=("FULL", "PARTIAL", "IDLE"))
    parser.add_argument("--reports", nargs="+", action="extend", default=[], metavar="TEST=LOG",
                        help="judge these power logs instead of running the workloads")
    parser.add_argument("--bench-logs", nargs="+", action="extend", default=[], metavar="TEST=LOG",
                        help="with --reports, the bench logs that give the windows")
    parser.add_argument("--window", nargs=2, default=["workload_start_ns", "workload_end_ns"],
                        metavar=("START", "END"), help="bench figures that bound the power window, in ns")
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--spef", default="")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--defines", nargs="*", default=[])
    parser.add_argument("--bench", nargs="*", default=[])
    parser.add_argument("--bench-library", nargs="*", default=[])
    parser.add_argument("--bench-top", default="clampa_tb")
    parser.add_argument("--dut", default="clampa_tb.dut")
    parser.add_argument("--macro-cells", default="RM_IHPSG13_.*")
    parser.add_argument("--simulator")
    parser.add_argument("--analyzer", help="command that runs the power script, such as 'openroad -exit'")
    parser.add_argument("--script", default="scripts/workload_power.tcl")
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--libs", nargs="*", default=[])
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--rc", default="")
    parser.add_argument("--work")
    parser.add_argument("--period-ns", type=float, default=7.5)
    parser.add_argument("--max-cycles", type=int, default=50000)
    parser.add_argument("--min-annotated", type=float, default=95.0)
    parser.add_argument("--max-unknown", type=float, default=1.0)
    parser.add_argument("--idle-target", type=float, default=15.0)
    parser.add_argument("--partial-target", type=float, default=40.0)
    parser.add_argument("--idle-budget", type=float, default=12.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusargs", nargs="*", default=[], help="further bench plusargs, such as +period_ns=6.666")
    args = parser.parse_args()

    try:
        faults = check(args)
    except CheckError as error:
        print(f"workload_power: cannot run: {error}")
        return 1
    for fault in faults:
        print(f"workload_power: FAIL: {fault}")
    print("workload_power: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


# ============================================================================
# SAIF
# ============================================================================

SAIF_TOKEN = re.compile(r'\s*(\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+)')


def read_saif(path):
    """Nested lists of a SAIF file."""
    text = Path(path).read_text(errors="replace")
    stack = [[]]
    position = 0
    while position < len(text):
        match = SAIF_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError(f"{path}: unparsed text at offset {position}")
            break
        token = match.group(1)
        position = match.end()
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise CheckError(f"{path}: unbalanced parenthesis at offset {position}")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise CheckError(f"{path}: groups not closed")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# The SAIF reader takes '.' and '$' as they are and loses instances whose
# dots are escaped, so only other characters get a backslash
def escape(name):
    return re.sub(r"([^A-Za-z0-9_$.])", r"\\\1", name)


def net_activity(saif, scope):
    """Durations of each net of the scope instance, by plain net name."""
    if not saif or saif[0] != "SAIFILE":
        raise CheckError("activity file is not SAIF")
    header = {item[0]: item[1:] for item in saif[1:] if isinstance(item, list) and item and item[0] != "INSTANCE"}
    duration = int(header.get("DURATION", ["0"])[0])
    timescale = " ".join(header.get("TIMESCALE", []))
    if timescale != "1 ps" or duration <= 0:
        raise CheckError(f"activity timescale {timescale!r} or duration {duration} not usable")
    node = saif
    for name in scope:
        found = [item for item in node if isinstance(item, list) and item[:2] == ["INSTANCE", name]]
        if len(found) != 1:
            raise CheckError(f"activity has no instance {name} of scope {'.'.join(scope)}")
        node = found[0]
    nets = {}
    for item in node:
        if isinstance(item, list) and item and item[0] == "NET":
            for entry in item[1:]:
                durations = {part[0]: int(part[1]) for part in entry[1:]}
                nets[unescape(entry[0])] = durations
    if not nets:
        raise CheckError(f"activity has no net under {'.'.join(scope)}")
    return nets, duration


def write_pin_saif(path, netlist, nets, duration, scope):
    """Activity of every instance pin, taken from its net.

    The simulator writes one entry per net, while the power analysis reads
    activity by pin, so each pin gets the durations of the net on it.
    """
    def entry(name, durations):
        fields = " ".join(f"({key} {durations.get(key, 0)})" for key in ("T0", "T1", "TX", "TC"))
        return f"({escape(name)} {fields})"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    lines += [f"(INSTANCE {escape(name)}" for name in scope]
    ports = [bit for bits in netlist.port_bits.values() for bit in bits if bit in nets]
    lines.append("(NET")
    lines += [entry(bit, nets[bit]) for bit in ports]
    lines.append(")")
    for instance in netlist.instances.values():
        pins = []
        for pin, net in instance.pins.items():
            if net in nets:
                pins.append(entry(pin, nets[net]))
            elif net in ("1'b0", "1'b1"):
                pins.append(entry(pin, {"T0" if net == "1'b0" else "T1": duration}))
        if pins:
            lines.append(f"(INSTANCE {escape(instance.name)} (NET")
            lines += pins
            lines.append("))")
    lines += [")"] * (len(scope) + 1)
    Path(path).write_text("\n".join(lines) + "\n")


# ============================================================================
# Runs
# ============================================================================

def memory_read_nets(netlist, macro_cells):
    """Macro outputs and the buffers on them.

    A macro's read data stays unknown until its first read, since its
    contents start unknown, and only read registers that load on a read
    take it, so these nets are left out of the unknown share.
    """
    nets = {net for instance in netlist.of_cells(macro_cells)
            for pin, net in instance.pins.items() if pin.startswith("A_DOUT")}
    two_pin = [list(instance.pins.values()) for instance in netlist.instances.values()
               if len(instance.pins) == 2 and not re.fullmatch(macro_cells, instance.cell)]
    growing = True
    while growing:
        growing = False
        for first, second in two_pin:
            if first in nets and second not in nets:
                nets.add(second)
                growing = True
    return nets


def bench_window(log, names):
    """Start and end of the power window, in ps, from the bench's figures."""
    path = Path(log)
    if not path.is_file():
        raise CheckError(f"{log}: bench log missing")
    values = {name: [] for name in names}
    for line in path.read_text(errors="replace").splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] in values:
            try:
                values[fields[1]].append(float(fields[2]))
            except ValueError:
                raise CheckError(f"{log}: unparsed figure line {line!r}")
    for name in names:
        if len(values[name]) != 1:
            raise CheckError(f"{log}: figure {name} printed {len(values[name])} times, once expected")
    start_ps, end_ps = (int(round(values[name][0] * 1000)) for name in names)
    if end_ps <= start_ps:
        raise CheckError(f"{log}: window ends at {end_ps} ps, before its start at {start_ps} ps")
    return start_ps, end_ps


def run_workload(args, netlist, test, files, work):
    """Verdict run, activity run over the bench's window and power analysis of one workload."""
    log = work / f"{test}.log"
    ending, end_ps = chip_sim.run(args.simulator, log, files, [args.bench_top],
                                  defines=args.defines, libraries=args.bench_library, seed=args.seed,
                                  plusargs=[f"+test={test}"] + args.plusargs, allow_errors=True)
    verdict = chip_sim.bench_verdict(log) if ending == chip_sim.FINISHED else "BENCH FAIL"
    start_ps, stop_ps = bench_window(log, args.window)
    if end_ps <= stop_ps:
        raise CheckError(f"{test}: the run ends at {end_ps / 1e6:.1f} us, before the window end")

    # The activity run prints the window before it starts, and must give the same one
    activity = work / f"{test}.nets.saif"
    activity_log = work / f"{test}.activity.log"
    _, activity_end_ps = chip_sim.run(args.simulator, activity_log, files, [args.bench_top],
                                      defines=args.defines, libraries=args.bench_library, seed=args.seed,
                                      plusargs=[f"+test={test}"] + args.plusargs, activity=(activity, args.dut, start_ps),
                                      stop_ps=stop_ps, allow_errors=True)
    if bench_window(activity_log, args.window) != (start_ps, stop_ps):
        raise CheckError(f"{activity_log}: window differs from that of {log}")

    nets, duration = net_activity(read_saif(activity), args.dut.split("."))
    if abs(duration - (stop_ps - start_ps)) > 1000 * args.period_ns \
            or abs(activity_end_ps - stop_ps) > 1000 * args.period_ns:
        raise CheckError(f"{activity}: duration {duration} ps, run stopped at {activity_end_ps} ps, "
                         f"window {start_ps} to {stop_ps} ps")
    read_data = memory_read_nets(netlist, args.macro_cells)
    counted = [item for name, item in nets.items() if name not in read_data]
    unknown = 100.0 * sum(item.get("TX", 0) for item in counted) / (len(counted) * duration)
    pins = work / f"{test}.pins.saif"
    write_pin_saif(pins, netlist, nets, duration, args.dut.split("."))

    environment = dict(os.environ)
    environment.update({
        "POWER_LEFS": " ".join(args.lefs), "POWER_LIBS": " ".join(args.libs), "POWER_SDC": " ".join(args.sdc),
        "POWER_RC": args.rc, "POWER_DEF": args.def_file, "POWER_SPEF": args.spef,
        "POWER_SAIF": str(pins), "POWER_SCOPE": args.dut.replace(".", "/"),
        "POWER_INSTANCES": str(work / f"{test}.instances.rpt"),
    })
    report = work / f"{test}.power.log"
    (work / f"{test}.instances.rpt").unlink(missing_ok=True)
    with open(report, "w") as output:
        result = subprocess.run(shlex.split(args.analyzer) + [args.script], stdout=output,
                                stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        raise CheckError(f"{test}: power analysis exit {result.returncode} (see {report})")
    instances = work / f"{test}.instances.rpt"
    if not instances.is_file() or instances.stat().st_size == 0:
        raise CheckError(f"{test}: power analysis wrote no instance report {instances}")
    return verdict, (start_ps, stop_ps), unknown, report


def section(lines, name, report):
    try:
        start = lines.index(f"# section {name}")
        end = lines.index("# end", start)
    except ValueError:
        raise CheckError(f"{report}: no {name} section")
    return lines[start + 1:end]


def read_report(report):
    """Power by group in watts, and the annotated share of pins."""
    path = Path(report)
    if not path.is_file():
        raise CheckError(f"{report}: power log missing")
    lines = [line.rstrip() for line in path.read_text(errors="replace").splitlines()]
    power = {}
    for line in section(lines, "power", report):
        fields = line.split()
        if fields and fields[0] in GROUPS:
            try:
                power[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                raise CheckError(f"{report}: unparsed power line {line!r}")
    if sorted(power) != sorted(GROUPS) or any(len(values) != 4 for values in power.values()):
        raise CheckError(f"{report}: power groups {sorted(power)}, expected {GROUPS}")
    counts = {}
    for line in section(lines, "annotation", report):
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip() and not line.startswith("Annotated"):
            raise CheckError(f"{report}: unparsed annotation line {line!r}")
    if "unannotated" not in counts or len(counts) < 2:
        raise CheckError(f"{report}: annotation counts unparsed")
    unannotated = counts.pop("unannotated")
    annotated = sum(counts.values())
    share = 100.0 * annotated / (annotated + unannotated)
    total = sum(power[group][3] for group in GROUPS[:-1])
    if abs(total - power["Total"][3]) > 0.01 * power["Total"][3] + 1e-9:
        raise CheckError(f"{report}: groups add up to {total:.6g} W, total {power['Total'][3]:.6g} W")
    parasitics = next((line for line in lines if line.startswith("power: parasitics")), "power: parasitics unknown")
    return power, share, parasitics[len("power: "):]


# ============================================================================
# Check
# ============================================================================

def check(args):
    full, partial, idle = args.workloads
    verdicts = {}
    windows = {}
    unknown = {}
    reports = {}
    if args.reports:
        for item in args.reports:
            test, _, path = item.partition("=")
            reports[test] = Path(path)
        if sorted(reports) != sorted(args.workloads):
            raise CheckError(f"logs given for {sorted(reports)}, workloads {sorted(args.workloads)}")
        print("workload_power: logs " + " ".join(str(path) for path in reports.values()))
        for item in args.bench_logs:
            test, _, path = item.partition("=")
            windows[test] = bench_window(path, args.window)
        if windows and sorted(windows) != sorted(args.workloads):
            raise CheckError(f"bench logs given for {sorted(windows)}, workloads {sorted(args.workloads)}")
    else:
        for name in ("netlist", "def_file", "simulator", "analyzer", "work"):
            if not getattr(args, name):
                raise CheckError(f"--{name.replace('_file', '')} is needed to run the workloads")
        if not args.spef and not args.rc:
            raise CheckError("--rc is needed when no SPEF is given")
        for path in [args.def_file, args.script] + args.lefs + args.libs + args.sdc + ([args.spef] if args.spef else []):
            if not Path(path).is_file():
                raise CheckError(f"{path}: missing")
        work = Path(args.work)
        netlist = Netlist(args.netlist)
        files = chip_sim.write_file_list(work / "workload_power.f", args.models + [args.netlist] + args.bench)
        for test in args.workloads:
            verdicts[test], windows[test], unknown[test], reports[test] = run_workload(args, netlist, test,
                                                                                        files, work)
        print(f"workload_power: netlist {args.netlist}, layout {args.def_file}")

    results = {}
    for test in args.workloads:
        results[test] = read_report(reports[test])
    parasitics = {result[2] for result in results.values()}
    estimate = any("estimated" in text for text in parasitics)

    faults = []
    cell_power = {test: sum(results[test][0][group][3] for group in CELL_GROUPS) for test in args.workloads}
    print(f"workload_power: typical corner, {', '.join(sorted(parasitics))}")
    if windows:
        cycles = {test: (windows[test][1] - windows[test][0]) / (args.period_ns * 1000) for test in args.workloads}
        print(f"workload_power: activity over the window that each run prints as {' and '.join(args.window)}"
              + ("" if args.reports else " (gate-level, four-state)"))
    print(f"{'workload':<14}{'bench':<8}{'from us':>9}{'cycles':>8}{'annotated':>11}{'X time':>8}{'cells (mW)':>12}"
          f"{'macros':>9}{'pads':>9}{'of full':>9}")
    for test in args.workloads:
        power, share, _ = results[test]
        verdict = verdicts.get(test, "-").replace("BENCH ", "")
        cycle_text = f"{cycles[test]:.0f}" if windows else "-"
        start_text = f"{windows[test][0] / 1e6:.2f}" if windows else "-"
        unknown_text = f"{unknown[test]:.1f}%" if unknown else "-"
        ratio = 100.0 * cell_power[test] / cell_power[full] if cell_power[full] > 0 else float("nan")
        print(f"{test:<14}{verdict:<8}{start_text:>9}{cycle_text:>8}{share:>10.1f}%{unknown_text:>8}"
              f"{cell_power[test] * 1e3:>12.3f}"
              f"{power['Macro'][3] * 1e3:>9.3f}{power['Pad'][3] * 1e3:>9.3f}{ratio:>8.1f}%")
        if share < args.min_annotated:
            faults.append(f"{test}: activity annotates {share:.1f}% of pins, {args.min_annotated:.0f}% needed")
        # An unknown net adds no transitions, so its power would be lost
        if unknown and unknown[test] > args.max_unknown:
            faults.append(f"{test}: nets are unknown for {unknown[test]:.1f}% of the window, "
                          f"{args.max_unknown:.0f}% allowed")
        if windows and cycles[test] >= args.max_cycles:
            faults.append(f"{test}: window of {cycles[test]:.0f} cycles, limit {args.max_cycles}")
        # The ratios compare the same span of the schedule
        if windows and abs(cycles[test] - cycles[full]) > 1.0:
            faults.append(f"{test}: window of {cycles[test]:.0f} cycles, {full} has {cycles[full]:.0f}")
        if verdicts and verdicts[test] != "BENCH PASS":
            faults.append(f"{test}: the bench run did not pass ({verdicts[test] or 'no verdict'}), "
                          f"so its activity is not that of the workload")
    if cell_power[full] <= 0:
        raise CheckError(f"{full}: standard-cell power is {cell_power[full]} W")

    idle_ratio = 100.0 * cell_power[idle] / cell_power[full]
    partial_ratio = 100.0 * cell_power[partial] / cell_power[full]
    print(f"workload_power: {idle}/{full} {idle_ratio:.1f}% (target {args.idle_target:.0f}% or less, "
          f"plan budget {args.idle_budget:.0f}%: {'met' if idle_ratio <= args.idle_budget else 'missed'})")
    print(f"workload_power: {partial}/{full} {partial_ratio:.1f}% (target {args.partial_target:.0f}% or less)")
    if estimate:
        print("workload_power: parasitics are estimated from the placement, so these figures are estimates")
    if idle_ratio > args.idle_target:
        faults.append(f"{idle} power is {idle_ratio:.1f}% of {full}, target {args.idle_target:.0f}% or less")
    if partial_ratio > args.partial_target:
        faults.append(f"{partial} power is {partial_ratio:.1f}% of {full}, target {args.partial_target:.0f}% or less")
    return faults


if __name__ == "__main__":
    sys.exit(main())
