#!/usr/bin/env python3
# ============================================================================
# equiv_registers.py : registers as compare points of eqcheck
# ============================================================================

import argparse
import json
import re
import sys

PREFIX = "equivalence"


def error(message):
    print(f"{PREFIX}: ERROR: {message}")
    sys.exit(3)


# ----------------------------------------------------------------------------
# Observation port
# ----------------------------------------------------------------------------

def add_port(text, top, expressions):
    start = text.index(f"module {top}")
    end = text.index("endmodule", start)
    module = text[start:end]
    header_end = module.index(");")
    msb = len(expressions) - 1
    body = f"  output [{msb}:0] observe;\n  wire [{msb}:0] observe;\n"
    body += "".join(f"  assign observe[{index}] = {expression};\n" for index, expression in enumerate(expressions))
    return text[:start] + module[:header_end] + ", observe" + module[header_end:] + body + text[end:]


def observe(args):
    reference = open(args.reference).read()
    netlist = open(args.netlist).read()

    wires = {}
    declaration = r"^\s*(?:wire|input|output)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;"
    for high, low, name in re.findall(declaration, reference, re.M):
        wires[name.lstrip("\\")] = sorted((int(high), int(low))) if high else None

    # A register that resets to 1 sits in a reset-to-0 scan flop with its
    # data inverted, so the RTL value is the complement of Q
    cells = re.findall(r"^\s*sg13g2_\w*df\w+\s", netlist, re.M)
    flops = re.findall(r"^\s*sg13g2_\w*df\w+\s+(\\\S+|\w+)\s*\(\s*\.Q\((\\\S+ |\w+)\s*\)", netlist, re.M)
    registers, golden, candidate, unnamed = [], [], [], []
    for instance, q_net in flops:
        register = re.sub(r"\$_\w+$", "", instance.lstrip("\\"))
        bit = re.fullmatch(r"(.*)\[(\d+)\]", register)
        if register in wires and wires[register] is None:
            golden.append(f"\\{register} ")
        elif bit and wires.get(bit.group(1)) and wires[bit.group(1)][0] <= int(bit.group(2)) <= wires[bit.group(1)][1]:
            golden.append(f"\\{bit.group(1)} [{bit.group(2)}]")
        else:
            unnamed.append(register)
            continue
        registers.append(register)
        inverted = re.search(r"\$_DFFE?_[PN][PN]1", instance) is not None
        candidate.append(("~" if inverted else "") + q_net.strip() + " ")

    # Spare flops have no RTL counterpart. They stay in the netlist as state
    # that the proof of every real register and output must show to be
    # without effect, and each must be one that the spare plan lists.
    spares = set()
    if args.spares:
        for line in open(args.spares):
            fields = line.split()
            if len(fields) >= 6 and not line.startswith("#") and re.fullmatch(r"sg13g2_\w*df\w+", fields[2]):
                spares.add(fields[1])
        if not spares:
            error(f"no spare flops in {args.spares}")
        found = spares & set(unnamed)
        if found != spares:
            error(f"{len(spares - found)} spare flops of {args.spares} are not in the netlist")
        unnamed = [name for name in unnamed if name not in spares]

    if unnamed or not registers or len(flops) != len(cells):
        error(f"{len(registers)} of {len(cells)} registers found in the reference ({', '.join(unnamed[:5])})")

    open(args.reference, "w").write(add_port(reference, args.top, golden))
    open(args.netlist, "w").write(add_port(netlist, args.top, candidate))
    open(args.registers, "w").write("".join(f"{index} {name}\n" for index, name in enumerate(registers)))
    print(f"{PREFIX}: {len(registers)} registers brought out as compare points, {len(spares)} spare flops left "
          f"without a reference")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def point_name(point, registers):
    match = re.fullmatch(r"observe\[(\d+)\]", point)
    if match and int(match.group(1)) < len(registers):
        return f"register {registers[int(match.group(1))]}"
    match = re.fullmatch(r"(.*)\$_\w+:data", point)
    if match:
        return f"register {match.group(1)} (next state)"
    return f"point {point}"


def signoff_names(path, registers):
    # Sign-off flattens an array of words, so product[154] is word 8, bit 10
    widths = {}
    for register in registers:
        match = re.fullmatch(r"(.*)\[(\d+)\]\[(\d+)\]", register)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(3)) + 1)

    try:
        lines = open(path).readlines()
    except OSError as problem:
        error(f"no list of sign-off's points ({problem})")
    names = []
    for line in lines:
        fields = line.split()
        if len(fields) != 3 or fields[:2] != ["undecided", "registers"]:
            error(f"unparsed line in {path}: {line.strip()}")
        name = fields[2]
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if name not in registers and match and match.group(1) in widths:
            word, bit = divmod(int(match.group(2)), widths[match.group(1)])
            name = f"{match.group(1)}[{word}][{bit}]"
        names.append(name)
    if not names:
        error(f"no points in {path}")
    return names


def verdict(args):
    try:
        registers = [line.split(maxsplit=1)[1].strip() for line in open(args.registers)]
        report = json.load(open(args.report))
        result, code = report["verdict"], report["exit_code"]
        comparison, counted = report["comparison"], report["counted"]
        seconds, threads = report["resources"]["wall_s"], report["resources"]["hardware_threads"]
    except (OSError, ValueError, KeyError, IndexError) as problem:
        error(f"no usable report or register list ({problem})")

    # Differences
    if result == "NOT-EQUIVALENT" and code == 1 == args.status:
        diagnosis = report.get("diagnosis", {})
        points = [entry["golden"] for entry in comparison.get("differences", [])]
        points += [entry["candidate"] for entry in diagnosis.get("failing", [])]
        if not points:
            error("not equivalent, and the report names no point")
        print(f"{PREFIX}: not equivalent: {report.get('why', '')}")
        for point in points:
            print(f"{PREFIX}: FAIL: {point_name(point, registers)} differs from the RTL")
        for suspect in diagnosis.get("suspects", []):
            print(f"{PREFIX}: suspect cell {suspect['cell']} ({suspect['type']}) on net {suspect['net']}")
        sys.exit(1)

    # No answer, such as the end of the budget
    if result != "EQUIVALENT" or code != 0 or args.status != 0:
        print(f"{PREFIX}: NO ANSWER: {result}, exit {code}: {report.get('why', '')}")
        sys.exit(2)

    # Proof
    open_points = sum(design["compare_points"]["open"] + design["compare_points"]["broken"]
                      for design in report["designs"])
    compared = comparison["compare_points_compared"]
    if open_points or compared != comparison["compare_points_comparable"] or counted["outputs_compared"] < len(registers):
        error(f"{compared} of {comparison['compare_points_comparable']} points compared, {open_points} open")
    outputs = counted["outputs_compared"] - len(registers)
    print(f"{PREFIX}: PASS: {len(registers)} registers, {outputs} outputs and {counted['box_pins_compared']} macro "
          f"pins equal to the RTL in every cycle ({compared} compare points, {seconds:.0f} s on {threads} threads)")

    if args.signoff_points:
        names = signoff_names(args.signoff_points, set(registers))
        missing = [name for name in names if name not in set(registers)]
        if missing:
            error(f"{len(missing)} of {len(names)} points of {args.signoff_points} are not compared: {', '.join(missing[:5])}")
        print(f"{PREFIX}: PASS: all {len(names)} points of {args.signoff_points} among them")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("observe")
    command.add_argument("--reference", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--registers", required=True)
    command.add_argument("--spares")
    command.set_defaults(run=observe)

    command = commands.add_parser("verdict")
    command.add_argument("--report", required=True)
    command.add_argument("--registers", required=True)
    command.add_argument("--status", type=int, required=True)
    command.add_argument("--signoff-points")
    command.set_defaults(run=verdict)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
