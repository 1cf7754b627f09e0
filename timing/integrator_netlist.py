#!/usr/bin/env python3
# SoC netlist around the hand-off macro

import argparse
import re
import sys
from pathlib import Path

REGISTER = 'DFFHQNx2_ASAP7_75t_R'

# Neighbour that drives or takes each data port
NEIGHBOURS = [
    ('controller', re.compile(r'(cmd|res)_')),
    ('fetcher', re.compile(r'fetch_')),
    ('master', re.compile(r'h(sel|addr|trans|write|size|burst|prot|wdata|ready|readyout|rdata|resp)$')),
    ('tester', re.compile(r'scan_(in|out)$')),
]

# Ports that the SoC drives without a register
CLOCKS = ['clk', 'hclk']
STATIC = ['rst_n', 'hresetn', 'scan_en', 'test_mode']


def say(text):
    print(f'integrator: {text}', flush=True)


# Read the macro's ports from the hand-off netlist
def read_ports(netlist, module):
    text = netlist.read_text()
    header = re.search(rf'\bmodule\s+{module}\s*\((.*?)\);(.*?)\n\s*(wire|assign|\w+_ASAP7)', text, re.S)
    if header is None:
        raise SystemExit(f'integrator: no module {module} in {netlist}')
    names = [name.strip() for name in header.group(1).split(',')]
    ports = {}
    for direction, width, name in re.findall(r'\b(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;', header.group(2)):
        ports[name] = (direction, int(width) + 1 if width else None)
    missing = [name for name in names if name not in ports]
    if missing:
        raise SystemExit(f'integrator: no direction for {", ".join(missing)} in {netlist}')
    return {name: ports[name] for name in names}


# Read the clock of each port delay from the standalone constraints
def read_port_clocks(sdc):
    clocks = {}
    pattern = re.compile(r'^set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^}]+)\}\]\s*$')
    for line in sdc.read_text().splitlines():
        found = pattern.match(line)
        if found:
            clock, port = found.groups()
            if clocks.setdefault(port, clock) != clock:
                raise SystemExit(f'integrator: {port} has delays on {clocks[port]} and {clock} in {sdc}')
    if not clocks:
        raise SystemExit(f'integrator: no port delays in {sdc}')
    return clocks


def neighbour_of(name):
    for neighbour, pattern in NEIGHBOURS:
        if pattern.match(name):
            return neighbour
    raise SystemExit(f'integrator: port {name} belongs to no neighbour')


def bits(name, width):
    if width is None:
        return [(name, name)]
    return [(f'{name}[{bit}]', f'{name}_{bit}') for bit in range(width)]


def main():
    parser = argparse.ArgumentParser(description='SoC netlist with launch and capture registers at every data port')
    parser.add_argument('--netlist', type=Path, required=True, help='hand-off netlist of the macro')
    parser.add_argument('--sdc', type=Path, required=True, help='standalone constraints of the macro')
    parser.add_argument('--module', default='rosehip')
    parser.add_argument('--out', type=Path, required=True)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.sdc):
        if not path.is_file():
            raise SystemExit(f'integrator: {path} is missing')
    ports = read_ports(arguments.netlist, arguments.module)
    port_clocks = read_port_clocks(arguments.sdc)
    say(f'{len(ports)} ports of {arguments.module} read from {arguments.netlist}')

    # Sort the ports
    for name in CLOCKS + STATIC:
        if name not in ports or ports[name][0] != 'input':
            raise SystemExit(f'integrator: {arguments.module} has no input {name}')
    lines = []
    wires = []
    registers = []
    counts = {}
    for name, (direction, width) in ports.items():
        if name in CLOCKS or name in STATIC:
            continue
        neighbour = neighbour_of(name)
        wires.append(f'  wire {f"[{width - 1}:0] " if width else ""}{name};')
        role = 'launch' if direction == 'input' else 'capture'
        for bit, suffix in bits(name, width):
            if bit not in port_clocks:
                raise SystemExit(f'integrator: {bit} has no port delay in {arguments.sdc}')
            clock = port_clocks[bit]
            instance = f'{neighbour}_{role}_{suffix}'
            if role == 'launch':
                pins = f'.CLK({clock}), .D(launch_data), .QN({bit})'
            else:
                pins = f'.CLK({clock}), .D({bit}), .QN()'
            registers.append(f'  {REGISTER} {instance} ({pins});')
            counts[(neighbour, role, clock)] = counts.get((neighbour, role, clock), 0) + 1

    # Write the SoC
    soc_ports = CLOCKS + STATIC + ['launch_data']
    lines.append('module soc (' + ', '.join(soc_ports) + ');')
    lines += [f'  input {name};' for name in soc_ports]
    lines += wires
    lines.append('')
    connections = ', '.join(f'.{name}({name})' for name in ports)
    lines.append(f'  {arguments.module} u_{arguments.module} ({connections});')
    lines.append('')
    lines += registers
    lines.append('endmodule')
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text('\n'.join(lines) + '\n')
    for (neighbour, role, clock), count in sorted(counts.items()):
        say(f'{neighbour} {role} registers on {clock}: {count}')
    say(f'{len(registers)} registers written to {arguments.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
