#!/usr/bin/env python3
# ============================================================================
# spef_nets.py : parasitics of chosen nets across SPEF files
# ============================================================================

import argparse
import sys

TOOL = "spef_nets"
UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    print(f"{TOOL}: cannot run: {message}")
    sys.exit(2)


# The sign-off extraction escapes the dots and brackets of hierarchical
# names and the router's SPEF does not, so names are compared unescaped
def plain(name):
    return name.replace("\\", "")


class Spef:
    def __init__(self, path, wanted):
        self.path = path
        self.names = {}
        self.owner = {}
        self.net_names = set()
        self.nets = {}
        self.read(wanted)

    def name(self, token):
        if not token.startswith("*"):
            return plain(token)
        index, _, pin = token[1:].partition(":")
        if index not in self.names:
            fail(f"{self.path}: {token} is not in the name map")
        return self.names[index] + (":" + pin if pin else "")

    def read(self, wanted):
        try:
            handle = open(self.path)
        except OSError as error:
            fail(f"cannot read {self.path}: {error.strerror}")
        cap_scale, res_scale = None, None
        section, net, record = None, None, None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head in ("*C_UNIT", "*R_UNIT"):
                    unit = words[2].upper()
                    if unit not in UNITS:
                        fail(f"{self.path}: unit {words[2]}")
                    if head == "*C_UNIT":
                        cap_scale = float(words[1]) * UNITS[unit]
                    else:
                        res_scale = float(words[1]) * UNITS[unit]
                elif head == "*NAME_MAP":
                    section = "map"
                elif head == "*D_NET":
                    if cap_scale is None or res_scale is None:
                        fail(f"{self.path}: a net comes before *C_UNIT and *R_UNIT")
                    net = self.name(words[1])
                    self.net_names.add(net)
                    record = None
                    if net in wanted:
                        record = {"total": float(words[2]) * cap_scale, "ground": 0.0, "pairs": [],
                                  "coupling": {}, "res": 0.0, "resistors": 0, "pins": []}
                        self.nets[net] = record
                    section = "net"
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head[1:].lower()
                elif head == "*END":
                    section, net, record = None, None, None
                elif section == "map" and head.startswith("*") and len(words) == 2:
                    self.names[head[1:]] = plain(words[1])
                elif section == "conn" and head in ("*I", "*P"):
                    pin = self.name(words[1])
                    self.owner[pin] = net
                    if record is not None:
                        record["pins"].append(pin)
                elif section == "cap" and record is not None:
                    if len(words) == 3:
                        record["ground"] += float(words[2]) * cap_scale
                    elif len(words) == 4:
                        record["pairs"].append((self.name(words[1]), self.name(words[2]), float(words[3]) * cap_scale))
                    else:
                        fail(f"{self.path}: unparsed cap line: {line.strip()}")
                elif section == "res" and record is not None:
                    if len(words) != 4:
                        fail(f"{self.path}: unparsed resistor line: {line.strip()}")
                    record["res"] += float(words[3]) * res_scale
                    record["resistors"] += 1
        if not self.net_names:
            fail(f"{self.path} has no nets")
        for net, record in self.nets.items():
            for first, second, value in record.pop("pairs"):
                partner = self.node_net(second) if self.node_net(first) == net else self.node_net(first)
                record["coupling"][partner] = record["coupling"].get(partner, 0.0) + value

    def node_net(self, node):
        """The net of a node: an instance pin, a port or a net's own numbered node."""
        if node in self.owner:
            return self.owner[node]
        base = node.rpartition(":")[0]
        return base if base in self.net_names else "node " + node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", action="append", required=True, help="net name, repeatable")
    parser.add_argument("--partners", type=int, default=6, help="coupling partners listed per net, largest change first")
    parser.add_argument("spefs", nargs="+", help="LABEL=SPEF, oldest first")
    args = parser.parse_args()

    wanted = {plain(net) for net in args.net}
    labels, files = [], []
    for item in args.spefs:
        label, _, path = item.partition("=")
        if not path:
            fail(f"{item} is not LABEL=SPEF")
        labels.append(label)
        files.append(Spef(path, wanted))

    print(f"# spef_nets {' '.join(labels)}, fF and ohm")
    missing = []
    for net in sorted(wanted, key=[plain(name) for name in args.net].index):
        records = [spef.nets.get(net) for spef in files]
        absent = [label for label, record in zip(labels, records) if record is None]
        if absent:
            missing.append(f"{net} ({' '.join(absent)})")
            continue
        partners = set().union(*(r["coupling"] for r in records))
        moves = sorted(partners, key=lambda p: (-abs(records[-1]["coupling"].get(p, 0.0) - records[0]["coupling"].get(p, 0.0)), p))
        moves = moves[:args.partners]
        width = max([30] + [len("to " + partner) for partner in moves])
        print(f"net {net}")
        print(f"  {'figure':{width}} " + " ".join(f"{label:>9}" for label in labels))
        rows = [("total", [r["total"] for r in records]),
                ("ground", [r["ground"] for r in records]),
                ("coupling", [sum(r["coupling"].values()) for r in records]),
                ("resistance", [r["res"] for r in records])]
        for name, values in rows:
            print(f"  {name:{width}} " + " ".join(f"{value:9.3f}" for value in values))
        print(f"  {'resistors, pins':{width}} " + " ".join(f"{r['resistors']:4d} {len(r['pins']):4d}" for r in records))
        for pin in sorted(set(records[-1]["pins"]) - set(records[0]["pins"])):
            print(f"  pin added  {pin}")
        for pin in sorted(set(records[0]["pins"]) - set(records[-1]["pins"])):
            print(f"  pin gone   {pin}")
        for partner in moves:
            print(f"  {'to ' + partner:{width}} " + " ".join(f"{r['coupling'].get(partner, 0.0):9.3f}" for r in records))
    print("# end")
    if missing:
        fail(f"not in every SPEF: {', '.join(missing)}")


if __name__ == "__main__":
    main()
