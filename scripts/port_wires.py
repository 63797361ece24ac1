#!/usr/bin/env python3
"""Elmore delay of each input port's wire, from the port to its farthest load, read from a SPEF.

Prints one line a port that drives a load: the port name and the delay in ps. Stops on a
wire it cannot reduce to a tree from the port (a resistor loop, a load off the tree) and on
any line it cannot read.
"""
import argparse
import re
import sys
from collections import defaultdict

SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_nets(path):
    names = {}
    units = {}
    nets = []
    net = None
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                unit = words[2].upper()
                if unit not in SCALE:
                    raise Failure(f"{path}:{number}: unit {words[2]} not known")
                units[head] = float(words[1]) * SCALE[unit]
                continue
            if head == "*NAME_MAP":
                section = "names"
                continue
            if head == "*D_NET":
                net = {"name": words[1], "ports": [], "loads": [], "cap": defaultdict(float), "res": []}
                section = None
                continue
            if net is None:
                if section == "names" and len(words) == 2 and head.startswith("*"):
                    names[head] = words[1]
                elif head.startswith("*"):
                    section = None
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
                continue
            if head == "*END":
                if net["ports"]:
                    nets.append(net)
                net = None
                section = None
                continue
            if section == "*CONN" and head in ("*P", "*I") and len(words) >= 3:
                if head == "*P" and words[2] == "I":
                    net["ports"].append(words[1])
                elif words[2] == "I" or (head == "*P" and words[2] == "O"):
                    net["loads"].append(words[1])
            elif section == "*CAP" and len(words) == 3:
                net["cap"][words[1]] += float(words[2])
            elif section == "*RES" and len(words) == 4:
                net["res"].append((words[1], words[2], float(words[3])))
            elif section != "*CONN":
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    if "*C_UNIT" not in units or "*R_UNIT" not in units:
        raise Failure(f"{path}: no *C_UNIT or *R_UNIT line")
    return nets, names, units["*C_UNIT"] * units["*R_UNIT"] * 1e12


def farthest_load(net, scale):
    """Elmore delay in ps from the net's input port to its farthest load."""
    if len(net["ports"]) != 1:
        raise Failure(f"net {net['name']} has {len(net['ports'])} input ports")
    root = net["ports"][0]
    neighbours = defaultdict(list)
    for first, second, ohms in net["res"]:
        neighbours[first].append((second, ohms))
        neighbours[second].append((first, ohms))
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, ohms in neighbours[node]:
            if other == parent[node][0]:
                continue
            if other in parent:
                raise Failure(f"net {net['name']}: resistor loop at {other}")
            parent[other] = (node, ohms)
            order.append(other)
    below = defaultdict(float, net["cap"])
    for node in reversed(order[1:]):
        below[parent[node][0]] += below[node]
    delay = {root: 0.0}
    for node in order[1:]:
        upper, ohms = parent[node]
        delay[node] = delay[upper] + ohms * below[node] * scale
    if not net["res"]:
        return 0.0
    missing = [load for load in net["loads"] if load not in delay]
    if missing:
        raise Failure(f"net {net['name']}: load {missing[0]} is not on the wire from the port")
    return max((delay[load] for load in net["loads"]), default=0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    args = parser.parse_args()
    try:
        nets, names, scale = read_nets(args.spef)
        if not nets:
            raise Failure(f"{args.spef}: no net with an input port")
        rows = []
        for net in nets:
            if not net["loads"]:
                continue
            port = unescape(names.get(net["ports"][0], net["ports"][0]))
            rows.append((port, farthest_load(net, scale)))
    except (Failure, OSError, ValueError) as error:
        print(f"port_wires: {error}", file=sys.stderr)
        return 1
    for port, delay in sorted(rows):
        print(f"{port} {delay:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
