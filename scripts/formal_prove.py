#!/usr/bin/env python3
# ============================================================================
# formal_prove.py : one formal proof task with a plain verdict
# ============================================================================

import argparse
import json
import os
import re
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


# A target under rtl/ is taken from the RTL folder of the run, so that the
# same patch also applies to another copy of the RTL, such as an ECO's
def original_file(target, rtl_dir):
    parts = Path(target).parts
    if parts and parts[0] == "rtl":
        return rtl_dir.joinpath(*parts[1:])
    return ROOT / target


# The bad cases are patches on the current RTL, so that they follow every
# RTL change. A patch that no longer applies exactly, or that changes
# nothing, leaves the run without a bad design to prove.
def apply_patch(name, patch, source, log, rtl_dir):
    if shutil.which("patch") is None:
        return "patch not found"
    if not patch.is_file():
        return f"{patch} not found"

    targets = patch_targets(patch)
    if not targets:
        return f"{patch} changes no file"
    for target in targets:
        original = original_file(target, rtl_dir)
        if not original.is_file():
            return f"{original}, which {patch.name} changes as {target}, not found"
        (source / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(original, source / target)

    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
               "--reject-file=-", "-d", str(source), "-i", str(patch.resolve())]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    if result.returncode != 0:
        for line in result.stdout.splitlines():
            print(f"{name}: patch: {line}")
        return f"{patch} does not apply to {' '.join(targets)} of {rtl_dir} (see {log})"

    for target in targets:
        if (source / target).read_bytes() == original_file(target, rtl_dir).read_bytes():
            return f"{patch} leaves {target} unchanged"
    return None


# ----------------------------------------------------------------------------
# Clock gates below a gate
# ----------------------------------------------------------------------------

def sby_sections(sby):
    sections, current = {}, None
    for line in sby.read_text().splitlines():
        match = re.fullmatch(r"\s*\[(\w+)\]\s*", line)
        if match:
            current = sections.setdefault(match.group(1), [])
        elif current is not None and line.strip() and not line.lstrip().startswith("#"):
            current.append(line.strip())
    return sections


def for_task(lines, task):
    taken = []
    for line in lines:
        match = re.match(r"(\w+):\s*(.*)", line)
        if match and not line.startswith("read_") and match.group(1) != task:
            continue
        taken.append(match.group(2) if match and match.group(1) == task else line)
    return taken


# The gates are found in the design that the proof reads: the same files
# and the same read commands, elaborated with FORMAL_GATES_DISCOVER set, by
# which the harness leaves out the list that is written here. A gate is
# below when its clock pin is reached from the gated clock of the given gate
# through logic alone, such as clock buffers and muxes, and not through a
# register. Each is named by the enable of its clock_gate wrapper, which
# must be the net on the cell's GATE pin.
SEQUENTIAL = re.compile(r"dff|dlatch|^\$sr$|^\$ff$|^\$mem|^\$print|^\$check|^\$assert|^\$assume|^\$cover")


def find_gates(name, sby, task, environment, work, gate, cell_type, output):
    sections = sby_sections(sby)
    folder = work / "gates"
    source = folder / "src"
    source.mkdir(parents=True)
    for entry in for_task(sections.get("files", []), task):
        if "FORMAL_GATES" in entry:
            continue
        path = Path(re.sub(r"\$\{(\w+)\}|\$(\w+)", lambda m: environment.get(m.group(1) or m.group(2), m.group(0)),
                           entry.split()[-1]))
        path = path if path.is_absolute() else sby.parent / path
        if not path.is_file():
            return f"{path}, which {sby.name} reads, not found", None
        shutil.copyfile(path, source / path.name)

    script, top = [], None
    for line in for_task(sections.get("script", []), task):
        if re.match(r"(hierarchy|prep)\b", line):
            break
        if line.startswith("read_slang") or line.startswith("read_verilog"):
            command, rest = line.split(None, 1)
            line = f"{command} -D FORMAL_GATES_DISCOVER {rest}"
            match = re.search(r"--top\s+(\S+)", line)
            top = match.group(1) if match else top
        script.append(line)
    if top is None:
        return f"no read_slang --top in {sby.name}", None
    script += [f"hierarchy -top {top}", "proc", "write_json ../gates.json"]
    (folder / "gates.ys").write_text("\n".join(script) + "\n")

    result = subprocess.run(["yosys", "-q", "-l", "../gates.log", "-s", "../gates.ys"], cwd=source, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not (folder / "gates.json").is_file():
        return f"the design of {sby.name} cannot be elaborated (see {folder}/gates.log)", None

    module = json.load(open(folder / "gates.json"))["modules"][top]
    cells, netnames = module["cells"], module["netnames"]
    if gate not in cells or cells[gate]["type"] != cell_type:
        return f"no {cell_type} named {gate} in the design", None

    loads = {}
    for cell_name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((cell_name, pin))

    found, seen = set(), set()
    todo = [bit for bit in cells[gate]["connections"]["GCLK"] if isinstance(bit, int)]
    while todo:
        bit = todo.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for cell_name, pin in loads.get(bit, []):
            cell = cells[cell_name]
            if cell["type"] == cell_type:
                if pin == "CLK":
                    found.add(cell_name)
            elif cell["type"].startswith("$") and not SEQUENTIAL.search(cell["type"]):
                for out_pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(out_pin) == "output":
                        todo += [b for b in bits if isinstance(b, int)]
    if not found:
        return f"no {cell_type} takes its clock from {gate}", None

    enables = []
    for cell_name in sorted(found):
        wrapper = cell_name.rsplit(".", 1)[0] if "." in cell_name else ""
        enable = netnames.get(f"{wrapper}.enable") if wrapper else None
        if enable is None or enable["bits"] != cells[cell_name]["connections"]["GATE"]:
            return f"{cell_name} is not the cell of a clock_gate whose enable drives its GATE pin", None
        enables.append(f"{wrapper}.enable")

    lines = [f"// Written by formal_prove.py: the {len(enables)} clock gates whose clock is the",
             f"// gated clock of {gate}, found in the design of {sby.name} ({task})",
             f"localparam int GATES = {len(enables)};", "",
             "logic [GATES-1:0] gate_enable;", "",
             "assign gate_enable = {"]
    lines += [f"  {enable}{',' if index < len(enables) - 1 else ''}" for index, enable in enumerate(enables)]
    lines += ["};", ""]
    output.write_text("\n".join(lines))
    return None, enables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--sby", required=True)
    parser.add_argument("--task", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="unified diff on the RTL, applied to a copy for this run")
    parser.add_argument("--wall-s", type=int, default=900)
    parser.add_argument("--rtl-dir", default="rtl", help="the RTL folder that the proof reads as FORMAL_RTL")
    parser.add_argument("--gates-below", metavar="CELL",
                        help="clock gate cell whose gates below are listed for the harness in FORMAL_GATES")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    args = parser.parse_args()

    if shutil.which("sby") is None:
        print(f"{args.name}: cannot run: sby not found")
        return 1
    if not Path(args.sby).is_file():
        print(f"{args.name}: cannot run: {args.sby} not found")
        return 1

    rtl_dir = Path(args.rtl_dir).resolve()
    if not rtl_dir.is_dir():
        print(f"{args.name}: cannot run: RTL folder {args.rtl_dir} not found")
        return 1

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Patched copy
    environment = dict(os.environ)
    environment["FORMAL_RTL"] = str(rtl_dir)
    print(f"{args.name}: RTL from {rtl_dir}")
    if args.patch:
        source = work / "source"
        source.mkdir()
        error = apply_patch(args.name, Path(args.patch), source, work / "patch.log", rtl_dir)
        if error:
            print(f"{args.name}: cannot run: {error}")
            return 1
        environment["FORMAL_PATCHED"] = str(source)
        print(f"{args.name}: {args.patch} applied to a copy in {source}")

    # Gates below a gate, for a harness that asserts over all of them
    sby = Path(args.sby).resolve()
    if args.gates_below:
        generated = work / "generated"
        generated.mkdir()
        environment["FORMAL_GATES"] = str(generated)
        error, enables = find_gates(args.name, sby, args.task, environment, work, args.gates_below,
                                    args.gate_cell, generated / "gates_below.svh")
        if error:
            print(f"{args.name}: cannot run: {error}")
            return 1
        print(f"{args.name}: {len(enables)} clock gates below {args.gates_below}: "
              f"{', '.join(enable.rsplit('.', 1)[0] for enable in enables)}")

    # Proof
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
