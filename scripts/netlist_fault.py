#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py : netlist copy with one gate swapped for its dual
# ============================================================================

# The gate is chosen so that the fault is shown to reach the word from a
# state that the chip reaches after reset: the word's input cone is evaluated
# on the good and on the faulted netlist, with the registers that
# --held-at-reset names at their reset value and the other registers of the
# cone free, and only gates for which some of those values give the word
# another value are taken. Of them, a gate that changes the word with every
# register of the cone at its reset value is taken first, since the word
# then differs at its first load after reset whatever the samples are; then
# the gate that changes the word for the most values, then the one that
# reaches the most bits, then the first by name, so that the choice depends
# on the netlist alone.

import argparse
import random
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
    functions = {}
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
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[(cell, pin)] = match.group(1)
    if not outputs:
        fail("no cells in the Liberty files")
    return outputs, sequential, functions


# A Liberty function as a Python expression on bit-parallel integers
def python_function(function):
    if not re.fullmatch(r"[\w\s!*+^()']*", function) or "'" in function:
        return None
    return re.sub(r"\s+", " ", function.replace("!", "~").replace("*", "&").replace("+", "|"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--held-at-reset", default=r"^u_core\.u_register_bank\.",
                        help="registers of the cone that keep their reset value (the configuration)")
    parser.add_argument("--patterns", type=int, default=4096,
                        help="values of the free registers tried, all of them where there are fewer")
    args = parser.parse_args()

    outputs, sequential, functions = read_liberty(args.liberty)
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

    candidates = []
    for name in sorted(cone):
        if instances[name][0] in DUALS:
            registers = reached(name)
            if registers and all(word_name(register) == word for register in registers):
                candidates.append((name, len(registers)))
    if not candidates:
        fail(f"no NAND2 or NOR2 gate of the cone of {args.register} feeds {word} alone")

    # ------------------------------------------------------------------------
    # The word's cone, evaluated from the registers that it reads
    # ------------------------------------------------------------------------

    targets = [name for name in instances if word_name(register_name(name)) == word]
    logic, leaves = set(), set()
    todo = [instances[name][2]["D"] for name in targets]
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        name = driver.get(net)
        if name is not None and is_logic(name):
            logic.add(name)
            todo += input_nets(name)
        else:
            leaves.add(net)

    # Every flip-flop of the kit that the flow uses is cleared by its reset,
    # and a register that resets to 1 is held inverted, so each held register
    # reads 0 after reset
    held, free = [], []
    for net in sorted(leaves):
        name = driver.get(net)
        if name is None or instances[name][0] not in sequential:
            fail(f"the cone of {word} reads {net}, which no register drives")
        if re.search(args.held_at_reset, register_name(name)):
            if not re.search(r"dfrb", instances[name][0]):
                fail(f"{register_name(name)} ({instances[name][0]}) does not read 0 after reset")
            held.append(net)
        else:
            free.append(net)
    if not free:
        fail(f"the cone of {word} reads no register that is free after reset")

    # Free values: all of them for up to 12 registers, else a fixed draw
    if len(free) <= 12:
        count = 1 << len(free)
        values = {net: sum(1 << k for k in range(count) if k >> bit & 1) for bit, net in enumerate(free)}
    else:
        count = args.patterns
        draw = random.Random(len(free))
        values = {net: draw.getrandbits(count) for net in free}
    # The first value is the reset value of every free register as well
    values = {net: value & ~1 for net, value in values.items()}
    mask = (1 << count) - 1
    values.update({net: 0 for net in held})

    order, placed = [], set()
    for start in sorted(logic):
        stack = [(start, False)]
        while stack:
            name, ready = stack.pop()
            if ready:
                if name not in placed:
                    placed.add(name)
                    order.append(name)
                continue
            if name in placed:
                continue
            stack.append((name, True))
            stack += [(driver[net], False) for net in input_nets(name) if driver.get(net) in logic
                      and driver[net] not in placed]

    compiled = {}
    for name in order:
        for cell in {instances[name][0], DUALS.get(instances[name][0])} - {None}:
            for pin in outputs[cell]:
                if (cell, pin) not in compiled:
                    expression = python_function(functions.get((cell, pin), ""))
                    if expression is None:
                        fail(f"no function of {cell} pin {pin} in the Liberty files")
                    compiled[(cell, pin)] = compile(expression, f"{cell}.{pin}", "eval")

    def evaluate(fault=None):
        value = dict(values)
        for name in order:
            cell, _, pins = instances[name]
            inputs = {pin: value[net] for pin, net in pins.items() if pin not in outputs[cell]}
            for pin in outputs[cell]:
                if pin in pins:
                    model = DUALS[cell] if name == fault else cell
                    value[pins[pin]] = eval(compiled[(model, pin)], {}, inputs) & mask
        return [value[instances[target][2]["D"]] for target in targets]

    good = evaluate()
    choices = []
    for index, (name, bits) in enumerate(candidates):
        differs = 0
        for before, after in zip(good, evaluate(name)):
            differs |= before ^ after
        shown = bin(differs).count("1")
        if shown:
            choices.append((differs & 1, shown, bits, -index, name, differs))
    if not choices:
        fail(f"no NAND2 or NOR2 gate that feeds {word} alone changes it with {', '.join(sorted({register_name(driver[net]) for net in held}))} at reset")

    # ------------------------------------------------------------------------
    # Chosen gate
    # ------------------------------------------------------------------------

    at_reset, shown, bits, _, chosen, differs = max(choices)
    witness = (differs & -differs).bit_length() - 1
    setting = ", ".join(f"{register_name(driver[net])}={values[net] >> witness & 1}" for net in free)
    cell, offset, _ = instances[chosen]
    open(args.output, "w").write(text[:offset] + DUALS[cell] + text[offset + len(cell):])

    print(f"netlist_fault: {len(cone)} cells in the cone of {args.register}, "
          f"{len(candidates)} NAND2 or NOR2 gates of them feed {word} alone")
    print(f"netlist_fault: the cone of {word} reads {len(held)} registers held at reset and {len(free)} free; "
          f"{len(choices)} of the gates change {word} for some of {count} values of the free ones")
    print(f"netlist_fault: {chosen} changed from {cell} to {DUALS[cell]}, reaching {bits} bits of {word}, "
          f"changing it for {shown} of {count} values")
    if at_reset:
        print(f"netlist_fault: it changes {word} with every register of the cone at its reset value, "
              f"so at the first load of {word} after reset")
    else:
        print(f"netlist_fault: one of them, with the held registers at reset: {setting}")
    print(f"netlist_fault: written {args.output}")


if __name__ == "__main__":
    main()
