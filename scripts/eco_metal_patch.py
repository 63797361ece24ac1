#!/usr/bin/env python3
"""Finds the logic that a metal-only ECO must add to a routed layout: the registers and ports
whose next value differs between the layout's netlist and the synthesized netlist of the
changed RTL, and the gates of the new netlist that compute it from signals the layout already
has. Signals are matched by their values over random register states and inputs, and the
match is proved later by sign-off's equivalence check of the patched layout. The logic is
written as a Verilog module for synthesis onto the spare cells."""

import argparse
import glob
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "tests", "scan"))
from cell_models import read_cells  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "reg"}
WIDTH = 4096


def clean(name):
    return name.strip().lstrip("\\").strip()


# NETLISTS
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.inputs = []
        self.outputs = []
        for kind, high, low, name in PORT.findall(text):
            name = clean(name)
            bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.cells = {}
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            pins = {}
            for pin, net in PIN.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            if pins:
                self.cells[clean(name)] = (master, pins)


# CELL FUNCTIONS
# Liberty's operators as Python's on integers that hold one bit a pattern; a blank between two
# operands is an AND.
def python_expression(function):
    expression = function.strip()
    expression = re.sub(r"(?<=[\w)])\s+(?=[\w(!])", " & ", expression)
    expression = expression.replace("*", "&").replace("+", "|").replace("!", "~")
    return re.sub(r"\b1\b", "(-1)", expression)


MACROS = ("fakeregfile_64x64", "fakeram7_256x256", "fakeram_256x128")
MACRO_PIN = re.compile(r"\b(?:pin|bus)\s*\(\s*(\w+)\s*\)\s*\{[^{}]{0,400}?direction\s*:\s*(\w+)", re.S)


class Library:
    def __init__(self, lib_dir, masters):
        paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")))
        self.groups = read_cells(paths, set(masters) - set(MACROS))
        self.kinds = {}
        self.cache = {}
        self.macro_outputs = {}
        for macro in set(MACROS) & set(masters):
            directions = dict(MACRO_PIN.findall(open(os.path.join(lib_dir, f"{macro}.lib")).read()))
            if "output" not in directions.values():
                sys.exit(f"eco_metal_patch: no output pin read from {macro}.lib")
            self.macro_outputs[macro] = {pin for pin, direction in directions.items() if direction == "output"}
            self.kinds[macro] = ("macro", {})
        for master in set(masters) - set(MACROS):
            if master not in self.groups:
                sys.exit(f"eco_metal_patch: no Liberty cell {master}")
            attributes, children = self.groups[master]
            pins = {child[1]: child[2] for child in children if child[0] == "pin"}
            flops = [child for child in children if child[0] == "ff"]
            if "clock_gating_integrated_cell" in attributes:
                kind = ("gate", pins)
            elif flops:
                _, variables, ff, _ = flops[0]
                state, inverse = [name.strip() for name in variables.split(",")]
                kind = ("flop", pins, state, inverse, python_expression(ff["next_state"]))
            elif any(child[0] in ("latch", "statetable") for child in children):
                kind = ("other", pins)
            elif any("function" not in values for values in pins.values() if values.get("direction") == "output"):
                kind = ("macro", pins)
            else:
                kind = ("logic", pins)
            self.kinds[master] = kind

    def outputs(self, master, pins=()):
        if master in self.macro_outputs:
            return [pin for pin in pins if pin.split("[")[0] in self.macro_outputs[master]]
        return [pin for pin, values in self.kinds[master][1].items() if values.get("direction") == "output"]

    def function(self, master, pin):
        return python_expression(self.kinds[master][1][pin]["function"])

    def compiled(self, master, pin):
        key = (master, pin)
        if key not in self.cache:
            self.cache[key] = compile(self.function(master, pin), key[0], "eval")
        return self.cache[key]


# SIMULATION
# Register states, input ports and macro outputs take random patterns; scan_en and test_mode
# are 0, as in functional mode. Each net then holds its value in every pattern.
def simulate(netlist, library, free, mask):
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        for pin in library.outputs(master, pins):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    value = {}
    for port in netlist.inputs:
        value[port] = free(("port", port))
    value["scan_en"] = 0
    value["test_mode"] = 0
    state = {}
    for name, (master, pins) in netlist.cells.items():
        kind = library.kinds[master]
        if kind[0] == "flop":
            state[name] = free(("register", name))
            for pin in library.outputs(master):
                if pin in pins:
                    expression = library.function(master, pin)
                    value[pins[pin]] = eval(expression, {}, {kind[2]: state[name], kind[3]: ~state[name]}) & mask
        elif kind[0] in ("macro", "gate", "other"):
            for pin in library.outputs(master, pins):
                if pin in pins:
                    value[pins[pin]] = free(("pin", name, pin))

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                value[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                value[current] = mask
                stack.pop()
                continue
            if current not in drivers:
                sys.exit(f"eco_metal_patch: net {current} has no driver")
            name, pin = drivers[current]
            master, pins = netlist.cells[name]
            missing = [net for input_pin, net in pins.items() if input_pin not in library.outputs(master) and net not in value]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: value[net] for input_pin, net in pins.items() if input_pin not in library.outputs(master)}
            value[current] = eval(library.compiled(master, pin), {}, inputs) & mask
            stack.pop()
        return value[net]

    for name, (master, pins) in netlist.cells.items():
        if library.kinds[master][0] != "logic":
            continue
        for pin in library.outputs(master):
            if pin in pins:
                evaluate(pins[pin])
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if pin not in library.outputs(master, pins) and net not in value and not (pin == "CLK" or pin.startswith("clk")):
                evaluate(net)
    return value, state, drivers


# Each register's next value in functional mode, and the enable of the clock gate ahead of it.
def next_values(netlist, library, value, drivers):
    result = {}
    for name, (master, pins) in netlist.cells.items():
        kind = library.kinds[master]
        if kind[0] != "flop":
            continue
        inputs = {pin: value.get(net, 0) for pin, net in pins.items() if pin not in library.outputs(master) and pin != "CLK"}
        inputs[kind[2]] = 0
        inputs[kind[3]] = 0
        inputs["CLK"] = 0
        following = eval(kind[4], {}, inputs)
        enable = -1
        net = pins.get("CLK")
        for _ in range(40):
            if net not in drivers:
                break
            source, _ = drivers[net]
            source_master, source_pins = netlist.cells[source]
            if library.kinds[source_master][0] == "gate":
                enable = value[source_pins["ENA"]] | value[source_pins["SE"]]
                break
            if not re.match(r"^(BUF|INV|HB)", source_master):
                break
            net = source_pins["A"]
        result[name] = (following, enable)
    return result


def informative(signature, mask):
    ones = bin(signature).count("1")
    return 16 <= ones <= bin(mask).count("1") - 16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="netlist of the routed layout")
    parser.add_argument("synthesized", help="synthesized netlist of the changed RTL")
    parser.add_argument("--spares", required=True, help="spare table of the layout")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lib", "NLDM"))
    parser.add_argument("--out", required=True, help="folder for the patch")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    layout = Netlist(arguments.layout)
    synthesized = Netlist(arguments.synthesized)
    spares = {line.split("\t")[0] for line in open(arguments.spares) if not line.startswith("#")}
    library = Library(arguments.lib_dir, {master for netlist in (layout, synthesized) for master, _ in netlist.cells.values()})

    # Registers pair by name, less the suffix that gives the kind of flop synthesis inferred.
    def register_key(name):
        return re.sub(r"\$_[A-Z0-9_]+$", "", name)

    mask = (1 << WIDTH) - 1
    generator = random.Random(arguments.seed)
    patterns = {}

    # The patterns come in blocks. In each block every bus of registers, port or macro pin is
    # either uniform or held mostly 0 or mostly 1, chosen anew for each block, so that compares
    # of a bus with zero and states that need some buses low and others high are seen too.
    block_width = 32
    block_count = WIDTH // block_width
    biases = {}

    def bus_of(key):
        return re.sub(r"\[\d+\]", "", register_key(key[1])) if key[0] == "register" else re.sub(r"\[\d+\]", "", key[1])

    def free(key):
        if key not in patterns:
            bus = bus_of(key)
            if bus not in biases:
                biases[bus] = [generator.randrange(3) for _ in range(block_count)]
            word = 0
            for index, bias in enumerate(biases[bus]):
                bits = generator.getrandbits(block_width)
                if bias:
                    for _ in range(5):
                        bits &= generator.getrandbits(block_width)
                    if bias == 2:
                        bits ^= (1 << block_width) - 1
                word |= bits << (index * block_width)
            patterns[key] = word
        return patterns[key]

    # A spare flop is no register of the design.
    layout_names = {register_key(name): name for name, (master, _) in layout.cells.items()
                    if library.kinds[master][0] == "flop" and name not in spares}
    new_names = {register_key(name): name for name, (master, _) in synthesized.cells.items() if library.kinds[master][0] == "flop"}
    renamed = {layout_names[key]: new_names[key] for key in set(layout_names) & set(new_names) if layout_names[key] != new_names[key]}
    for old, new in renamed.items():
        layout.cells[new] = layout.cells.pop(old)
    layout_registers = {new_names.get(register_key(name), name) for name in layout_names.values()}
    new_registers = set(new_names.values())
    if layout_registers != new_registers:
        extra = sorted(new_registers - layout_registers)[:5]
        lost = sorted(layout_registers - new_registers)[:5]
        sys.exit(f"eco_metal_patch: registers differ, new {extra}, gone {lost}; a new register needs a spare flop")
    for register in sorted(new_registers):
        free(("register", register))
    old_value, _, old_drivers = simulate(layout, library, free, mask)
    new_value, _, new_drivers = simulate(synthesized, library, free, mask)

    # CHANGED REGISTERS AND PORTS
    old_next = next_values(layout, library, old_value, old_drivers)
    new_next = next_values(synthesized, library, new_value, new_drivers)
    changed = []
    for register in sorted(new_registers):
        (old_d, old_enable), (new_d, new_enable) = old_next[register], new_next[register]
        if old_enable != new_enable and (old_enable & mask) != (new_enable & mask):
            sys.exit(f"eco_metal_patch: the clock gate enable of {register} changed, which a patch of its D cannot give")
        live = new_enable & mask
        if (old_d ^ new_d) & live:
            changed.append(register)
    # The scan outputs are tied low in the RTL and carry the chains in the layout.
    changed_ports = [port for port in synthesized.outputs
                     if not port.startswith("scan_out") and (old_value.get(port, -1) ^ new_value.get(port, -2)) & mask]
    for name, (master, pins) in synthesized.cells.items():
        if library.kinds[master][0] == "macro":
            for pin, net in pins.items():
                if pin in library.outputs(master, pins) or "clk" in pin:
                    continue
                old_pins = layout.cells[name][1]
                if (old_value.get(old_pins.get(pin), -1) ^ new_value.get(net, -2)) & mask:
                    sys.exit(f"eco_metal_patch: macro input {name}/{pin} changed; not handled")
    if changed_ports:
        sys.exit(f"eco_metal_patch: output ports changed: {changed_ports[:5]}; not handled")
    if not changed:
        sys.exit("eco_metal_patch: no register changed; the layout already holds the RTL")

    # REUSED SIGNALS
    # A net of the layout that a released cell drives can feed the patch. Nets of spare cells
    # and their ties, constant-looking nets and clocks cannot. Every net of one signal is kept,
    # a register's output and the buffered copies of it, so that the layout script can take
    # the one nearest to the patch.
    reusable = {}
    copies = {}
    for net, (name, pin) in old_drivers.items():
        if name in spares or re.match(r"^spare_", name) or net not in old_value:
            continue
        if library.kinds[layout.cells[name][0]][0] in ("gate",):
            continue
        signature = old_value[net]
        if informative(signature, mask):
            reusable.setdefault(signature, net)
            copies.setdefault(signature, []).append(net)
    for port in layout.inputs:
        if port in old_value and informative(old_value[port], mask):
            reusable.setdefault(old_value[port], port)

    # PATCH LOGIC
    # Walks back from each changed register's D through the new netlist until a net matches a
    # reused signal, or its complement.
    gates = {}
    boundary = {}
    inverted = {}
    work = []
    targets = {}
    for register in changed:
        master, pins = synthesized.cells[register]
        targets[register] = pins["D"]
        work.append(pins["D"])
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        signature = new_value.get(net)
        if net not in targets.values() and signature is not None and informative(signature, mask):
            if signature in reusable:
                boundary[net] = reusable[signature]
                continue
            if (~signature & mask) in reusable:
                inverted[net] = reusable[~signature & mask]
                continue
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            continue
        if net not in new_drivers:
            sys.exit(f"eco_metal_patch: net {net} of the patch has no driver and no match in the layout")
        name, pin = new_drivers[net]
        master, pins = synthesized.cells[name]
        if library.kinds[master][0] != "logic":
            sys.exit(f"eco_metal_patch: net {net} comes from {name} ({master}), which the layout does not hold")
        gates[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if input_pin not in library.outputs(master):
                work.append(input_net)

    # VERILOG OF THE PATCH
    def port_name(net):
        return "n_" + re.sub(r"\W", "_", net)

    inputs = sorted(set(boundary.values()) | set(inverted.values()))
    lines = ["// Written by scripts/eco_metal_patch.py: the logic that the changed RTL adds to the layout.",
             "module eco_patch ("]
    ports = [f"  input {port_name(net)}" for net in inputs] + [f"  output {port_name('D_' + register)}" for register in changed]
    lines.append(",\n".join(ports))
    lines.append(");")
    internal = {}
    for name, (master, pins) in sorted(gates.items()):
        for pin in library.outputs(master):
            if pin in pins:
                internal[pins[pin]] = f"w_{len(internal)}"

    def reference(net):
        if net in boundary:
            return port_name(boundary[net])
        if net in inverted:
            return f"~{port_name(inverted[net])}"
        if net in ("1'b0", "1'h0"):
            return "1'b0"
        if net in ("1'b1", "1'h1"):
            return "1'b1"
        return internal[net]

    for net, wire in internal.items():
        lines.append(f"  wire {wire};")
    for name, (master, pins) in sorted(gates.items()):
        for pin in library.outputs(master):
            if pin not in pins:
                continue
            expression = library.function(master, pin)
            for input_pin in sorted(pins, key=len, reverse=True):
                if input_pin in library.outputs(master):
                    continue
                expression = re.sub(rf"\b{input_pin}\b", f"({reference(pins[input_pin])})", expression)
            lines.append(f"  assign {internal[pins[pin]]} = {expression};")
    for register in changed:
        lines.append(f"  assign {port_name('D_' + register)} = {reference(targets[register])};")
    lines.append("endmodule")
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "patch_logic.v"), "w") as file:
        file.write("\n".join(lines) + "\n")

    # CONNECTIONS
    # The layout script reads which layout net feeds each input and which pin each output drives.
    record = {
        "inputs": {port_name(net): net for net in inputs},
        "copies": {port_name(net): sorted(copies.get(old_value[net], [net])) for net in inputs},
        "outputs": {port_name("D_" + register): [{new: old for old, new in renamed.items()}.get(register, register), "D"]
                    for register in changed},
        "changed": changed,
        "gates": len(gates),
    }
    with open(os.path.join(arguments.out, "patch.json"), "w") as file:
        json.dump(record, file, indent=1, sort_keys=True)
    print(f"patch: {len(changed)} changed registers ({', '.join(changed[:6])}), {len(gates)} gates of the new netlist, "
          f"{len(inputs)} layout signals reused ({len(inverted)} through an inverter)")


if __name__ == "__main__":
    main()
