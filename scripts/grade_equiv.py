#!/usr/bin/env python3
# ============================================================================
# grade_equiv.py : sequential proof of the grade's RTL against release 1.4
# ============================================================================

import argparse
import json
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

NAME = "grade_rtl_equiv"

# Q outputs of every flip-flop and latch of a module
REGISTERS = "t:$*dff* t:$ff t:$*dlatch* %u %u %x:+[Q] t:* %d"


def fail(message):
    print(f"{NAME}: cannot run: {message}")
    return 1


def rtl_files(design):
    description = json.loads(Path(design).read_text())
    return [Path(name) for name in description["files"]], description["top"]


def yosys(script, log, wall_s):
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=wall_s)
    except subprocess.TimeoutExpired:
        return f"no answer from yosys within {wall_s} s (see {log})"
    if result.returncode != 0:
        return f"yosys ended with code {result.returncode} (see {log})"
    return None


def listed(path, module):
    names = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith(module + "/"):
            names.add(line[len(module) + 1:])
    return names


# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

# Each side is the chip in the harness, flattened, with the unchanged units
# and the cells without a model left as boxes
def side_script(name, files, config, harness_files, witness):
    boxed = " ".join(f"--blackboxed-module {unit}" for unit in config["units"])
    define = "-D GRADE_EQUIV_WITNESS" if witness else ""
    sources = " ".join(str(path) for path in harness_files + files)
    return [f"read_slang --ignore-assertions --empty-blackboxes -D SYNTHESIS {define} {boxed} {sources} "
            f"--top {config['top']}",
            f"hierarchy -top {config['top']}",
            "proc",
            "flatten",
            "memory -nomap",
            "memory_map",
            "opt_clean",
            f"rename {config['top']} {name}",
            f"design -stash {name}"]


def miter_script(work, gold_files, gate_files, config, harness_files, cell_models):
    boxes = " ".join(f"t:{cell}" for cell in config["units"] + config["cells"])
    core = "u_chip.u_core"
    lines = side_script("gold", gold_files, config, harness_files, True)
    lines += side_script("gate", gate_files, config, harness_files, False)
    lines += ["design -copy-from gold -as gold gold",
              "design -copy-from gate -as gate gate",
              f"read_verilog -sv -lib {cell_models} {work}/units.v"]

    # Boxes become ports, registers outputs, and the witness stands in for
    # the registers that only the grade has
    lines += ["cd gold", f"expose -evert {boxes}"]
    for port, wire in config["witness"]["inputs"].items():
        lines += [f"delete -port w:witness_{port}", f"connect -set witness_{port} {core}.{wire}"]
    lines += [f"tee -q -o {work}/gold_registers.txt select -list {REGISTERS}", f"expose -dff {REGISTERS}"]
    for port, wire in config["witness"]["outputs"].items():
        lines += [f"rename -hide w:{core}.{wire}", f"rename witness_{port} {core}.{wire}", f"expose w:{core}.{wire}"]
    lines += ["cd gate", f"expose -evert {boxes}",
              f"tee -q -o {work}/gate_registers.txt select -list {REGISTERS}", f"expose -dff {REGISTERS}", "cd"]

    # Both sides on one global step, with every clock a free input
    lines += ["miter -equiv -flatten -make_assert gold gate miter",
              "hierarchy -top miter",
              "clk2fflogic",
              "opt_clean",
              "setundef -undriven -zero",
              "techmap",
              "opt -fast",
              "dffunmap",
              "aigmap",
              "setundef -zero -init",
              "opt_clean",
              f"tee -q -o {work}/miter_stat.txt stat",
              f"write_aiger -zinit -map {work}/miter.aim {work}/miter.aig"]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Prove the grade's RTL equal to release 1.4's, cycle by cycle")
    parser.add_argument("--config", required=True)
    parser.add_argument("--gold", required=True, help="design.json of release 1.4's patched sources")
    parser.add_argument("--gate", required=True, help="design.json of the grade's sources")
    parser.add_argument("--work", required=True)
    parser.add_argument("--wall-s", type=int, default=1800)
    args = parser.parse_args()

    start = time.time()
    for tool in ["yosys", "yosys-abc"]:
        if shutil.which(tool) is None:
            return fail(f"{tool} not found")
    for path in [args.config, args.gold, args.gate]:
        if not Path(path).is_file():
            return fail(f"{path} not found")

    config_path = Path(args.config).resolve()
    config = tomllib.loads(config_path.read_text())
    models = [config_path.parent / name for name in config["models"]]
    harness = models + [config_path.parent / name for name in config["harness"]]
    cell_models = config_path.parent / "cell_models.sv"
    gold_files, gold_top = rtl_files(args.gold)
    gate_files, gate_top = rtl_files(args.gate)
    for path in harness + gold_files + gate_files:
        if not path.is_file():
            return fail(f"{path} not found")
    if gold_top != gate_top or [p.name for p in gold_files] != [p.name for p in gate_files]:
        return fail("the two designs differ in their top or their file list")

    # A boxed unit stands for both sides only if its source is the same
    gold_by_name = {path.name: path for path in gold_files}
    gate_by_name = {path.name: path for path in gate_files}
    for unit in config["units"]:
        name = f"{unit}.sv"
        if name not in gold_by_name:
            return fail(f"unit {unit} has no file {name}")
        if gold_by_name[name].read_bytes() != gate_by_name[name].read_bytes():
            return fail(f"unit {unit} differs between the two designs, so it cannot be boxed")
    changed = [name for name in gold_by_name if gold_by_name[name].read_bytes() != gate_by_name[name].read_bytes()]
    print(f"{NAME}: files that differ: {', '.join(changed) if changed else 'none'}")

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Ports of the boxed units, from release 1.4's sources
    support = [path for path in gold_files if path.stem in ("clock_gate", "synchronizer")]
    units = " ".join(str(gold_by_name[f"{unit}.sv"]) for unit in config["units"])
    tops = " ".join(f"--top {unit}" for unit in config["units"])
    script = work / "units.ys"
    script.write_text(f"read_slang --ignore-assertions -D SYNTHESIS {' '.join(str(path) for path in models)} "
                      f"{' '.join(str(path) for path in support)} {units} {tops}\n"
                      f"blackbox {' '.join(config['units'])}\n"
                      f"write_verilog -blackboxes {work}/units.v\n")
    error = yosys(script, work / "units.log", args.wall_s)
    if error:
        return fail(error)

    script = work / "miter.ys"
    script.write_text(miter_script(work, [p.resolve() for p in gold_files], [p.resolve() for p in gate_files],
                                   config, harness, cell_models))
    error = yosys(script, work / "miter.log", args.wall_s)
    if error:
        return fail(error)

    # Every release 1.4 register must be on the grade's side, and the grade's
    # other registers exactly the witness's
    gold_registers = listed(work / "gold_registers.txt", "gold")
    gate_registers = listed(work / "gate_registers.txt", "gate")
    witnessed = {f"u_chip.u_core.{wire}" for wire in config["witness"]["outputs"].values()}
    missing = sorted(gold_registers - gate_registers)
    if missing:
        print(f"{NAME}: FAIL: {len(missing)} release 1.4 registers are missing on the grade's side, "
              f"such as {', '.join(missing[:5])}")
        return 1
    extra = gate_registers - gold_registers
    if extra != witnessed:
        unknown = sorted(extra - witnessed) + sorted(f"{name} (no such register)" for name in witnessed - extra)
        return fail(f"the grade's added registers and the witness differ: {', '.join(unknown)}")

    # Signal correspondence, induction and bounded search on the miter. pdr
    # alone left it undecided after 300 s, while dprove first merges the
    # signals that the two sides share and proves the rest by induction.
    log = work / "prove.log"
    remaining = max(60, args.wall_s - int(time.time() - start))
    try:
        with open(log, "w") as output:
            subprocess.run(["yosys-abc", "-c", f"read_aiger {work}/miter.aig; print_stats; dprove -v"], cwd=work,
                           stdout=output, stderr=subprocess.STDOUT, timeout=remaining)
    except subprocess.TimeoutExpired:
        return fail(f"no answer within {args.wall_s} s (see {log})")

    text = log.read_text()
    seconds = time.time() - start
    summary = (f"{len(gold_registers)} registers, {len(witnessed)} added registers against their witness, "
               f"the outputs and every box pin compared; {len(config['units'])} unchanged units boxed")
    if "Networks are equivalent" in text:
        print(f"{NAME}: PASS: equal for every input sequence from reset ({summary}; {seconds:.0f} s)")
        return 0
    if "Networks are not equivalent" in text:
        frame = [line for line in text.splitlines() if "was asserted in frame" in line]
        where = frame[0].strip() if frame else "see the log"
        print(f"{NAME}: FAIL: the two designs differ ({where}; {seconds:.0f} s, log {log})")
        return 1
    return fail(f"the proof is undecided after {seconds:.0f} s (see {log})")


if __name__ == "__main__":
    sys.exit(main())
