#!/usr/bin/env python3
# ============================================================================
# bist_reset.py : no assertion after a reset during BIST
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

import chip_sim
from chip_netlist import CheckError

BENCH_TOP = "bist_reset_tb"
BENCH_MODELS = ["clampa_tb_pkg.sv", "sample_driver.sv", "spi_master.sv"]
SCOPE_PREFIX = BENCH_TOP + ".dut."

TRIAL = re.compile(r"bist_reset: (trial \d+), .* to (\S+) ns, A_BIST_EN (\S), ")
POWER_ON = re.compile(r"bist_reset: power-on reset from (\S+) ns to (\S+) ns, A_BIST_EN (\S) before it")
SUMMARY = re.compile(r"bist_reset: (\d+) of (\d+) trials with A_BIST_EN high at the reset, (\d+) failed checks, (\S+) us")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the sources")
    parser.add_argument("--rtl-dir", help="folder that replaces the folder of every RTL file")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--defines", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=8)
    parser.add_argument("--start-seed", type=int, default=3)
    parser.add_argument("--start-modules", nargs="+", default=["mbist", "reset_sync"])
    parser.add_argument("--start-power-on-ns", type=float, default=60.0)
    args = parser.parse_args()

    try:
        faults = check(args)
    except CheckError as error:
        print(f"bist_reset: cannot run: {error}")
        return 1
    for fault in faults:
        print(f"bist_reset: FAIL: {fault}")
    print("bist_reset: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


def sources(args):
    design = json.loads(Path(args.design).read_text())
    rtl = design["files"]
    if args.rtl_dir:
        rtl = [str(Path(args.rtl_dir) / Path(name).name) for name in rtl]
    models = {Path(name).name: name for name in design["bench"]["files"]}
    missing = [name for name in BENCH_MODELS if name not in models]
    if missing:
        raise CheckError(f"{args.design}: no bench file {', '.join(missing)}")
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    if len(periods) != 1:
        raise CheckError(f"{args.design}: no single clk period")
    return args.models + rtl + [models[name] for name in BENCH_MODELS] + [args.bench], periods[0]


def read_log(log):
    """The bench's lines, and the run's errors with the bench stage of each."""
    result = {"errors": [], "trials": [], "power_on": None, "summary": None, "verdict": None}
    starts = [(0.0, "power-on")]
    for line in Path(log).read_text(errors="replace").splitlines():
        text = line.strip()
        if text in ("BIST_RESET PASS", "BIST_RESET FAIL"):
            result["verdict"] = text
        match = TRIAL.match(text)
        if match:
            starts.append((float(match.group(2)) * 1000.0, match.group(1)))
            result["trials"].append((match.group(1), match.group(3)))
        match = POWER_ON.match(text)
        if match:
            result["power_on"] = (float(match.group(1)), float(match.group(2)), match.group(3))
        match = SUMMARY.match(text)
        if match:
            result["summary"] = text
    errors = Path(f"{log}.errors")
    if not errors.is_file():
        raise CheckError(f"{errors}: no error list of the run")
    for line in errors.read_text().splitlines():
        time_ps, scope, message = line.split(" ", 2)
        if scope.startswith(SCOPE_PREFIX):
            scope = scope[len(SCOPE_PREFIX):]
        stage = [name for start, name in starts if start <= int(time_ps)][-1]
        result["errors"].append((int(time_ps), stage, scope, message))
    return result


def run(args, files, name, plusargs, random_start=None):
    log = Path(args.work) / f"{name}.log"
    ending, _ = chip_sim.run(args.simulator, log, files, [BENCH_TOP], defines=args.defines, seed=args.seed,
                             plusargs=plusargs, allow_errors=True, random_start=random_start)
    result = read_log(log)
    if result["verdict"] is None or result["summary"] is None or result["power_on"] is None:
        raise CheckError(f"{log}: no verdict, summary or power-on line")
    if ending == chip_sim.ERRORS and not result["errors"]:
        raise CheckError(f"{log}: the run reported errors that its error list does not hold")
    return result


def check(args):
    file_names, period = sources(args)
    files = chip_sim.write_file_list(Path(args.work) / "bist_reset.f", file_names)
    faults = []

    # Four-state run with seeded trials, from a reset before the first clock edge
    plusargs = [f"+period_ns={period}", f"+seed={args.seed}", f"+trials={args.trials}"]
    trials = run(args, files, "trials", plusargs)
    if len(trials["trials"]) != args.trials:
        raise CheckError(f"trials run: {len(trials['trials'])} trials, expected {args.trials}")
    hits = sum(1 for _, enable in trials["trials"] if enable == "1")
    print(f"bist_reset: {args.design}, clk {period} ns, seed {args.seed}, four-state")
    print(f"bist_reset: {trials['summary'][len('bist_reset: '):]}, {len(trials['errors'])} errors, "
          f"{trials['verdict']}")
    for time_ps, stage, scope, message in trials["errors"]:
        faults.append(f"four-state {stage}: {scope} at {time_ps} ps: {message}")
    if hits == 0:
        faults.append("four-state: no trial reset the chip with A_BIST_EN high")
    if trials["verdict"] != "BIST_RESET PASS":
        faults.append(f"four-state: {trials['verdict']}")

    # Random start of the BIST and reset synchronizer flops, with the clocks
    # running before the power-on reset. The four-state part of the chip is
    # unknown until that reset, and its assertions fire on it, so only the
    # errors from the falling edge of the reset on count.
    plusargs = [f"+period_ns={period}", f"+seed={args.seed}", "+trials=0",
                f"+power_on_ns={args.start_power_on_ns}"]
    start = run(args, files, "random_start", plusargs, random_start=(args.start_seed, args.start_modules))
    fall_ns, release_ns, enable = start["power_on"]
    if enable != "1":
        raise CheckError(f"random start {args.start_seed} of {' '.join(args.start_modules)} holds A_BIST_EN "
                         f"{enable} before the power-on reset, so it does not test it")
    counted = [error for error in start["errors"] if error[0] >= fall_ns * 1000.0]
    print(f"bist_reset: random start {args.start_seed} of {' '.join(args.start_modules)}, A_BIST_EN 1, "
          f"power-on reset {fall_ns:.1f} to {release_ns:.1f} ns, "
          f"{len(start['errors']) - len(counted)} errors before it, {len(counted)} from it on, {start['verdict']}")
    for time_ps, stage, scope, message in counted:
        faults.append(f"random start {stage}: {scope} at {time_ps} ps: {message}")
    if start["verdict"] != "BIST_RESET PASS":
        faults.append(f"random start: {start['verdict']}")
    return faults


if __name__ == "__main__":
    sys.exit(main())
