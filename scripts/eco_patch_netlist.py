#!/usr/bin/env python3
# ============================================================================
# eco_patch_netlist.py : frozen netlist with an ECO plan applied
# ============================================================================

import argparse
import re
import sys

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_$]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                      re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
WIRE = re.compile(r"^[ \t]*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)", re.M)


class PlanError(Exception):
    pass


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def verilog(name):
    if name in ("1'b0", "1'b1") or SIMPLE_NAME.fullmatch(name):
        return name
    return "\\" + name + " "


def read_plan(path):
    plan = {"register": {}, "cell": {}, "pins": {}, "rewire": []}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind in ("register", "cell") and len(words) >= 3:
            plan[kind][words[1]] = words[2]
        elif kind == "drive" and len(words) == 4:
            plan["pins"].setdefault(words[1], []).append((words[2], ["new", words[3]]))
        elif kind == "connect" and len(words) >= 5:
            plan["pins"].setdefault(words[1], []).append((words[2], words[3:]))
        elif kind == "rewire" and len(words) >= 7:
            plan["rewire"].append((words[1], words[2], words[3:5], words[5:]))
        else:
            raise PlanError(f"{path}:{number}: unknown line: {line.strip()}")
    return plan


def main():
    parser = argparse.ArgumentParser(description="Writes the frozen netlist with an ECO plan applied")
    parser.add_argument("--old", required=True, help="netlist of the frozen layout")
    parser.add_argument("--plan", required=True, help="the plan that eco_plan.py wrote")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", metavar="INSTANCE/PIN=NET",
                        help="test only: a rewired pin reads this new net instead, which a proof must reject")
    args = parser.parse_args()

    try:
        text = open(args.old).read()
        plan = read_plan(args.plan)

        instances = {}
        for match in INSTANCE.finditer(text):
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
            instances[plain(match.group(2))] = (match, pins)
        names = set(instances) | {plain(name) for name in WIRE.findall(text)}

        def fresh(name):
            """A new name, with a prefix where the frozen netlist has it."""
            candidate = name
            while candidate in names:
                candidate = "eco_" + candidate
            return candidate

        new_names = {}

        def new_net(name):
            if name not in new_names:
                new_names[name] = fresh(name)
                names.add(new_names[name])
            return new_names[name]

        def source(words, where):
            kind = words[0]
            if kind == "new" and len(words) == 2:
                return new_net(words[1])
            if kind == "pin" and len(words) == 4:
                driver, pin, net = words[1:]
                if driver not in instances or instances[driver][1].get(pin) != net:
                    raise PlanError(f"{where}: {driver}/{pin} does not drive {net} in {args.old}")
                return net
            if kind == "port" and len(words) == 2:
                return words[1]
            if kind == "constant" and len(words) == 2 and words[1] in ("1'b0", "1'b1"):
                return words[1]
            raise PlanError(f"{where}: unknown source {' '.join(words)}")

        corrupt = None
        if args.corrupt:
            point, net = args.corrupt.split("=")
            corrupt = (tuple(point.rsplit("/", 1)), net)
            if not any((name, pin) == corrupt[0] for name, pin, _, _ in plan["rewire"]):
                raise PlanError(f"no rewire at {point} to corrupt")

        # New registers and gates
        added = []
        for name, cell in list(plan["register"].items()) + list(plan["cell"].items()):
            if name not in plan["pins"]:
                raise PlanError(f"{name} has no connections in the plan")
            instance = fresh(name)
            names.add(instance)
            connections = [f".{pin}({verilog(source(words, name))})" for pin, words in plan["pins"][name]]
            added.append(f" {cell} {verilog(instance)} ({', '.join(connections)});")

        # Rewired pins of frozen cells, edited from the end of the text so
        # that earlier positions stay valid
        edits = []
        for name, pin, reads, words in plan["rewire"]:
            if name not in instances:
                raise PlanError(f"rewire of {name}, which {args.old} lacks")
            match, pins = instances[name]
            if pin not in pins:
                raise PlanError(f"rewire of {name}/{pin}, which is not connected in {args.old}")
            if reads[0] == "port":
                if pins[pin] != reads[1]:
                    raise PlanError(f"{name}/{pin} does not read port {reads[1]} in {args.old}")
            else:
                driver, driver_pin = reads
                if driver not in instances or instances[driver][1].get(driver_pin) != pins[pin]:
                    raise PlanError(f"{name}/{pin} does not read {driver}/{driver_pin} in {args.old}")
            if corrupt and (name, pin) == corrupt[0]:
                words = ["new", corrupt[1]]
            net = verilog(source(words, f"rewire {name}/{pin}"))
            block = match.group(0)
            changed, count = re.subn(r"\." + re.escape(pin) + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)",
                                     lambda _: f".{pin}({net})", block)
            if count != 1:
                raise PlanError(f"{name}/{pin} found {count} times")
            edits.append((match.start(), match.end(), changed))
        for start, end, changed in sorted(edits, reverse=True):
            text = text[:start] + changed + text[end:]

        declarations = "".join(f" wire {verilog(net)};\n" for net in sorted(new_names.values()))
        first_wire = re.search(r"^[ \t]*wire\b", text, re.M)
        end = text.rindex("endmodule")
        if first_wire is None or first_wire.start() > end:
            raise PlanError(f"no wire declaration in {args.old}")
        text = text[:first_wire.start()] + declarations + text[first_wire.start():end] + \
            "\n".join(added) + "\n" + text[end:]
    except (PlanError, OSError, ValueError) as error:
        print(f"eco_patch_netlist: FAIL: {error}")
        sys.exit(1)

    open(args.out, "w").write(text)
    print(f"eco_patch_netlist: {len(plan['register'])} registers and {len(plan['cell'])} gates added, "
          f"{len(plan['rewire'])} pins rewired, {len(new_names)} new nets")


if __name__ == "__main__":
    main()
