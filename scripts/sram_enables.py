#!/usr/bin/env python3
# ============================================================================
# sram_enables.py : SRAM enables only in access cycles, none at idle
# ============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

import chip_sim
from chip_netlist import CheckError, Netlist, verilog_name

MACRO_PINS = ["A_CLK", "A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workloads", nargs="+", required=True, metavar="TEST")
    parser.add_argument("--idle", required=True, metavar="TEST")
    parser.add_argument("--vcd", nargs="+", action="extend", default=[], metavar="TEST=FILE",
                        help="check these dumps instead of simulating")
    parser.add_argument("--netlist")
    parser.add_argument("--macro-cells", default="RM_IHPSG13_.*")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--defines", nargs="*", default=[])
    parser.add_argument("--bench", nargs="*", default=[])
    parser.add_argument("--bench-library", nargs="*", default=[])
    parser.add_argument("--bench-top", default="clampa_tb")
    parser.add_argument("--dut", default="clampa_tb.dut")
    parser.add_argument("--simulator")
    parser.add_argument("--work")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusargs", nargs="*", default=[], help="further bench plusargs, such as +period_ns=6.666")
    args = parser.parse_args()

    try:
        faults = check(args)
    except CheckError as error:
        print(f"sram_enables: cannot run: {error}")
        return 1
    for fault in faults:
        print(f"sram_enables: FAIL: {fault}")
    print("sram_enables: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


# ============================================================================
# Simulation
# ============================================================================

def simulate(args):
    """Dump of the macro pins for each workload, and the bench's verdict."""
    for name in ("netlist", "simulator", "work"):
        if not getattr(args, name):
            raise CheckError(f"--{name} is needed to simulate")
    if not args.bench:
        raise CheckError("--bench is needed to simulate")
    netlist = Netlist(args.netlist)
    macros = sorted(instance.name for instance in netlist.of_cells(args.macro_cells))
    if not macros:
        raise CheckError(f"{args.netlist}: no instance of {args.macro_cells}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    probe = work / "sram_probe.sv"
    lines = ["module sram_probe;", "  string file;", "  initial begin",
             '    if (!$value$plusargs("sram_vcd=%s", file)) $fatal(1, "no +sram_vcd");',
             "    $dumpfile(file);",
             f"    $dumpvars(0, {args.dut}.clk);",
             f"    $dumpvars(0, {args.dut}.rst_n);"]
    for macro in macros:
        for pin in MACRO_PINS:
            lines.append(f"    $dumpvars(0, {args.dut}.{verilog_name(macro)}.{pin});")
    lines += ["  end", "endmodule", ""]
    probe.write_text("\n".join(lines))

    files = chip_sim.write_file_list(work / "sram_enables.f", args.models + [args.netlist] + args.bench
                                     + [str(probe)])
    dumps = {}
    verdicts = {}
    for test in args.workloads:
        vcd = work / f"{test}.vcd"
        log = work / f"{test}.log"
        ending, _ = chip_sim.run(args.simulator, log, files, [args.bench_top, "sram_probe"],
                                 defines=args.defines, libraries=args.bench_library, seed=args.seed,
                                 plusargs=[f"+test={test}", f"+sram_vcd={vcd}"] + args.plusargs, allow_errors=True)
        verdicts[test] = chip_sim.bench_verdict(log) if ending == chip_sim.FINISHED else "BENCH FAIL"
        dumps[test] = vcd
    return dumps, verdicts, macros


# ============================================================================
# Dump reading
# ============================================================================

def read_vcd(path, clock, reset):
    """Macro pins sampled just before each rising clock edge out of reset."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: dump missing")
    names = {}
    scope = []
    values = {}
    samples = []
    rises = collections.Counter()
    clock_id = reset_id = None
    text = path.read_text(errors="replace")
    header_end = text.find("$enddefinitions")
    if header_end < 0:
        raise CheckError(f"{path}: no $enddefinitions")
    for statement in re.findall(r"\$(\w+)(.*?)\$end", text[:header_end], re.S):
        keyword, body = statement[0], statement[1].split()
        if keyword == "scope":
            scope.append(body[1])
        elif keyword == "upscope":
            scope.pop()
        elif keyword == "var":
            identifier, name = body[2], body[3]
            full = ".".join(scope + [name])
            names.setdefault(identifier, []).append(full)
            if full == clock:
                clock_id = identifier
            if full == reset:
                reset_id = identifier
    if clock_id is None or reset_id is None:
        raise CheckError(f"{path}: no {clock if clock_id is None else reset} in the dump")

    body = text[text.index("$end", header_end + len("$enddefinitions")) + 4:]
    time = 0
    pending = []
    for token in body.split():
        if token.startswith("#"):
            samples.extend(_apply(pending, values, clock_id, reset_id, time, rises))
            pending = []
            time = int(token[1:])
        elif token[0] in "01xzXZ" and len(token) > 1:
            pending.append((token[1:], token[0].lower()))
        elif token.startswith("$"):
            continue
        else:
            raise CheckError(f"{path}: unparsed value change {token!r} at {time}")
    samples.extend(_apply(pending, values, clock_id, reset_id, time, rises))
    return names, samples, rises, time


RESET_SEEN = "reset seen"


def _apply(pending, values, clock_id, reset_id, time, rises):
    """Values before this time step if the clock rises in it, then the changes."""
    sample = []
    # A random start holds any value until the reset has acted once
    out_of_reset = values.get(reset_id) == "1" and values.get(RESET_SEEN)
    if out_of_reset:
        for identifier, value in pending:
            if value == "1" and values.get(identifier) == "0":
                rises[identifier] += 1
    for identifier, value in pending:
        if identifier == clock_id and value == "1" and values.get(clock_id) == "0":
            if out_of_reset:
                sample.append((time, dict(values)))
            break
    for identifier, value in pending:
        values[identifier] = value
        if identifier == reset_id and value == "0":
            values[RESET_SEEN] = True
    return sample


# ============================================================================
# Rules
# ============================================================================

def judge(test, vcd, idle, dut):
    names, samples, rises, end = read_vcd(vcd, f"{dut}.clk", f"{dut}.rst_n")
    pins = collections.defaultdict(dict)
    for identifier, paths in names.items():
        for full in paths:
            macro, _, pin = full.rpartition(".")
            if pin in MACRO_PINS and macro.startswith(dut + "."):
                pins[macro[len(dut) + 1:]][pin] = identifier
    incomplete = [macro for macro, found in pins.items() if sorted(found) != sorted(MACRO_PINS)]
    if not pins or incomplete:
        raise CheckError(f"{vcd}: macro pins incomplete for {incomplete[0] if incomplete else 'every macro'}")
    if not samples:
        raise CheckError(f"{vcd}: no clock edge out of reset")

    rows = []
    faults = []
    for macro in sorted(pins):
        ids = pins[macro]
        count = collections.Counter()
        first = {}
        count["clock"] = rises[ids["A_CLK"]]
        for time, values in samples:
            get = {pin: values.get(identifier, "x") for pin, identifier in ids.items()}
            enable, write, read = get["A_MEN"], get["A_WEN"], get["A_REN"]
            bist_enable = get["A_BIST_MEN"]
            if enable == "1":
                count["enabled"] += 1
                if write == "1":
                    count["writes"] += 1
                if read == "1":
                    count["reads"] += 1
                if write != "1" and read != "1":
                    count["wasted"] += 1
                    first.setdefault("wasted", time)
            if bist_enable == "1":
                count["bist"] += 1
                if get["A_BIST_WEN"] != "1" and get["A_BIST_REN"] != "1":
                    count["wasted"] += 1
                    first.setdefault("wasted", time)
            if enable not in "01" or bist_enable not in "01":
                count["unknown"] += 1
                first.setdefault("unknown", time)
        rows.append((macro, count))
        if count["wasted"]:
            faults.append(f"{test}: {macro} enabled without an access in {count['wasted']} cycles, "
                          f"first at {first['wasted'] / 1000:.1f} ns")
        if count["unknown"]:
            faults.append(f"{test}: {macro} enable unknown in {count['unknown']} cycles, "
                          f"first at {first['unknown'] / 1000:.1f} ns")
        if idle and (count["enabled"] or count["bist"]):
            faults.append(f"{test}: {macro} enabled in {count['enabled'] + count['bist']} cycles at idle")
    return rows, faults, len(samples), end


def check(args):
    if args.idle not in args.workloads:
        raise CheckError(f"idle workload {args.idle} is not among {args.workloads}")
    verdicts = {}
    if args.vcd:
        dumps = {}
        for item in args.vcd:
            test, _, path = item.partition("=")
            dumps[test] = Path(path)
        if sorted(dumps) != sorted(args.workloads):
            raise CheckError(f"dumps given for {sorted(dumps)}, workloads {sorted(args.workloads)}")
        source = "dumps " + " ".join(str(path) for path in dumps.values())
    else:
        dumps, verdicts, macros = simulate(args)
        source = f"netlist {args.netlist}, {len(macros)} macros, four-state from X"

    print(f"sram_enables: {source}")
    faults = []
    for test in args.workloads:
        rows, test_faults, cycles, end = judge(test, dumps[test], test == args.idle, args.dut)
        verdict = verdicts.get(test, "not run")
        print(f"sram_enables: workload {test}: {cycles} clk cycles out of reset, {end / 1e6:.1f} us, "
              f"bench {(verdict or 'no verdict').replace('BENCH ', '').lower()}")
        print(f"  {'macro':<48}{'enabled':>9}{'reads':>8}{'writes':>8}{'bist':>8}{'wasted':>8}"
              f"{'unknown':>9}{'clocks':>8}")
        for macro, count in rows:
            print(f"  {macro:<48}{count['enabled']:>9}{count['reads']:>8}{count['writes']:>8}{count['bist']:>8}"
                  f"{count['wasted']:>8}{count['unknown']:>9}{count['clock']:>8}")
        if test != args.idle and not any(count["enabled"] + count["bist"] for _, count in rows):
            test_faults.append(f"{test}: no macro was ever enabled, so the dump cannot show the rule")
        if verdict == "BENCH FAIL" or (not args.vcd and verdict != "BENCH PASS"):
            test_faults.append(f"{test}: the bench run did not pass ({verdict or 'no verdict'}), "
                               f"so its enables are not those of the workload")
        faults += test_faults
    return faults


if __name__ == "__main__":
    sys.exit(main())
