import argparse
import fnmatch
import glob
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SEEDS = ('u_occ_dsc.', 'u_occ_pix.', 'u_pclk_mux.')
OUTPUTS = {
    'dsc_occ_clk': 'u_occ_dsc.u_clock_or',
    'pix_occ_clk': 'u_occ_pix.u_clock_or',
    'pclk_mux_clk': 'u_pclk_mux.u_cell',
}
CONE_LIMIT = 400
SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG)')
FIRST_STAGES = '*.u_mode_sync.stage[[]0[]]*'
FIRST_STAGE_SUFFIX = '_first_stage'


def fail(message):
    print(f'ERROR: {message}')
    sys.exit(1)


# NETLIST READING
# The routed netlist is one flat module. A name is either plain or escaped up to a space.
NAME = r'(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)'
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+' + NAME + r'\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*' + NAME + r'?\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;', re.M)


def strip(name):
    return name.strip().lstrip('\\')


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    header = text.split(');', 1)[0]
    if not header.lstrip().startswith('module dscd'):
        fail(f'{path}: no module dscd')
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f'{name}[{bit}]'] = direction
        else:
            ports[name] = direction
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ('module', 'input', 'output', 'wire'):
            continue
        pins = {pin: strip(net) for pin, net in CONNECTION.findall(body) if net}
        instances[strip(name)] = (cell, pins)
    if re.search(r'^\s*assign\b', text, re.M):
        fail(f'{path}: assign statements are not handled')
    return ports, instances


# PIN DIRECTIONS FROM THE KIT LEF
def read_outputs(lef_files):
    outputs = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin and words[1] == 'OUTPUT':
                    outputs[macro].add(pin)
    return outputs


# CONE
# Every cell that drives a pin of the OCCs and the pclk test mux, back to the ports.
def cut(ports, instances, outputs):
    driver = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            fail(f'cell {cell} of {name} not in the kit LEF')
        for pin, net in pins.items():
            if pin in outputs[cell]:
                driver[net] = name
    kept = sorted(name for name in instances if name.startswith(SEEDS))
    for seed in SEEDS:
        if not any(name.startswith(seed) for name in kept):
            fail(f'no instance {seed}* in the netlist')
    for name in OUTPUTS.values():
        if name not in instances:
            fail(f'no instance {name} in the netlist')
    pending = list(kept)
    kept = set(kept)
    while pending:
        cell, pins = instances[pending.pop()]
        for pin, net in pins.items():
            if pin in outputs[cell] or net in ports:
                continue
            if net not in driver:
                fail(f'net {net} has no driver')
            source = driver[net]
            if source not in kept:
                kept.add(source)
                pending.append(source)
        if len(kept) > CONE_LIMIT:
            fail(f'the cone of the OCCs passes {CONE_LIMIT} cells')
    return kept


# FAULTS
# A line "tie INSTANCE PIN 0|1" ties a pin, "swap INSTANCE_A PIN INSTANCE_B PIN" exchanges two
# nets. Instance names take shell patterns and must match exactly one kept cell.
def apply_faults(path, instances, kept):
    def find(pattern):
        matches = [name for name in kept if fnmatch.fnmatchcase(name, pattern)]
        if len(matches) != 1:
            fail(f'{path}: {pattern} matches {len(matches)} cells')
        return matches[0]

    with open(path) as file:
        for line in file:
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            if words[0] == 'tie' and len(words) == 4 and words[3] in '01':
                name = find(words[1])
                pins = instances[name][1]
                if words[2] not in pins:
                    fail(f'{path}: {name} has no pin {words[2]}')
                pins[words[2]] = f"1'b{words[3]}"
                print(f'fault: {name}/{words[2]} tied to {words[3]}')
            elif words[0] == 'swap' and len(words) == 5:
                first, second = find(words[1]), find(words[3])
                first_pins, second_pins = instances[first][1], instances[second][1]
                if words[2] not in first_pins or words[4] not in second_pins:
                    fail(f'{path}: unknown pin in "{line.strip()}"')
                first_pins[words[2]], second_pins[words[4]] = second_pins[words[4]], first_pins[words[2]]
                print(f'fault: {first}/{words[2]} and {second}/{words[4]} swapped')
            else:
                fail(f'{path}: unparsed line "{line.strip()}"')


def escape(name):
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else f'\\{name} '


def net_text(net):
    if net.startswith("1'b") or re.fullmatch(r'[A-Za-z_]\w*\[\d+\]', net):
        return net
    return escape(net)


def write_netlist(path, ports, instances, kept):
    used_ports = sorted({net for name in kept for net in instances[name][1].values() if net in ports})
    for net in used_ports:
        if ports[net] != 'input' or '[' in net:
            fail(f'port {net} in the cone is not a plain input')
    wires = sorted({net for name in kept for net in instances[name][1].values()
                    if net not in ports and not net.startswith("1'b")})
    lines = [f'module dscd_occ_netlist ({", ".join(used_ports + list(OUTPUTS))}, timing_faults);']
    lines += [f'  input {net};' for net in used_ports]
    lines += [f'  output {name};' for name in OUTPUTS]
    lines += ['  output integer timing_faults;']
    lines += [f'  wire {escape(net)};' for net in wires]
    lines += ['', '  initial timing_faults = 0;']
    for name in sorted(kept):
        cell = instances[name][0]
        if SEQUENTIAL.match(cell) and not cell.endswith(FIRST_STAGE_SUFFIX):
            lines.append(f'  always @({escape(name)}.notifier) begin')
            lines.append(f'    timing_faults = timing_faults + 1;')
            lines.append(f'    $display("timing check failed in {name} at %0t", $time);')
            lines.append('  end')
    lines.append('')
    for output, name in OUTPUTS.items():
        lines.append(f'  assign {output} = {escape(instances[name][1]["Y"])};')
    for name in sorted(kept):
        cell, pins = instances[name]
        connections = ', '.join(f'.{pin}({net_text(net)})' for pin, net in sorted(pins.items()))
        lines.append(f'  {cell} {escape(name)} ({connections});')
    lines.append('endmodule')
    with open(path, 'w') as file:
        file.write('// Generated by tests/occ/cut_netlist.py from the routed netlist.\n')
        file.write('\n'.join(lines) + '\n')
    return used_ports


# CELL MODELS
# The kit's Verilog holds RVT models only. Each LVT or SLVT cell takes the model of its RVT
# twin under its own name. The function is the same, and the delays come from the SDF.
def write_models(path, cells, model_dir):
    sources = sorted(glob.glob(os.path.join(model_dir, 'asap7sc7p5t_*_RVT_*.v')))
    if not sources:
        fail(f'no kit models in {model_dir}')
    modules = {}
    primitives = {}
    for source in sources:
        with open(source) as file:
            text = file.read()
        for match in re.finditer(r'^module\s+(\w+).*?^endmodule', text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r'^primitive\s+(\w+).*?^endprimitive', text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    blocks = []
    for cell in sorted(cells):
        base = cell[:-len(FIRST_STAGE_SUFFIX)] if cell.endswith(FIRST_STAGE_SUFFIX) else cell
        twin = re.sub(r'_ASAP7_75t_(L|SL)$', '_ASAP7_75t_R', base)
        if twin not in modules:
            fail(f'no kit model for {cell}')
        block = re.sub(r'^module\s+\w+', f'module {cell}', modules[twin], count=1)
        if cell != base:
            block = re.sub(r'^(\s*\$\w+\s*\(.*?),\s*notifier\s*([,)])', r'\1, \2', block, flags=re.M)
            if re.search(r'^\s*\$\w+.*notifier', block, re.M):
                fail(f'notifier left in the timing checks of {cell}')
        blocks.append(block)
    used = set(re.findall(r'\b(altos_\w+)\s*\(', '\n'.join(blocks)))
    blocks += [primitives[name] for name in sorted(used)]
    with open(path, 'w') as file:
        file.write('// Generated by tests/occ/cut_netlist.py from the kit models.\n')
        file.write('`timescale 1ns/1ps\n`celldefine\n')
        file.write('\n\n'.join(blocks) + '\n`endcelldefine\n')


# SDF
# The whole design's SDF is cut to the kept cells and to the wires between them and the ports.
def sdf_name(text):
    return text.replace('\\', '')


def write_sdf(source, path, instances, kept, timed, used_ports):
    pins = re.compile(r'\(INTERCONNECT\s+(\S+)\s+(\S+)')
    kept_cells = 0
    kept_wires = 0
    with open(source) as reader, open(path, 'w') as writer:
        block = []
        depth = 0
        in_cell = False
        for line in reader:
            stripped = line.strip()
            if not in_cell and stripped.startswith('(CELL'):
                in_cell = True
                block = []
                depth = 0
            if not in_cell:
                writer.write(line)
                continue
            block.append(line)
            depth += line.count('(') - line.count(')')
            if depth > 0:
                continue
            in_cell = False
            text = ''.join(block)
            instance = re.search(r'\(INSTANCE\s*([^)]*)\)', text)
            name = sdf_name(instance.group(1).strip()) if instance else ''
            if name in kept:
                celltype = re.search(r'\(CELLTYPE\s*"(\w+)"\)', text).group(1)
                if instances[name][0] != celltype:
                    text = text.replace(f'"{celltype}"', f'"{instances[name][0]}"', 1)
                writer.write(text)
                kept_cells += 1
                continue
            if name:
                continue
            # the top cell: keep the wires whose both ends are kept
            kept_lines = []
            for entry in block:
                match = pins.search(entry)
                if not match:
                    kept_lines.append(entry)
                    continue
                ends = [sdf_name(pin).rsplit('/', 1)[0] if '/' in pin else sdf_name(pin) for pin in match.groups()]
                if all(end in kept or end in used_ports for end in ends):
                    kept_lines.append(entry)
                    kept_wires += 1
            writer.write(''.join(kept_lines))
        if depth != 0 or in_cell:
            fail(f'{source}: unbalanced parentheses')
    if kept_cells != len(timed):
        fail(f'{source}: {kept_cells} of {len(timed)} timed cells found')
    if kept_wires == 0:
        fail(f'{source}: no wires of the cone')
    print(f'{os.path.basename(path)}: {kept_cells} cells, {kept_wires} wires')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--sdf', help='SDF of the whole design')
    parser.add_argument('--faults', help='fault list applied to the cut')
    parser.add_argument('--work', required=True)
    arguments = parser.parse_args()

    platform = os.environ.get('PLATFORM_DIR')
    if not platform:
        fail('PLATFORM_DIR is not set')
    for path in [arguments.netlist] + [path for path in (arguments.sdf, arguments.faults) if path]:
        if not os.path.isfile(path):
            fail(f'{path} not found')
    os.makedirs(arguments.work, exist_ok=True)

    ports, instances = read_netlist(arguments.netlist)
    outputs = read_outputs(glob.glob(os.path.join(platform, 'lef', '*.lef')))
    kept = cut(ports, instances, outputs)
    if arguments.faults:
        apply_faults(arguments.faults, instances, kept)

    # The first stage of each mode synchronizer samples an asynchronous port by design. Its model
    # still reports a violation but keeps 0 or 1, as the flop settles within the second stage's
    # cycle, where the kit model would turn unknown.
    first_stages = [name for name in kept if fnmatch.fnmatchcase(name, FIRST_STAGES) and SEQUENTIAL.match(instances[name][0])]
    if len(first_stages) != 4:
        fail(f'{len(first_stages)} synchronizer first stages found, not 4')
    for name in first_stages:
        instances[name] = (instances[name][0] + FIRST_STAGE_SUFFIX, instances[name][1])
    netlist = os.path.join(arguments.work, 'occ_netlist.v')
    used_ports = write_netlist(netlist, ports, instances, kept)
    models = os.path.join(arguments.work, 'cells.v')
    write_models(models, {instances[name][0] for name in kept}, os.path.join(platform, 'verilog', 'stdcell'))
    print(f'{len(kept)} cells between the ports {", ".join(used_ports)} and the OCC outputs')

    files = [models, netlist, os.path.join(HERE, 'occ_tb.sv')]
    defines = ['+define+OCC_NETLIST']
    if arguments.sdf:
        sdf = os.path.join(arguments.work, 'occ_netlist.sdf')
        timed = [name for name in kept if not instances[name][0].startswith('TIE')]
        write_sdf(arguments.sdf, sdf, instances, kept, timed, used_ports)
        defines.append(f'+define+OCC_SDF=\\"{os.path.abspath(sdf)}\\"')
    with open(os.path.join(arguments.work, 'files.f'), 'w') as file:
        file.write('\n'.join(defines + [os.path.abspath(path) for path in files]) + '\n')


if __name__ == '__main__':
    main()
