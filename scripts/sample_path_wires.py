#!/usr/bin/env python3
# ============================================================================
# sample_path_wires.py : wire length and power of the sample path
# ============================================================================

import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from chip_netlist import CheckError, Netlist, read_liberty  # noqa: E402
from layout_draw import LayoutError, outline, read_def, read_lef_macros, unescape  # noqa: E402
from power_table import Design, read_instances  # noqa: E402

# Cells that carry a signal on unchanged: repair and hold buffers
PASS_CELLS = ("sg13g2_buf_", "sg13g2_dlygate")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reports", required=True, help="folder of the power check with TEST.instances.rpt")
    parser.add_argument("--workloads", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[], metavar="PORT=VALUE")
    args = parser.parse_args()

    try:
        rows = measure(args)
    except (CheckError, LayoutError, OSError) as error:
        print(f"sample_path_wires: cannot run: {error}")
        return 1
    print(f"# sample path wires of {args.def_file}")
    print("# wire: half-perimeter of the centres of the cells on each net, summed, in um")
    print("# power: switching power of the nets and the whole power of the cells in between, in mW")
    print(f"{'path':24s} {'nets':>5s} {'cells':>5s} {'wire':>9s} " + " ".join(f"{test:>12s}" for test in args.workloads))
    for name, nets, cells, wire, power in rows:
        print(f"{name:24s} {nets:5d} {cells:5d} {wire:9.0f} " + " ".join(f"{value:12.4f}" for value in power))
    print("# end")
    return 0


def measure(args):
    netlist = Netlist(args.netlist)
    liberty = read_liberty(args.liberty)
    constants = {}
    for item in args.constants:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"constant {item} is not PORT=0 or PORT=1")
        constants[port] = int(value)
    design = Design(netlist, liberty, constants, "RM_IHPSG13_.*")
    macros = read_lef_macros(args.lef)
    layout = read_def(args.def_file)
    power = {test: read_instances(Path(args.reports) / f"{test}.instances.rpt") for test in args.workloads}

    centres = {}
    for name, component in layout["components"].items():
        box = outline(component, macros)
        centres[unescape(name)] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    drivers = {}
    loads = collections.defaultdict(list)
    for name, instance in netlist.instances.items():
        cell = liberty.get(instance.cell)
        if cell is None:
            continue
        for pin, net in instance.pins.items():
            direction = cell.pins.get(pin)
            if direction == "output":
                drivers[net] = name
            elif direction == "input":
                loads[net].append(name)

    def wire(nets):
        total = 0.0
        for net in nets:
            cells = [drivers[net]] + loads[net] if net in drivers else loads[net]
            points = []
            for cell in cells:
                if cell not in centres:
                    raise CheckError(f"cell {cell} of net {net} is not in the layout")
                points.append(centres[cell])
            if len(points) > 1:
                xs, ys = zip(*points)
                total += max(xs) - min(xs) + max(ys) - min(ys)
        return total

    def figures(name, nets, cells, start_drivers):
        if not nets:
            raise CheckError(f"{name}: no net found")
        values = []
        for test in args.workloads:
            figures = power[test]
            total = 0.0
            for cell in cells:
                if cell not in figures:
                    raise CheckError(f"{test}: no power figure of {cell}")
                total += sum(figures[cell])
            for cell in start_drivers:
                if cell not in figures:
                    raise CheckError(f"{test}: no power figure of {cell}")
                total += figures[cell][1]
            values.append(1e3 * total)
        return (name, len(nets), len(cells), wire(nets), values)

    def forward(nets):
        """Nets and pass cells from the given nets through buffers to real loads."""
        found, cells = [], []
        queue = collections.deque(nets)
        while queue:
            net = queue.popleft()
            found.append(net)
            for load in loads[net]:
                if netlist.instances[load].cell.startswith(PASS_CELLS):
                    cells.append(load)
                    queue.extend(net for pin, net in netlist.instances[load].pins.items()
                                 if liberty[netlist.instances[load].cell].pins.get(pin) == "output")
        return found, cells

    def pad_net(port):
        pad = netlist.instances.get(f"u_pad_{port}.u_cell")
        if pad is None:
            raise CheckError(f"no pad of {port}")
        nets = [net for pin, net in pad.pins.items() if pin == "p2c"]
        if not nets:
            raise CheckError(f"pad of {port} has no p2c net")
        return nets[0]

    rows = []

    # Clocks from the pad to the first gate
    for port in ("smp_clk", "clk"):
        branch = f"{port}, before any gate"
        tree = sorted(name for name in design.kind
                      if design.kind[name] == "clock tree" and design.branch(name) == branch)
        if not tree:
            raise CheckError(f"no clock tree cell of {branch}")
        tree_nets = sorted({net for name in tree for pin, net in netlist.instances[name].pins.items()
                            if liberty[netlist.instances[name].cell].pins.get(pin) == "output"})
        rows.append(figures(f"{port} pad net", [pad_net(port)], [], []))
        rows.append(figures(f"{port} tree", tree_nets, tree, []))

    # Sample data from the pads to the capture flops, with hold buffers
    nets, cells = forward([pad_net(f"smp_data{bit}") for bit in range(8)])
    rows.append(figures("smp_data[7:0]", nets, cells, []))

    # FIFO read word from its registers to their loads
    registers = sorted(name for name in netlist.instances
                       if name.startswith("u_core.u_sample_fifo.f0_") and design.kind[name] == "registers")
    if not registers:
        raise CheckError("no FIFO read word register u_core.u_sample_fifo.f0_*")
    outputs = [net for name in registers for pin, net in netlist.instances[name].pins.items()
               if liberty[netlist.instances[name].cell].pins.get(pin) == "output"]
    nets, cells = forward(outputs)
    rows.append(figures(f"fifo f0 word ({len(registers)} flops)", nets, cells, registers))
    return rows


if __name__ == "__main__":
    sys.exit(main())
