import argparse
import glob
import gzip
import os
import re
import sys

# LIBERTY READING
# Only the cell groups that the netlist names are parsed. A group is kept as
# (name, arguments, attributes, children).
GROUP = re.compile(r'\s*([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'\s*([A-Za-z_][\w]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n]*?)[ \t]*(?:;|\n)', re.S)
COMPLEX = re.compile(r'\s*([A-Za-z_][\w]*)\s*\(([^{;]*)\)\s*;', re.S)


def parse_group(text, position):
    attributes = {}
    children = []
    while True:
        text_position = position
        while text_position < len(text) and text[text_position] in ' \t\r\n\\':
            text_position += 1
        if text.startswith('/*', text_position):
            position = text.index('*/', text_position) + 2
            continue
        if text[text_position] == '}':
            return attributes, children, text_position + 1
        match = GROUP.match(text, text_position)
        if match:
            inner_attributes, inner_children, position = parse_group(text, match.end())
            children.append((match.group(1), match.group(2).strip().strip('"'), inner_attributes, inner_children))
            continue
        match = ATTRIBUTE.match(text, text_position)
        if match:
            attributes[match.group(1)] = match.group(2).strip('"')
            position = match.end()
            continue
        match = COMPLEX.match(text, text_position)
        if match:
            attributes[match.group(1)] = match.group(2)
            position = match.end()
            continue
        raise ValueError('unparsed Liberty text: ' + text[text_position:text_position + 80])


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as file:
            text = file.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name in wanted and name not in cells:
                attributes, children, _ = parse_group(text, match.end())
                cells[name] = (attributes, children)
    return cells


# EXPRESSIONS
# Liberty's operators map one for one; a blank between two operands is an AND.
def verilog_expression(function):
    expression = function.strip()
    expression = re.sub(r'(?<=[\w)])\s+(?=[\w(!])', ' & ', expression)
    expression = expression.replace('*', '&').replace('+', '|').replace('!', '~')
    expression = re.sub(r"\b1\b", "1'b1", expression)
    expression = re.sub(r"\b0\b", "1'b0", expression)
    return expression


def edge(expression):
    expression = expression.strip().strip('()')
    if re.fullmatch(r'!\s*\w+', expression):
        return 'negedge ' + expression.lstrip('!').strip()
    if re.fullmatch(r'\w+', expression):
        return 'posedge ' + expression
    raise ValueError('clock or reset expression too complex: ' + expression)


# MODEL WRITING
def flop_model(group):
    _, variables, attributes, _ = group
    state, inverse = [name.strip() for name in variables.split(',')]
    events = [edge(attributes['clocked_on'])]
    lines = [f'  reg {state};', f'  wire {inverse} = ~{state};']
    conditions = []
    if 'clear' in attributes:
        events.append(edge(attributes['clear']))
        conditions.append(('clear', verilog_expression(attributes['clear'])))
    if 'preset' in attributes:
        events.append(edge(attributes['preset']))
        conditions.append(('preset', verilog_expression(attributes['preset'])))
    lines.append(f'  always @({" or ".join(events)})')
    keyword = 'if'
    if len(conditions) == 2:
        both = {'L': "1'b0", 'H': "1'b1", 'X': "1'bx", 'N': state, 'T': '~' + state}[attributes.get('clear_preset_var1', 'X')]
        lines.append(f'    if (({conditions[0][1]}) & ({conditions[1][1]})) {state} <= {both};')
        keyword = 'else if'
    for kind, condition in conditions:
        lines.append(f"    {keyword} ({condition}) {state} <= 1'b{0 if kind == 'clear' else 1};")
        keyword = 'else if'
    body = f'{state} <= {verilog_expression(attributes["next_state"])};'
    lines.append(f'    else {body}' if conditions else f'    {body}')
    return lines


def latch_model(group):
    _, variables, attributes, _ = group
    state, inverse = [name.strip() for name in variables.split(',')]
    if 'clear' in attributes or 'preset' in attributes:
        raise ValueError('latch with clear or preset')
    return [f'  reg {state};', f'  wire {inverse} = ~{state};',
            f'  always @*',
            f'    if ({verilog_expression(attributes["enable"])}) {state} <= {verilog_expression(attributes["data_in"])};']


# The gate latch is written from the cell's clock-gating type, then proved against the
# statetable row by row, because a latch made from the table's minterms turns X for an
# unknown functional enable even when the test enable holds the gate open.
def clock_gate_model(name, attributes, children):
    if attributes['clock_gating_integrated_cell'] != 'latch_posedge_precontrol':
        raise ValueError(f'{name}: clock gate type {attributes["clock_gating_integrated_cell"]}')
    pins = {child[1]: child[2] for child in children if child[0] == 'pin'}
    clock = next(pin for pin, values in pins.items() if values.get('clock_gate_clock_pin') == 'true')
    enable = next(pin for pin, values in pins.items() if values.get('clock_gate_enable_pin') == 'true')
    test = next(pin for pin, values in pins.items() if values.get('clock_gate_test_pin') == 'true')
    output = next(pin for pin, values in pins.items() if values.get('clock_gate_out_pin') == 'true')
    table = next(child for child in children if child[0] == 'statetable')
    inputs = [pin.strip() for pin in table[1].split('"')[0].split(',')[0].split()]
    node = table[1].split(',')[-1].strip().strip('"')
    for row in table[2]['table'].replace('\\', '').split(','):
        given, _, result = [field.split() for field in row.split(':')]
        values = dict(zip(inputs, given))
        if values[clock] == 'H':
            ok = result == ['N']
        elif '-' in (values[enable], values[test]):
            ok = False
        else:
            ok = result == ['H' if 'H' in (values[enable], values[test]) else 'L']
        if not ok:
            raise ValueError(f'{name}: statetable row "{row.strip()}" is not a precontrolled gate latch')
    if pins[output].get('state_function', '').replace(' ', '') != f'{clock}&{node}':
        raise ValueError(f'{name}: gated clock is not {clock} & {node}')
    return [f'  reg {node};',
            f'  always @*',
            f'    if (!{clock}) {node} <= {enable} | {test};',
            f'  assign {output} = {clock} & {node};']


def cell_model(name, attributes, children):
    pins = [(child[1], child[2]) for child in children if child[0] == 'pin' and child[2].get('direction') != 'internal']
    if not pins:
        raise ValueError(f'{name}: no pins read')
    ports = [f'  {"output" if values["direction"] == "output" else "input"} {pin}' for pin, values in pins]
    lines = [f'module {name} (', ',\n'.join(ports), ');']
    if 'clock_gating_integrated_cell' in attributes:
        lines += clock_gate_model(name, attributes, children)
    else:
        for child in children:
            if child[0] == 'ff':
                lines += flop_model(child)
            elif child[0] == 'latch':
                lines += latch_model(child)
            elif child[0] == 'statetable':
                raise ValueError(f'{name}: statetable outside a clock gate')
        for pin, values in pins:
            if values['direction'] == 'output':
                if 'function' not in values:
                    raise ValueError(f'{name}: output {pin} has no function')
                lines.append(f'  assign {pin} = {verilog_expression(values["function"])};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


# NETLIST CELLS
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.M | re.S)


def netlist_cells(path):
    with open(path) as file:
        text = file.read()
    connected = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in ('module', 'input', 'output', 'wire', 'assign', 'inout', 'reg'):
            continue
        connected[cell] = connected.get(cell, False) or bool(match.group(3).strip())
    return connected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    platform = os.environ.get('PLATFORM_DIR') or os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7')
    parser.add_argument('--lib-dir', default=os.path.join(platform, 'lib/NLDM'))
    parser.add_argument('--skip', nargs='*', default=[], help='cells modeled elsewhere')
    arguments = parser.parse_args()

    used = netlist_cells(arguments.netlist)
    wanted = set(used) - set(arguments.skip)
    paths = sorted(glob.glob(os.path.join(arguments.lib_dir, 'asap7sc7p5t_*_TT_nldm_*.lib*')))
    paths = [path for path in paths if '_SRAM_' not in path and 'FAKE' not in path]
    cells = read_cells(paths, wanted)

    models = []
    for name in sorted(wanted):
        if name in cells:
            models.append(cell_model(name, *cells[name]))
        elif not used[name]:
            models.append(f'module {name} ();\nendmodule\n')
        else:
            sys.exit(f'ERROR: {name} has connected pins and no Liberty cell')
    with open(arguments.output, 'w') as file:
        file.write('`timescale 1ps/1ps\n')
        file.write('\n'.join(models))
    print(f'{len(models)} cell models from {len(paths)} Liberty files')


if __name__ == '__main__':
    main()
