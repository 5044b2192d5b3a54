#!/usr/bin/env python3
import argparse
import re
import sys

JUNCTION_BASE = 1000000
COPY_NODE_BASE = 10000000
SCALE = {"F": 1e-15, "FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def fail(message):
    sys.exit(f"stitch_spef: {message}")


# NETLIST
def read_top(path):
    """Top ports with their directions and bits, and for each copy the top net of every port bit."""
    text = re.sub(r"//.*", "", open(path).read())
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module header in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"\b(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(2)):
        bits = [name] if msb == "" else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
        for bit in bits:
            ports[bit] = "I" if direction == "input" else "O"
    body = text[header.end():]
    copies = {}
    for cell, instance, connections in re.findall(r"\b(\w+)\s+(\w+)\s*\((\s*\..*?)\);", body, re.S):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\w*)\s*\)", connections):
            if net:
                pins[pin] = net
        copies[instance] = pins
    return header.group(1), ports, copies


# SPEF
class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.nets = []
        self.units = {}
        section = "header"
        net = None
        part = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                elif key == "*D_NET":
                    section = "nets"
                    net = {"name": words[1], "conn": [], "cap": [], "res": []}
                    part = None
                elif key == "*R_NET":
                    fail(f"{path} holds reduced nets, which are not joined")
                elif section == "header":
                    self.header.append(line.rstrip("\n"))
                    if key in ("*C_UNIT", "*R_UNIT"):
                        self.units[key] = float(words[1]) * SCALE[words[2].upper()]
                elif section == "names":
                    self.names[key] = words[1]
                elif section == "nets":
                    if key == "*CONN":
                        part = "conn"
                    elif key == "*CAP":
                        part = "cap"
                    elif key == "*RES":
                        part = "res"
                    elif key == "*END":
                        self.nets.append(net)
                        net = None
                        part = None
                    elif key.startswith("*") and not key.startswith("*P") and not key.startswith("*I"):
                        if part != "conn" or key not in ("*C", "*L", "*S", "*D"):
                            fail(f"{path}: line not understood: {line.strip()}")
                        net["conn"][-1].extend(words)
                    elif part in ("conn", "cap", "res"):
                        net[part].append(words)
                    else:
                        fail(f"{path}: line not understood: {line.strip()}")
        for key in ("*C_UNIT", "*R_UNIT"):
            if key not in self.units:
                fail(f"{path} has no {key}")

    def name(self, token):
        return self.names.get(token, token) if token.startswith("*") else token


def node_parts(spef, token):
    """A node as (name, suffix), where suffix is None for a port node."""
    if ":" in token:
        head, suffix = token.split(":", 1)
        return spef.name(head), suffix
    return spef.name(token), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--copy", action="append", required=True, metavar="INSTANCE=SPEF")
    parser.add_argument("--top-spef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design, top_ports, copies = read_top(args.netlist)
    spefs = {}
    for item in args.copy:
        instance, _, path = item.partition("=")
        if instance not in copies:
            fail(f"{args.netlist} has no instance {instance}")
        spefs[instance] = Spef(path)
    top = Spef(args.top_spef) if args.top_spef else None

    # Each copy's SPEF sets the units of the result.
    first = next(iter(spefs.values()))
    for spef in list(spefs.values()) + ([top] if top else []):
        if spef.units["*R_UNIT"] <= 0 or spef.units["*C_UNIT"] <= 0:
            fail(f"{spef.path} has units that cannot be scaled")

    # JUNCTIONS
    # The open timer keeps a SPEF read with -path on the nets inside its instance, so a net
    # that crosses a copy's edge would lose the copy's wire or the top's loads. Each copy's
    # port node becomes instead a node of the top net, numbered by the copy. Without the top's
    # own wire, the nodes of one net are one node: the top port, or an inner node between copies.
    routed_nets = {top.name(net["name"]) for net in top.nets} if top else set()
    order = sorted(spefs)

    def junction(instance, port):
        match = re.fullmatch(r"(\w+)(\[\d+\])?", port)
        if not match or match.group(1) not in copies[instance]:
            fail(f"port {port} of {instance} is not connected in {args.netlist}")
        net = copies[instance][match.group(1)] + (match.group(2) or "")
        if net in routed_nets:
            return net, f"{net}:{JUNCTION_BASE + order.index(instance)}"
        if net in top_ports:
            return net, net
        return net, f"{net}:{JUNCTION_BASE}"

    # The timer keeps a coupling capacitor only where one of its nodes belongs to the net
    # that lists it, so the inner nodes of a copy's port net are renamed onto the top net.
    boundary = {}
    for instance, spef in spefs.items():
        for net in spef.nets:
            ports = [words[1] for words in net["conn"] if words[0] == "*P"]
            if ports:
                boundary[(instance, spef.name(net["name"]))] = junction(instance, spef.name(ports[0]))[0]

    def copy_node(instance, spef, token):
        name, suffix = node_parts(spef, token)
        if suffix is None:
            return junction(instance, name)[1]
        if (instance, name) in boundary and suffix.isdigit():
            offset = COPY_NODE_BASE * (order.index(instance) + 1)
            return f"{boundary[(instance, name)]}:{offset + int(suffix)}"
        return f"{instance}/{name}:{suffix}"

    def top_node(token):
        name, suffix = node_parts(top, token)
        if suffix is None or suffix.isdigit():
            return token if suffix is None else f"{name}:{suffix}"
        if name not in spefs:
            fail(f"{top.path} names a pin of {name}, which is no copy of the block")
        return junction(name, suffix)[1]

    # MERGE
    merged = {}
    inner = []
    for instance, spef in spefs.items():
        c_scale = spef.units["*C_UNIT"] / first.units["*C_UNIT"]
        r_scale = spef.units["*R_UNIT"] / first.units["*R_UNIT"]
        for net in spef.nets:
            ports = [words[1] for words in net["conn"] if words[0] == "*P"]
            conn = [[words[0], copy_node(instance, spef, words[1])] + words[2:]
                    for words in net["conn"] if words[0] == "*I"]
            cap = [[copy_node(instance, spef, token) for token in words[1:-1]] + [float(words[-1]) * c_scale]
                   for words in net["cap"]]
            res = [[copy_node(instance, spef, words[1]), copy_node(instance, spef, words[2]),
                    float(words[3]) * r_scale] for words in net["res"]]
            if not ports:
                inner.append((f"{instance}/{spef.name(net['name'])}", conn, cap, res))
                continue
            top_net = {junction(instance, spef.name(port))[0] for port in ports}
            if len(top_net) != 1:
                fail(f"net {spef.name(net['name'])} of {instance} reaches more than one port")
            entry = merged.setdefault(top_net.pop(), {"conn": [], "cap": [], "res": []})
            entry["conn"] += conn
            entry["cap"] += cap
            entry["res"] += res
    if top:
        c_scale = top.units["*C_UNIT"] / first.units["*C_UNIT"]
        r_scale = top.units["*R_UNIT"] / first.units["*R_UNIT"]
        for net in top.nets:
            name = top.name(net["name"])
            entry = merged.setdefault(name, {"conn": [], "cap": [], "res": []})
            entry["cap"] += [[top_node(token) for token in words[1:-1]] + [float(words[-1]) * c_scale]
                             for words in net["cap"]]
            entry["res"] += [[top_node(words[1]), top_node(words[2]), float(words[3]) * r_scale]
                             for words in net["res"]]
    for instance in spefs:
        for net in copies[instance].values():
            for bit in [port for port in top_ports if port == net or port.startswith(net + "[")] or [net]:
                if bit not in merged:
                    fail(f"no parasitics for top net {bit}")

    # OUTPUT
    with open(args.out, "w") as channel:
        for line in first.header:
            channel.write((f'*DESIGN "{design}"' if line.startswith("*DESIGN ") else line) + "\n")
        channel.write("\n*PORTS\n")
        for port, direction in top_ports.items():
            channel.write(f"{port} {direction}\n")

        def write_net(name, conn, cap, res):
            total = sum(words[-1] for words in cap)
            channel.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            for words in conn:
                channel.write(" ".join(words) + "\n")
            channel.write("*CAP\n")
            for number, words in enumerate(cap, 1):
                channel.write(f"{number} {' '.join(words[:-1])} {words[-1]:.6g}\n")
            channel.write("*RES\n")
            for number, words in enumerate(res, 1):
                channel.write(f"{number} {words[0]} {words[1]} {words[2]:.6g}\n")
            channel.write("*END\n")

        for name, entry in merged.items():
            conn = ([["*P", name, top_ports[name]]] if name in top_ports else []) + entry["conn"]
            write_net(name, conn, entry["cap"], entry["res"])
        for name, conn, cap, res in inner:
            write_net(name, conn, cap, res)


if __name__ == "__main__":
    main()
