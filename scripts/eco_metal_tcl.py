#!/usr/bin/env python3
"""Writes the connections of a metal-only ECO for the layout script: the cells of the patch as
synthesis mapped them onto the spare cell types, the layout net behind each patch input, and
the register pin that each patch output takes."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from eco_metal_patch import Netlist  # noqa: E402

ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\w+)\s*=\s*(\\\S+|\w+|1'b[01])\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN"}


def tcl_list(items):
    return "{" + " ".join("{" + " ".join(str(field) for field in item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mapped", help="patch netlist mapped onto the spare cell types")
    parser.add_argument("record", help="patch.json of the patch")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.mapped)
    record = json.load(open(arguments.record))
    aliases = {target.lstrip("\\"): source.lstrip("\\") for target, source in ASSIGN.findall(open(arguments.mapped).read())}
    for port in netlist.inputs:
        if port not in record["inputs"]:
            sys.exit(f"eco_metal_tcl: input {port} of the mapped patch is not in the record")
    for port in record["outputs"]:
        if port not in netlist.outputs:
            sys.exit(f"eco_metal_tcl: output {port} is missing from the mapped patch")

    # Nets of the mapped patch: an input is the layout net behind it, an output the net that
    # the register pin will take, the rest new nets of the patch.
    def net_of(name):
        name = aliases.get(name, name)
        if name in record["inputs"]:
            return ("layout", "{" + " ".join(record["copies"][name]) + "}")
        if name in ("1'b0", "1'h0"):
            return ("low", "")
        if name in ("1'b1", "1'h1"):
            sys.exit("eco_metal_tcl: the patch needs a constant 1, which no spare tie gives")
        return ("new", name)

    cells = []
    pins = []
    for name, (master, connections) in sorted(netlist.cells.items()):
        cells.append((name, master))
        for pin, net in sorted(connections.items()):
            kind, layout_net = net_of(net)
            pins.append((name, pin, "output" if pin in OUTPUT_PINS else "input", kind, layout_net or net))
    outputs = []
    for port, (register, pin) in sorted(record["outputs"].items()):
        kind, net = net_of(port)
        if kind != "new":
            sys.exit(f"eco_metal_tcl: output {port} is not driven by a cell of the patch")
        outputs.append((net, register, pin))

    with open(arguments.out, "w") as file:
        file.write(f"# Written by scripts/eco_metal_tcl.py from {arguments.mapped}\n")
        file.write("set patch_cells " + tcl_list(cells) + "\n")
        file.write("set patch_pins " + tcl_list(pins) + "\n")
        file.write("set patch_outputs " + tcl_list(outputs) + "\n")
    print(f"patch mapped: {len(cells)} cells, {len(outputs)} register pins")


if __name__ == "__main__":
    main()
