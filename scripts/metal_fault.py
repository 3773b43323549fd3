#!/usr/bin/env python3
# ============================================================================
# metal_fault.py : patched and broken DEFs for the spare check
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from chip_netlist import CheckError
from def_nets import Design, DefError, join_entry, split_entry
from metal_patch import check, cluster_label
from spare_layout import TIE_OUTPUTS


# The edits change the pins of a net and leave its wiring as it is, so the
# DEFs serve connection checks only and are never a layout
def pin_text(instance, pin):
    return f"( {instance} {pin} )"


def remove_pin(design, net, instance, pin):
    head, wiring = split_entry(design.nets.entries[net])
    head, count = re.subn(r"\s" + re.escape(pin_text(instance, pin)), "", head, count=1)
    if count != 1:
        raise CheckError(f"{pin_text(instance, pin)} not found in net {net}")
    design.nets.entries[net] = join_entry(head, wiring)


def add_pin(design, net, instance, pin):
    if net not in design.nets.entries:
        design.nets.entries[net] = f"    - {net} {pin_text(instance, pin)} + USE SIGNAL"
        return
    head, wiring = split_entry(design.nets.entries[net])
    head, count = re.subn(rf"(- {re.escape(net)})(\s|$)", rf"\1 {pin_text(instance, pin)}\2", head, count=1)
    if count != 1:
        raise CheckError(f"net {net} has no head line")
    design.nets.entries[net] = join_entry(head, wiring)


def move(design, layout_net, instance, pin, net):
    if layout_net == net:
        return
    if layout_net is not None:
        remove_pin(design, layout_net, instance, pin)
    add_pin(design, net, instance, pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="start layout")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--fanout-limit", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        faults, _, context = check(args)
        if faults:
            raise CheckError(f"{args.patch} fails its check: {faults[0]}")
        layout = context.layout
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)

        # The patch's connections
        design = Design(args.def_file)
        for (instance, pin), net in sorted(context.moves.items()):
            move(design, layout.net_of.get((instance, pin)), instance, pin, net)
        design.write(out / "patched.def")
        print(f"metal_fault: patched.def: {len(context.moves)} pins of {args.patch} moved")

        # A used spare input left floating
        instance = sorted(context.used)[0]
        macro = context.macros[layout.components[instance].master]
        pin = macro.inputs()[0]
        net = context.moves[(instance, pin)]
        floating = Design(out / "patched.def")
        remove_pin(floating, net, instance, pin)
        floating.write(out / "input_floating.def")
        (out / "input_floating.expect").write_text(f"spare_check: FAIL: used spare {instance} input {pin} "
                                                   f"is unconnected\n")
        print(f"metal_fault: input_floating.def: {instance} {pin} taken off net {net}")

        # An unused input on a tie of another cluster
        tied = []
        for instance in sorted(context.used):
            pins = context.macros[layout.components[instance].master].inputs()
            drivers = {pin: layout.driver(context.moves[(instance, pin)]) for pin in pins}
            tied += [(instance, pin) for pin, driver in drivers.items()
                     if driver and layout.master(driver[0]) in TIE_OUTPUTS]
        if not tied:
            raise CheckError(f"no used spare of {args.patch} has a tied input")
        instance, pin = tied[0]
        own = cluster_label(instance)
        other = next(net for net in sorted(layout.nets)
                     if re.fullmatch(r"spare_c\d+_(?:lo_\d+|hi)", net) and cluster_label(net) != own)
        foreign = Design(out / "patched.def")
        move(foreign, context.moves[(instance, pin)], instance, pin, other)
        foreign.write(out / "tie_other.def")
        (out / "tie_other.expect").write_text(f"spare_check: FAIL: used spare {instance} input {pin} is on "
                                              f"tie net {other} of {layout.driver(other)[0]}, not on a tie cell "
                                              f"of {own}\n")
        print(f"metal_fault: tie_other.def: {instance} {pin} moved to {other}")
    except (CheckError, DefError) as error:
        print(f"metal_fault: cannot run: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
