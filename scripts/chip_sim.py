#!/usr/bin/env python3
# ============================================================================
# chip_sim.py : file lists and simulator runs of the checks
# ============================================================================

import re
import shlex
import subprocess
from pathlib import Path

from chip_netlist import CheckError

FINISHED = "finished"
STOPPED = "stopped"
ERRORS = "errors"


def write_file_list(path, files):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    for name in files:
        if not Path(name).is_file():
            raise CheckError(f"{name}: simulation source missing")
    path.write_text("".join(f"{name}\n" for name in files))
    return path


def run(simulator, log, files, tops, zero_delay=True, defines=(), includes=(), libraries=(), seed=1,
        plusargs=(), activity=None, stop_ps=None, allow_errors=False, random_start=None):
    """One run; returns (ending, end_ps). A failed run raises CheckError.

    With allow_errors, a run that reached $finish after reporting errors
    returns ERRORS, and one stopped after errors STOPPED, so that its dumps
    can still be read. random_start is a seed and a list of modules whose
    flops start from two-state values drawn from it.
    """
    if not simulator:
        raise CheckError("no simulator command given")
    command = shlex.split(simulator) + ["--log", str(log), "--files", str(files), "--seed", str(seed)]
    for top in tops:
        command += ["--top", top]
    for name in defines:
        command += ["--define", name]
    for directory in includes:
        command += ["--include", str(directory)]
    for directory in libraries:
        command += ["--library", str(directory)]
    if zero_delay:
        command.append("--zero-delay")
    if activity:
        command += ["--activity", str(activity[0]), activity[1], str(int(activity[2]))]
    if stop_ps is not None:
        command += ["--stop", str(int(stop_ps))]
    if random_start:
        command += ["--random-start", str(random_start[0]), ",".join(random_start[1])]
    command += list(plusargs)
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"simulator command {command[0]} failed to start: {error}")
    summary = (result.stdout.strip().splitlines() or [""])[-1]
    match = re.fullmatch(r"simulation: (finished|stopped) at (\d+) ps", summary)
    if result.returncode == 0 and match and match.group(1) == FINISHED:
        return FINISHED, int(match.group(2))
    if result.returncode == 2 and match and match.group(1) == STOPPED and stop_ps is not None:
        return STOPPED, int(match.group(2))
    errors = re.fullmatch(r"simulation: (finished|stopped) with (\d+) errors at (\d+) ps", summary)
    if result.returncode == 3 and errors and allow_errors:
        return ERRORS, int(errors.group(3))
    if result.returncode == 4 and errors and allow_errors and stop_ps is not None:
        return STOPPED, int(errors.group(3))
    detail = summary or result.stderr.strip() or f"exit {result.returncode}"
    raise CheckError(f"{detail} [{Path(log).name}: {' '.join(plusargs)}]")


def log_errors(log, limit=5):
    """First error lines of a simulation log, for a failure message."""
    lines = Path(log).read_text(errors="replace").splitlines() if Path(log).is_file() else []
    return [line.strip() for line in lines if re.search(r"\berror\b|ERROR|FAIL", line)][:limit]


def bench_verdict(log):
    """The bench's own verdict: its last BENCH line, or None."""
    verdict = None
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.strip() in ("BENCH PASS", "BENCH FAIL"):
            verdict = line.strip()
    return verdict
