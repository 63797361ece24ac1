import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CHAINS = 32
MACROS = ['fakeregfile_64x64', 'fakeram7_256x256', 'fakeram_256x128']


def fail(message):
    print(f'ERROR: {message}')
    sys.exit(1)


# CHAIN LENGTHS
# The stitching report has a header line and one line per chain: number, clock, flops.
def read_lengths(path):
    lengths = {}
    with open(path) as file:
        lines = file.read().split('\n')
    if not lines[0].split()[:3] == ['chain', 'clock', 'flops']:
        fail(f'{path}: no chain table header')
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f'{path}: unparsed line "{line}"')
        chain = int(fields[0])
        if chain in lengths or chain >= CHAINS:
            fail(f'{path}: chain {chain} repeated or out of range')
        lengths[chain] = int(fields[2])
    missing = sorted(set(range(CHAINS)) - set(lengths))
    if missing:
        fail(f'{path}: no length for chains {missing}')
    return [lengths[chain] for chain in range(CHAINS)]


# FAULTS
# Both faults take a flop in the middle of a chain: one whose SI comes from another flop's QN
# and whose own QN feeds a further SI.
INSTANCE = re.compile(r'^\s*(SDFH\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)


def pin_net(connections, pin):
    match = re.search(r'\.' + pin + r'\(\s*(\\\S+ |[^()\s]+)\s*\)', connections)
    return match.group(1).strip() if match else None


def make_fault(text, fault):
    flops = []
    driver = {}
    for match in INSTANCE.finditer(text):
        qn = pin_net(match.group(3), 'QN')
        flops.append((match, pin_net(match.group(3), 'SI'), qn))
        if qn:
            driver[qn] = len(flops) - 1
    sinks = {si: index for index, (_, si, _) in enumerate(flops) if si}
    for index, (match, si, qn) in enumerate(flops[len(flops) // 2:], len(flops) // 2):
        if si in driver and qn in sinks:
            break
    else:
        fail('no flop inside a chain found for the fault')
    name = match.group(2).strip()
    if fault == 'cut':
        target = match
        replacement = re.sub(r'\.SI\(\s*(\\\S+ |[^()\s]+)\s*\)', '.SI()', match.group(0), count=1)
        print(f'fault cut: SI of {name} left open')
    else:
        target = flops[sinks[qn]][0]
        replacement = re.sub(r'\.SI\(\s*(\\\S+ |[^()\s]+)\s*\)', lambda _: f'.SI({si} )' if si.startswith('\\') else f'.SI({si})',
                             target.group(0), count=1)
        print(f'fault skip: {target.group(2).strip()} takes the SI of {name}, which drops out of its chain')
    return text[:target.start()] + replacement + text[target.end():]


def run(command, log, timeout):
    with open(log, 'w') as file:
        try:
            completed = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f'{command[0]} timed out after {timeout} s, see {log}')
    return completed.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('chains', help='chain table written at stitching')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build/scan/run'))
    parser.add_argument('--fault', choices=['cut', 'skip'])
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            fail(f'{path} not found')
    os.makedirs(arguments.work, exist_ok=True)
    lengths = read_lengths(arguments.chains)
    lengths_file = os.path.join(arguments.work, 'lengths.hex')
    with open(lengths_file, 'w') as file:
        file.write(''.join(f'{length:x}\n' for length in lengths))

    # Every scan flop of the netlist must sit in one of the chains, but for spare flops whose
    # scan input and enable their tie cells still hold.
    netlist = arguments.netlist
    with open(netlist) as file:
        text = file.read()
    flops = 0
    spares = 0
    for match in INSTANCE.finditer(text):
        held = [pin_net(match.group(3), pin) or '' for pin in ('SI', 'SE')]
        if match.group(2).startswith('spare_') and all(re.fullmatch(r'spare_\w+_tie\d+_net', net) for net in held):
            spares += 1
        else:
            flops += 1
    print(f'{flops} scan flops, {spares} spare flops off the chains')
    if flops != sum(lengths):
        fail(f'{flops} scan flops in {netlist}, {sum(lengths)} in the chains of {arguments.chains}')

    if arguments.fault:
        netlist = os.path.join(arguments.work, 'netlist.v')
        with open(netlist, 'w') as file:
            file.write(make_fault(text, arguments.fault))

    # MODELS, BUILD AND RUN
    models = os.path.join(arguments.work, 'cells.v')
    subprocess.run([sys.executable, os.path.join(HERE, 'cell_models.py'), netlist, models, '--skip'] + MACROS, check=True)
    simulation = os.path.join(arguments.work, 'scan.vvp')
    sources = [os.path.join(HERE, 'scan_tb.v'), models] + [os.path.join(ROOT, 'rtl/models', macro + '.v') for macro in MACROS] + [netlist]
    build_log = os.path.join(arguments.work, 'build.log')
    if run(['iverilog', '-g2012', '-s', 'scan_tb', '-o', simulation] + sources, build_log, 1200):
        os.system(f'grep -i error {build_log} | head -5')
        fail(f'build failed, see {build_log}')
    log = os.path.join(arguments.work, 'scan.log')
    code = run(['vvp', '-n', simulation, f'+LENGTHS={lengths_file}'], log, 3600)

    # VERDICT
    with open(log) as file:
        text = file.read()
    passed = re.findall(r'^PASS chain (\d+):', text, re.M)
    failed = re.findall(r'^FAIL chain .*$', text, re.M)
    summary = re.search(r'^SCAN (\d+) chains pass, (\d+) fail$', text, re.M)
    for line in re.findall(r'^ERROR: .*$', text, re.M):
        print(line)
    for line in failed:
        print(f'ERROR: {line[5:]}')
    if code or not summary:
        fail(f'simulation ended without a result (exit {code}), see {log}')
    if sorted(map(int, passed)) != list(range(CHAINS)) or failed:
        fail(f'{len(passed)} of {CHAINS} chains shift correctly, see {log}')
    print(f'scan shift passed on all {CHAINS} chains of {arguments.netlist} ({min(lengths)} to {max(lengths)} flops)')


if __name__ == '__main__':
    main()
