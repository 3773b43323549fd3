#!/usr/bin/env python3
# ============================================================================
# formal_prove.py : one formal proof task with a plain verdict
# ============================================================================

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def patch_targets(patch):
    targets = []
    for line in patch.read_text().splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            targets.append(name[2:] if name.startswith("b/") else name)
    return targets


# The bad cases are patches on the current RTL, so that they follow every
# RTL change. A patch that no longer applies exactly, or that changes
# nothing, leaves the run without a bad design to prove.
def apply_patch(name, patch, source, log):
    if shutil.which("patch") is None:
        return "patch not found"
    if not patch.is_file():
        return f"{patch} not found"

    targets = patch_targets(patch)
    if not targets:
        return f"{patch} changes no file"
    for target in targets:
        original = ROOT / target
        if not original.is_file():
            return f"{target}, which {patch.name} changes, not found"
        (source / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(original, source / target)

    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
               "--reject-file=-", "-d", str(source), "-i", str(patch.resolve())]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    if result.returncode != 0:
        for line in result.stdout.splitlines():
            print(f"{name}: patch: {line}")
        return f"{patch} does not apply to {' '.join(targets)} (see {log})"

    for target in targets:
        if (source / target).read_bytes() == (ROOT / target).read_bytes():
            return f"{patch} leaves {target} unchanged"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--sby", required=True)
    parser.add_argument("--task", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="unified diff on the RTL, applied to a copy for this run")
    parser.add_argument("--wall-s", type=int, default=900)
    args = parser.parse_args()

    if shutil.which("sby") is None:
        print(f"{args.name}: cannot run: sby not found")
        return 1
    if not Path(args.sby).is_file():
        print(f"{args.name}: cannot run: {args.sby} not found")
        return 1

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Patched copy
    environment = dict(os.environ)
    if args.patch:
        source = work / "source"
        source.mkdir()
        error = apply_patch(args.name, Path(args.patch), source, work / "patch.log")
        if error:
            print(f"{args.name}: cannot run: {error}")
            return 1
        environment["FORMAL_PATCHED"] = str(source)
        print(f"{args.name}: {args.patch} applied to a copy in {source}")

    # Proof
    sby = Path(args.sby).resolve()
    proof = work / "proof"
    log = work / "sby.log"
    command = ["sby", "-f", "-d", str(proof), sby.name, args.task]
    try:
        with open(log, "w") as output:
            subprocess.run(command, cwd=sby.parent, env=environment, stdout=output,
                           stderr=subprocess.STDOUT, timeout=args.wall_s)
    except subprocess.TimeoutExpired:
        print(f"{args.name}: cannot run: no answer within {args.wall_s} s (see {log})")
        return 1

    # The status file holds the verdict, its code and the seconds taken
    status = proof / "status"
    words = status.read_text().split() if status.is_file() else []
    verdict = words[0] if words else "none"
    seconds = words[2] if len(words) > 2 else "?"
    if verdict == "PASS":
        print(f"{args.name}: PASS: proved for every input sequence ({args.task}, {seconds} s)")
        return 0
    if verdict == "FAIL":
        print(f"{args.name}: FAIL: the assertion fails ({args.task}, {seconds} s), "
              f"trace in {proof}/engine_0/trace.vcd")
        return 1
    print(f"{args.name}: cannot run: sby ended with status {verdict} (see {log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
