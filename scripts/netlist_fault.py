#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py : netlist copy with one gate swapped for its dual
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

DUALS = {"sg13g2_nand2_1": "sg13g2_nor2_1", "sg13g2_nor2_1": "sg13g2_nand2_1"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "wire", "assign"}


def fail(message):
    print(f"netlist_fault: {message}")
    sys.exit(1)


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance.lstrip("\\"))


def word_name(register):
    return re.sub(r"\[\d+\]$", "", register)


def read_liberty(paths):
    outputs = defaultdict(set)
    sequential = set()
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                continue
            if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                sequential.add(cell)
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    if not outputs:
        fail("no cells in the Liberty files")
    return outputs, sequential


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    outputs, sequential = read_liberty(args.liberty)
    text = open(args.netlist).read()

    # ------------------------------------------------------------------------
    # Cells, drivers and loads
    # ------------------------------------------------------------------------

    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell not in KEYWORDS:
            instances[name] = (cell, match.start(1), dict(PIN.findall(body)))

    driver = {}
    loads = defaultdict(list)
    for name, (cell, _, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = name
            else:
                loads[net].append(name)

    def is_logic(name):
        cell = instances[name][0]
        return cell in outputs and cell not in sequential

    def output_nets(name):
        cell, _, pins = instances[name]
        return [net for pin, net in pins.items() if pin in outputs[cell]]

    def input_nets(name):
        cell, _, pins = instances[name]
        return [net for pin, net in pins.items() if pin not in outputs[cell]]

    # ------------------------------------------------------------------------
    # Input cone of the register
    # ------------------------------------------------------------------------

    target = [name for name in instances if register_name(name) == args.register]
    if len(target) != 1:
        fail(f"{len(target)} registers named {args.register}")
    word = word_name(args.register)

    cone = set()
    todo = [instances[target[0]][2]["D"]]
    while todo:
        name = driver.get(todo.pop())
        if name is None or name in cone or not is_logic(name):
            continue
        cone.add(name)
        todo += input_nets(name)

    # ------------------------------------------------------------------------
    # Gate whose every path ends in the same word
    # ------------------------------------------------------------------------

    def reached(start):
        seen, found = set(), set()
        todo = output_nets(start)
        while todo:
            for name in loads[todo.pop()]:
                if name in seen:
                    continue
                seen.add(name)
                if is_logic(name):
                    todo += output_nets(name)
                elif instances[name][0] in sequential:
                    found.add(register_name(name))
                else:
                    found.add(name)
        return found

    choices = []
    for name in sorted(cone):
        if instances[name][0] in DUALS:
            registers = reached(name)
            if registers and all(word_name(register) == word for register in registers):
                choices.append((len(registers), name))
    if not choices:
        fail(f"no NAND2 or NOR2 gate of the cone of {args.register} feeds {word} alone")

    # Of those, the gate that reaches the most bits of the word
    bits, chosen = max(choices)
    cell, offset, _ = instances[chosen]
    open(args.output, "w").write(text[:offset] + DUALS[cell] + text[offset + len(cell):])

    print(f"netlist_fault: {len(cone)} cells in the cone of {args.register}, "
          f"{len(choices)} NAND2 or NOR2 gates of them feed {word} alone")
    print(f"netlist_fault: {chosen} changed from {cell} to {DUALS[cell]}, reaching {bits} bits of {word}")
    print(f"netlist_fault: written {args.output}")


if __name__ == "__main__":
    main()
