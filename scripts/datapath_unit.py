#!/usr/bin/env python3
# ============================================================================
# datapath_unit.py : datapath unit bench on model cases in the simulator
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

import chip_sim
from chip_netlist import CheckError

BENCH_DIR = Path("tests/unit/datapath")
UNITS = ["clock_gate.sv", "clock_mux.sv", "clock_buffer.sv", "quiescent_tracker.sv", "code_port.sv",
         "delay_lines.sv", "filter_array.sv", "chip_timing.sv", "symbol_decoder.sv", "frame_assembler.sv"]

# FILTER_TAPS of the testbench, which the vectors must be made for
TAPS = 18
OTHER_LINES = 5

RESULT = re.compile(r"RESULT (\S+): .*, (PASS|FAIL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-dir", required=True)
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--case-dir", default="tests/cases")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        faults = check(args)
    except CheckError as error:
        print(f"datapath: cannot run: {error}")
        return 1
    for fault in faults:
        print(f"datapath: FAIL: {fault}")
    print("datapath: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


def check(args):
    work = Path(args.work)
    vectors = work / "vectors"
    vectors.mkdir(parents=True, exist_ok=True)
    units = [str(Path(args.rtl_dir) / name) for name in UNITS]
    files = chip_sim.write_file_list(work / "datapath.f",
                                     [str(BENCH_DIR / "cells.sv")] + units + [str(BENCH_DIR / "tb_datapath.sv")])
    print(f"datapath: units from {args.rtl_dir}, {TAPS} taps, cases from {args.case_dir}")

    faults = []
    for name in args.cases:
        made = subprocess.run([sys.executable, str(BENCH_DIR / "make_vectors.py"), name, "--cases", args.case_dir,
                               "--out", str(vectors), "--taps", str(TAPS)], capture_output=True, text=True)
        if made.returncode != 0:
            raise CheckError(f"vectors of {name}: {(made.stdout + made.stderr).strip()}")
        log = work / f"{name}.log"
        chip_sim.run(args.simulator, log, files, ["tb_datapath"], plusargs=[f"+case={name}", f"+vectors={vectors}"])

        lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
        results = [RESULT.match(line) for line in lines]
        results = [(match, line) for match, line in zip(results, lines) if match and match.group(1) == name]
        if len(results) != 1:
            raise CheckError(f"{log}: {len(results)} result lines for {name}")
        print(f"datapath: {results[0][1]}")

        failed = [line[len("FAIL "):] for line in lines if line.startswith("FAIL ")]
        frames = [line for line in failed if line.startswith("frame")]
        others = [line for line in failed if not line.startswith("frame")]
        faults += [f"{name}: {line}" for line in frames + others[:OTHER_LINES]]
        if len(others) > OTHER_LINES:
            faults.append(f"{name}: {len(others) - OTHER_LINES} more chip, symbol or code differences")
        if results[0][0].group(2) != "PASS" and not failed:
            faults.append(f"{name}: {results[0][1]}")
    return faults


if __name__ == "__main__":
    sys.exit(main())
