#!/usr/bin/env python3
# ============================================================================
# eco_sources.py : patched copy of the design sources
# ============================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests/formal", "design.json"]


def fail(message):
    print(f"eco_sources: cannot run: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Copy the sources and apply the ECO patches to the copy")
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    staging = out.with_name(out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, staging / name)
        elif source.is_file():
            shutil.copy2(source, staging / name)
        else:
            fail(f"{name} missing")

    # Every patch must apply exactly, so that a patch written for other
    # sources stops the build instead of landing in the wrong place
    for patch in args.patches:
        path = Path(patch).resolve()
        if not path.is_file():
            fail(f"{patch} missing")
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-i", str(path)], cwd=staging, capture_output=True, text=True)
        print(result.stdout.rstrip())
        if result.returncode != 0 or list(staging.rglob("*.rej")) or list(staging.rglob("*.orig")):
            print(result.stderr.rstrip())
            fail(f"{patch} does not apply to the release sources")

    # The copy's description names the copy's files; vectors and the
    # specification are shared with the frozen design
    description = json.loads((staging / "design.json").read_text())
    prefix = out.as_posix() + "/"
    description["files"] = [prefix + name for name in description["files"]]
    description["inc"] = [prefix + name for name in description["inc"]]
    bench = description["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench["inc"]]
    description["model"] = prefix + description["model"]
    (staging / "design.json").write_text(json.dumps(description, indent=2) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print(f"eco_sources: {len(args.patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
