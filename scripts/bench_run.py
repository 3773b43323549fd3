#!/usr/bin/env python3
# ============================================================================
# bench_run.py : one chip bench run on the RTL
# ============================================================================

import argparse
import sys
from pathlib import Path

import chip_sim
from chip_netlist import CheckError


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--defines", nargs="*", default=[])
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--bench-library", nargs="*", default=[])
    parser.add_argument("--bench-top", default="clampa_tb")
    parser.add_argument("--test", required=True)
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    name = "_".join([args.test] + [plusarg.lstrip("+") for plusarg in args.plusargs])
    log = work / f"{name}.log"
    try:
        files = chip_sim.write_file_list(work / f"{name}.f", args.models + args.rtl + args.bench)
        # A failed bench run ends with errors, and its own verdict decides
        chip_sim.run(args.simulator, log, files, [args.bench_top], defines=args.defines,
                     libraries=args.bench_library, seed=args.seed,
                     plusargs=[f"+test={args.test}"] + args.plusargs, allow_errors=True)
    except CheckError as error:
        print(f"bench_run: cannot run: {error}")
        return 1
    verdict = chip_sim.bench_verdict(log)
    if verdict is None:
        print(f"bench_run: cannot run: {log} has no verdict")
        return 1
    # The bench's own failed checks; the RTL's assertions also fire on
    # unknown values before the first reset in a four-state run
    lines = log.read_text(errors="replace").splitlines()
    for line in [line.strip() for line in lines if line.startswith("ERROR: tb/") or "failed checks" in line][:6]:
        print(f"bench_run: {line}")
    print(f"bench_run: test {args.test} {' '.join(args.plusargs)}: {verdict}")
    return 0 if verdict == "BENCH PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
