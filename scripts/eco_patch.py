#!/usr/bin/env python3
"""Writes the functional ECO patch: the cells of one unit, cut out of the synthesized netlist
of the changed RTL, with the connections the layout script needs to place them in the
released layout. Each boundary net is named by the register behind it and its polarity,
since register names are kept in every netlist and other names are not."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
REGISTER = re.compile(r"^(DFF|SDF)")


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    cells = {}
    for match in INSTANCE.finditer(open(path).read()):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(body) if net.strip()})
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def tcl_list(items):
    return "{" + " ".join("{" + " ".join(str(field) for field in item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist of the changed RTL")
    parser.add_argument("--unit", required=True, help="path prefix of the new unit, such as u_demux.u_check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist)
    prefix = args.unit + "."
    patch = {name: cell for name, cell in cells.items() if name.startswith(prefix)}
    if not patch:
        sys.exit(f"no cell of {args.unit} in {args.netlist}")

    # BOUNDARY
    # Each input from outside is traced back to a register, a port, a tie or the clock. Cells on
    # the way, such as the inverters after a register's QN, are copied into the patch, so no
    # released net but those sources gains a load from outside its own logic.
    ports = {net for net in loads if net not in drivers}
    inputs = []
    ties = []
    clocks = set()
    port_inputs = []
    copied = {}
    work = [name for name in patch]
    seen = set()
    while work:
        name = work.pop()
        for pin, net in patch[name][1].items():
            if pin in OUTPUT_PINS or net in seen:
                continue
            if net in drivers and drivers[net][0] in patch:
                continue
            seen.add(net)
            if pin == "CLK":
                clocks.add(net)
                continue
            if net not in drivers:
                if net in ports:
                    port_inputs.append((net,))
                    continue
                sys.exit(f"net {net} of the patch has no driver")
            source, source_pin = drivers[net]
            master = cells[source][0]
            if master.startswith("TIELO") or master.startswith("TIEHI"):
                ties.append((net, master[:5]))
            elif REGISTER.match(master):
                inputs.append((net, source, source_pin))
            else:
                copy = f"{args.unit}.boundary_{len(copied)}"
                copied[source] = copy
                patch[copy] = cells[source]
                work.append(copy)

    internal = {net for name, (master, pins) in patch.items() for pin, net in pins.items() if pin in OUTPUT_PINS}

    # Released registers whose pins the unit now drives. Copies at the boundary drive only the
    # unit's own cells.
    unit_nets = {net for name, (master, pins) in patch.items() if name not in copied.values()
                 for pin, net in pins.items() if pin in OUTPUT_PINS}
    outputs = []
    for net in sorted(unit_nets):
        for name, pin in loads.get(net, []):
            if name in patch or name in copied:
                continue
            if not REGISTER.match(cells[name][0]):
                continue
            outputs.append((name, pin, net))

    registers = sorted(name for name, (master, pins) in patch.items() if REGISTER.match(master))
    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/eco_patch.py from {args.netlist}, unit {args.unit}\n")
        out.write(f"set patch_unit {args.unit}\n")
        out.write("set patch_cells " + tcl_list(sorted((name, master) for name, (master, pins) in patch.items())) + "\n")
        out.write("set patch_pins " + tcl_list(sorted((name, pin, net) for name, (master, pins) in patch.items()
                                                      for pin, net in pins.items())) + "\n")
        out.write("set patch_internal " + tcl_list(sorted((net,) for net in internal)) + "\n")
        out.write("set patch_inputs " + tcl_list(inputs) + "\n")
        out.write("set patch_ties " + tcl_list(ties) + "\n")
        out.write("set patch_ports " + tcl_list(port_inputs) + "\n")
        out.write("set patch_clocks " + tcl_list(sorted((net,) for net in clocks)) + "\n")
        out.write("set patch_outputs " + tcl_list(outputs) + "\n")
        out.write("set patch_registers " + tcl_list((name,) for name in registers) + "\n")
    print(f"patch {args.unit}: {len(patch)} cells, {len(registers)} registers, {len(internal)} nets, "
          f"{len(inputs)} register inputs, {len(port_inputs)} ports, {len(ties)} ties, {len(clocks)} clocks, "
          f"{len(outputs)} released pins, {len(copied)} cells copied at the boundary")


if __name__ == "__main__":
    main()
