#!/usr/bin/env python3
# ============================================================================
# path_compare.py : one timing path compared stage by stage across reports
# ============================================================================

import argparse
import re
import sys

TOOL = "path_compare"

# A stage line of a full_clock_expanded report: fanout and cap on output
# pins only, then slew, delay, time, edge, pin and cell
STAGE = re.compile(r"^\s*(?:\d+\s+([-0-9.]+)\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
TERMS = {
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "pessimism",
}
FIGURES = ["launch clock", "arrival", "capture clock", "uncertainty", "pessimism", "library", "required", "slack"]


def fail(message):
    print(f"{TOOL}: cannot run: {message}")
    sys.exit(2)


def read_path(path, start, end):
    """Stages of the first path from start to end in a report, and its figures."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    first = None
    for number, line in enumerate(lines):
        if line.startswith(f"Startpoint: {start} ") or line == f"Startpoint: {start}":
            following = lines[number + 1:number + 4]
            if any(text.startswith(f"Endpoint: {end} ") or text == f"Endpoint: {end}" for text in following):
                first = number
                break
    if first is None:
        fail(f"no path from {start} to {end} in {path}")

    order, stages, figures = [], {}, {}
    side = "launch"
    for line in lines[first + 1:]:
        text = line.strip()
        if text.startswith("Startpoint: "):
            break
        if text.endswith("data arrival time") and "arrival" not in figures:
            figures["arrival"] = float(text.split()[0])
            side = "capture"
            continue
        if text.endswith("data required time") and "required" not in figures:
            figures["required"] = float(text.split()[0])
            continue
        if re.search(r"slack \((MET|VIOLATED)\)$", text):
            figures["slack"] = float(text.split()[0])
            break
        for label, key in TERMS.items():
            if text.endswith(label):
                figures[key] = float(text.split()[0])
        if re.search(r"^[-0-9.]+\s+[-0-9.]+\s+(library|clock gating) \w+ time$", text):
            figures["library"] = float(text.split()[0])
        match = STAGE.match(line)
        if not match:
            continue
        cap, slew, delay, time, pin, cell = match.groups()
        if side == "launch" and pin.startswith(start + "/") and pin != start + "/CLK":
            side = "data"
        key = (side, pin)
        stages[key] = {"cap": float(cap) if cap else None, "slew": float(slew), "delay": float(delay),
                       "time": float(time), "cell": cell}
        order.append(key)
        if side == "launch" and pin == start + "/CLK":
            figures["launch clock"] = float(time)
        if side == "capture":
            figures["capture clock"] = float(time)
    if "slack" not in figures:
        fail(f"the path from {start} to {end} in {path} has no slack line")
    return order, stages, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="startpoint instance or port")
    parser.add_argument("--end", required=True, help="endpoint instance or port")
    parser.add_argument("--min-change", type=float, default=0.2, help="smallest change of delay (ps) or load (fF) listed")
    parser.add_argument("reports", nargs="+", help="LABEL=REPORT, oldest first")
    args = parser.parse_args()

    labels, paths = [], []
    for item in args.reports:
        label, _, report = item.partition("=")
        if not report:
            fail(f"{item} is not LABEL=REPORT")
        labels.append(label)
        paths.append(read_path(report, args.start, args.end))
    steps = [f"{labels[k]}>{labels[k + 1]}" for k in range(len(labels) - 1)]

    print(f"# path_compare {args.start} to {args.end}, fF and ns, changes in ps")
    order = paths[0][0]
    width = max(len(pin) for _, pin in order)
    column = max([10] + [len("delay " + label) for label in labels])
    step_column = max([9] + [len(step) for step in steps])
    print(f"{'side':8} {'pin':{width}}  " + "  ".join(f"{'load ' + l:>{column}}" for l in labels) + "  "
          + "  ".join(f"{'delay ' + l:>{column}}" for l in labels) + "  " + "  ".join(f"{s:>{step_column}}" for s in steps))
    for key in order:
        stages = [path[1].get(key) for path in paths]
        if None in stages:
            print(f"{key[0]:8} {key[1]:{width}}  not on the path in "
                  + " ".join(label for label, stage in zip(labels, stages) if stage is None))
            continue
        loads = [stage["cap"] for stage in stages]
        delays = [stage["delay"] for stage in stages]
        delay_steps = [(delays[k + 1] - delays[k]) * 1000 for k in range(len(delays) - 1)]
        load_steps = [loads[k + 1] - loads[k] for k in range(len(loads) - 1)] if None not in loads else [0.0]
        if max(map(abs, delay_steps)) < args.min_change and max(map(abs, load_steps)) < args.min_change:
            continue
        print(f"{key[0]:8} {key[1]:{width}}  "
              + "  ".join(f"{load:{column}.4f}" if load is not None else f"{'':{column}}" for load in loads) + "  "
              + "  ".join(f"{delay:{column}.4f}" for delay in delays) + "  "
              + "  ".join(f"{step:+{step_column}.1f}" for step in delay_steps))
    for label, path in zip(labels[1:], paths[1:]):
        for key in path[0]:
            if key not in paths[0][1]:
                print(f"{key[0]:8} {key[1]:{width}}  only on the path in {label}")

    print()
    print(f"{'figure':14} " + "  ".join(f"{l:>{column}}" for l in labels) + "  "
          + "  ".join(f"{s:>{step_column}}" for s in steps))
    for name in FIGURES:
        values = [path[2].get(name) for path in paths]
        moves = [f"{(values[k + 1] - values[k]) * 1000:+{step_column}.1f}" if None not in values[k:k + 2]
                 else f"{'-':>{step_column}}" for k in range(len(values) - 1)]
        print(f"{name:14} " + "  ".join(f"{v:{column}.4f}" if v is not None else f"{'-':>{column}}" for v in values)
              + "  " + "  ".join(moves))
    print("# end")


if __name__ == "__main__":
    main()
