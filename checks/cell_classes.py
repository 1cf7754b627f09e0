#!/usr/bin/env python3
# Placed cells by class

import argparse
import csv
import os
import re
import sys
import time
from collections import Counter, defaultdict

# Kinds of library cell, by master name
SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL)')
CLOCK_GATE = re.compile(r'^ICG')
REPEATER = re.compile(r'^(BUFx|HB\dx|INVx|CKINVDCx)')
TIE = re.compile(r'^TIE(HI|LO)x')
TAP = re.compile(r'^TAPCELL')
FILL = re.compile(r'^(FILLER|DECAP)')
MACRO = re.compile(r'^(rosehip_tile|fakeram)')

# Names that synthesis gives
# Synthesis names its own gates _N_, an inferred register after its RTL signal with a $_
# suffix ($_DFF_P_, $_DFFE_PP_, $_SDFF_PP0_), and the cells that the RTL instantiates
# (the clock gate and reset synchronizer wrappers) by their RTL path.
SYNTH_GATE = re.compile(r'^_\d+_$')
SYNTH_REGISTER = re.compile(r'\$_[A-Z0-9_]+$')
SYNTH_INSTANCE = re.compile(r'(^|\.)u_(icg|stage\d)$')
SYNTH_MACRO = re.compile(r'(^|\.)u_(tile|sram)$')

# Names that the layout flow gives
# The tap step names end caps PHY_EDGE_ROW_* and taps TAP_TAPCELL_ROW_*, fill is FILLER_*,
# the tree builder names its buffers clkbuf_*, the top's SRAM clock step sram_clock_buffer_*,
# port buffering inputN and outputN, hold repair holdN, and setup and design repair rebufferN,
# load_slewN and wireN (repeaters on long wires) for buffers and remapN for logic that it
# rebuilds. A tie cell is named after
# the pin that it feeds, so ties are told by their master alone.
LAYOUT_RULES = [
    ('taps', re.compile(r'^(PHY_EDGE_ROW_[\d_]+_(Left|Right)_\d+|TAP_TAPCELL_ROW_[\d_]+)$'), TAP),
    ('fill', re.compile(r'^FILLER_\d+_\d+$'), FILL),
    ('clock tree', re.compile(r'^(clkbuf_[\w]+|sram_clock_buffer_\d+)$'), REPEATER),
    ('hold cells', re.compile(r'^hold\d+$'), REPEATER),
    ('port buffers', re.compile(r'^(input|output)\d+$'), REPEATER),
    ('repair buffers', re.compile(r'^(rebuffer|load_slew|wire)\d+$'), REPEATER),
    ('repair logic', re.compile(r'^remap\d+$'), None),
]

# Spare cells, their ties included, are named after their cluster
SPARE = re.compile(r'^spare_c\d+_\w+$')

CLASSES = ['logic', 'repair logic', 'registers', 'clock gates', 'clock tree', 'broadcast repeaters',
           'candidate repeaters', 'cost repeaters', 'repair buffers', 'hold cells', 'port buffers', 'ties',
           'spares', 'taps', 'fill', 'macros']
APART = ('taps', 'fill', 'macros')

# Repeaters of the buses
# A repair buffer belongs to a bus when it lies on the chain of repeaters between a tile pin
# of that bus and the cell that drives the pin, or the cells that the pin drives.
BUSES = [('broadcast repeaters', 'bcast_'), ('candidate repeaters', 'cand_'), ('cost repeaters', 'cost_')]

# Places of hold cells
# A hold cell is placed by the loads at the end of its chain of repeaters and by the driver
# at its start. Any SRAM pin among the loads makes it an SRAM input, and any tile pin a tile
# input, as does, inside the tile, a driver that is one of the tile's input ports. Loads that
# are all scan inputs (SI) behind a register make a scan link. The rest is other, split by
# its driver.
HOLD_PLACES = ['scan links', 'SRAM inputs', 'tile inputs', 'other']
OTHER_ORIGINS = ['from input ports', 'from registers', 'from logic']


class ClassError(Exception):
    pass


def say(text):
    print(f'cells: {text}', flush=True)


def plain(name):
    """Drop the escapes of a DEF or Verilog name."""
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return re.sub(r'\\(.)', r'\1', name)


# Library
def read_lef(paths):
    """Return the size and the pin directions of every macro of the LEF files."""
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ClassError(f'{path}: {error}')
        found = 0
        for match in re.finditer(r'^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s)', text, re.M | re.S):
            body = match.group(2)
            size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body, re.M)
            if not size:
                raise ClassError(f'{path}: macro {match.group(1)} has no SIZE')
            pins = {}
            for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)', body, re.M | re.S):
                direction = re.search(r'DIRECTION\s+(\w+)', pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else 'INOUT'
            macros[match.group(1)] = (float(size.group(1)) * float(size.group(2)), pins)
            found += 1
        if not found:
            raise ClassError(f'{path}: no MACRO read')
    return macros


# Layout
def read_def(path):
    """Return the design, its components (name to master) and its nets (name to pin list)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ClassError(f'{path}: {error}')
    design = re.search(r'^\s*DESIGN\s+(\S+)\s*;', text, re.M)
    components = re.search(r'^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS', text, re.M | re.S)
    pins = re.search(r'^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS', text, re.M | re.S)
    nets = re.search(r'^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS', text, re.M | re.S)
    if not (design and components and pins and nets):
        raise ClassError(f'{path}: no DESIGN, COMPONENTS, PINS or NETS section')

    masters = {}
    for statement in components.group(2).split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] != '-' or len(words) < 3:
            raise ClassError(f'{path}: unread component {statement.strip()[:80]!r}')
        masters[plain(words[1])] = words[2]
    if len(masters) != int(components.group(1)):
        raise ClassError(f'{path}: COMPONENTS says {components.group(1)}, {len(masters)} read')

    ports = {}
    for statement in pins.group(2).split(';'):
        words = statement.split()
        if not words:
            continue
        if 'DIRECTION' in words:
            ports[plain(words[1])] = words[words.index('DIRECTION') + 1]

    connections = {}
    for statement in nets.group(2).split(';'):
        head = statement.split('+', 1)[0]
        words = head.split()
        if not words:
            continue
        if words[0] != '-' or len(words) < 2:
            raise ClassError(f'{path}: unread net {statement.strip()[:80]!r}')
        members = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        connections[plain(words[1])] = [(plain(instance), pin) for instance, pin in members]
    if len(connections) != int(nets.group(1)):
        raise ClassError(f'{path}: NETS says {nets.group(1)}, {len(connections)} read')
    return design.group(1), masters, ports, connections


def read_netlist(path, top):
    """Return the instance names and masters of one module of a Verilog netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ClassError(f'{path}: {error}')
    module = re.search(r'^module\s+' + re.escape(top) + r'\b(.*?)^endmodule', text, re.M | re.S)
    if not module:
        raise ClassError(f'{path}: no module {top}')
    masters = {}
    keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'}
    for match in re.finditer(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(', module.group(1), re.M):
        if match.group(1) in keywords:
            continue
        masters[plain(match.group(2))] = match.group(1)
    if not masters:
        raise ClassError(f'{path}: no instance in module {top}')
    return masters


# Rules
def classify(name, master):
    """Return the class of one instance, or raise if no rule takes it."""
    if MACRO.match(master):
        if not SYNTH_MACRO.search(name):
            raise ClassError(f'{name} ({master}): a macro under a name that the RTL does not give')
        return 'macros'
    if SPARE.match(name):
        return 'spares'
    if TIE.match(master):
        return 'ties'
    for label, pattern, kind in LAYOUT_RULES:
        if pattern.match(name):
            if kind is not None and not kind.match(master):
                raise ClassError(f'{name} ({master}): named as {label} but of another kind of cell')
            return label
    if SYNTH_GATE.match(name) or SYNTH_REGISTER.search(name) or SYNTH_INSTANCE.search(name):
        if SEQUENTIAL.match(master):
            return 'registers'
        if CLOCK_GATE.match(master):
            return 'clock gates'
        if SYNTH_REGISTER.search(name) or TAP.match(master) or FILL.match(master):
            raise ClassError(f'{name} ({master}): a register name on a {master}')
        return 'logic'
    raise ClassError(f'{name} ({master}): no rule takes this instance')


class Design:
    def __init__(self, masters, ports, connections, library):
        self.masters = masters
        self.library = library
        self.drivers = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        for net, members in connections.items():
            for instance, pin in members:
                if instance == 'PIN':
                    direction = ports.get(pin, 'INOUT')
                    terminal = ('port', pin)
                    if direction == 'INPUT':
                        self.drivers[net] = terminal
                    else:
                        self.loads[net].append(terminal)
                    continue
                master = masters.get(instance)
                if master is None:
                    raise ClassError(f'net {net} names {instance}, which is no component')
                if master not in library:
                    raise ClassError(f'{instance}: master {master} is in no LEF')
                direction = library[master][1].get(pin)
                if direction is None:
                    raise ClassError(f'{instance}: {master} has no pin {pin}')
                self.pin_net[(instance, pin)] = net
                if direction == 'OUTPUT':
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_repeater(self, instance):
        return instance in self.masters and REPEATER.match(self.masters[instance]) is not None

    def repeater_pins(self, instance):
        pins = self.library[self.masters[instance]][1]
        inputs = [pin for pin, direction in pins.items() if direction == 'INPUT']
        outputs = [pin for pin, direction in pins.items() if direction == 'OUTPUT']
        if len(inputs) != 1 or len(outputs) != 1:
            raise ClassError(f'{instance}: {self.masters[instance]} is not a one-input repeater')
        return inputs[0], outputs[0]

    def upstream(self, instance, pin):
        """Walk from an input pin back through repeaters and return them and the source."""
        passed = []
        net = self.pin_net.get((instance, pin))
        while net is not None:
            source = self.drivers.get(net)
            if source is None or source[0] == 'port' or not self.is_repeater(source[0]):
                return passed, source
            passed.append(source[0])
            net = self.pin_net.get((source[0], self.repeater_pins(source[0])[0]))
        return passed, None

    def downstream(self, instance):
        """Walk from a repeater's output forward and return the repeaters passed and the end loads."""
        passed = []
        ends = []
        pending = [instance]
        while pending:
            current = pending.pop()
            output = self.repeater_pins(current)[1]
            net = self.pin_net.get((current, output))
            for load in self.loads.get(net, []) if net else []:
                if load[0] != 'port' and self.is_repeater(load[0]):
                    passed.append(load[0])
                    pending.append(load[0])
                else:
                    ends.append(load)
        return passed, ends


# Bus repeaters at the top
def bus_repeaters(design, classes):
    """Move the repair buffers on nets to and from the tile pins into the class of their bus."""
    moved = Counter()
    for instance, master in design.masters.items():
        if master != 'rosehip_tile':
            continue
        for pin, direction in design.library[master][1].items():
            label = next((label for label, prefix in BUSES if pin.startswith(prefix)), None)
            if label is None or (instance, pin) not in design.pin_net:
                continue
            if direction == 'INPUT':
                passed, _ = design.upstream(instance, pin)
            else:
                net = design.pin_net[(instance, pin)]
                passed = []
                for load in design.loads.get(net, []):
                    if load[0] != 'port' and design.is_repeater(load[0]):
                        passed.append(load[0])
                        passed += design.downstream(load[0])[0]
            for repeater in passed:
                if classes[repeater] == 'repair buffers':
                    classes[repeater] = label
                    moved[label] += 1
                elif classes[repeater] in dict(BUSES) and classes[repeater] != label:
                    raise ClassError(f'{repeater} drives the pins of two buses')
    return moved


# Hold cells by place
def hold_place(design, instance, level):
    """Say where a hold cell sits, from the ends that it drives and the source that drives it."""
    input_pin = design.repeater_pins(instance)[0]
    _, source = design.upstream(instance, input_pin)
    _, ends = design.downstream(instance)
    if not ends:
        raise ClassError(f'hold cell {instance} drives nothing')
    if source is None:
        raise ClassError(f'hold cell {instance} has no driver')
    kinds = set()
    for end in ends:
        if end[0] == 'port':
            kinds.add('port')
            continue
        master = design.masters[end[0]]
        if master.startswith('fakeram'):
            kinds.add('sram')
        elif master == 'rosehip_tile':
            kinds.add('tile')
        elif SEQUENTIAL.match(master) and end[1] == 'SI':
            kinds.add('scan')
        else:
            kinds.add('other')
    if source[0] == 'port':
        origin = 'from input ports'
    elif SEQUENTIAL.match(design.masters[source[0]]):
        origin = 'from registers'
    else:
        origin = 'from logic'

    if 'sram' in kinds:
        return 'SRAM inputs'
    if 'tile' in kinds or (level == 'rosehip_tile' and origin == 'from input ports'):
        return 'tile inputs'
    if kinds == {'scan'} and origin == 'from registers':
        return 'scan links'
    return 'other ' + origin


def table(header, rows):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ['  '.join(str(value).rjust(width) if index else str(value).ljust(width)
                       for index, (value, width) in enumerate(zip(header, widths)))]
    for row in rows:
        lines.append('  '.join(str(value).rjust(width) if index else str(value).ljust(width)
                               for index, (value, width) in enumerate(zip(row, widths))))
    return lines


def main():
    parser = argparse.ArgumentParser(description='Count the placed cells of a level by class and its hold cells by place.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True, help='LEF of the cells or of a macro')
    parser.add_argument('--synth', help='synthesized netlist, counted by the same rules for comparison')
    parser.add_argument('--out', required=True, help='output path without extension')
    args = parser.parse_args()

    started = time.time()
    try:
        say(f'reading {len(args.lef)} LEF files')
        library = read_lef(args.lef)
        say(f'reading {args.def_file}')
        name, masters, ports, connections = read_def(args.def_file)
        say(f'{name}: {len(masters)} components, {len(connections)} nets')
        for master in set(masters.values()):
            if master not in library:
                raise ClassError(f'master {master} is in no LEF')

        # Sort every component by its name and master
        classes = {instance: classify(instance, master) for instance, master in masters.items()}
        design = Design(masters, ports, connections, library)
        moved = bus_repeaters(design, classes)
        for label, count in moved.items():
            say(f'{count} repair buffers on the {label.split()[0]} bus')

        # Place each hold cell
        places = {instance: hold_place(design, instance, name) for instance, label in classes.items() if label == 'hold cells'}

        synthesized = None
        if args.synth:
            say(f'reading {args.synth}')
            synth_masters = read_netlist(args.synth, name)
            synthesized = Counter(classify(instance, master) for instance, master in synth_masters.items())
    except ClassError as error:
        say(f'FAIL {error}')
        print('CELL CLASSES FAIL')
        return 1

    # Count and sum the area
    counts = Counter(classes.values())
    areas = Counter()
    for instance, label in classes.items():
        areas[label] += library[masters[instance]][0]
    place_counts = Counter()
    place_areas = Counter()
    for instance, place in places.items():
        keys = [place, 'other'] if place.startswith('other ') else [place]
        for key in keys:
            place_counts[key] += 1
            place_areas[key] += library[masters[instance]][0]

    rows = []
    for label in CLASSES:
        if label in dict(BUSES) and name != 'rosehip':
            continue
        row = [label, counts[label], f'{areas[label]:.2f}']
        if synthesized is not None:
            row.append(synthesized[label])
        rows.append(row)
    placed = [label for label in CLASSES if label not in APART]
    total = ['placed cells', sum(counts[label] for label in placed), f'{sum(areas[label] for label in placed):.2f}']
    if synthesized is not None:
        total.append(sum(synthesized[label] for label in placed))
    rows.append(total)
    header = ['Class', 'Cells', 'Area um2'] + (['Synthesized'] if synthesized is not None else [])

    hold_rows = []
    for place in HOLD_PLACES:
        hold_rows.append([place, place_counts[place], f'{place_areas[place]:.2f}'])
        if place == 'other':
            hold_rows += [[f'  {origin}', place_counts[f'other {origin}'], f'{place_areas[f"other {origin}"]:.2f}']
                          for origin in OTHER_ORIGINS]
    hold_rows.append(['hold cells', len(places), f'{areas["hold cells"]:.2f}'])
    hold_header = ['Hold cells by place', 'Cells', 'Area um2']

    lines = [f'Cells of {name} by class ({args.def_file})', '']
    lines += table(header, rows)
    lines += ['', f'Placed cells leave out {", ".join(APART)}.', '']
    lines += table(hold_header, hold_rows)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + '.csv', 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['table', 'class', 'cells', 'area_um2'] + (['synthesized'] if synthesized is not None else []))
        for row in rows:
            writer.writerow(['class'] + row)
        for place, count, area in hold_rows:
            label = f'other {place.strip()}' if place.startswith('  ') else place
            writer.writerow(['hold place', label, count, area] + ([''] if synthesized is not None else []))
    with open(args.out + '.txt', 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for line in lines:
        print(f'cells: {line}' if line else 'cells:')
    say(f'wrote {args.out}.txt and {args.out}.csv in {time.time() - started:.0f} s')
    print('CELL CLASSES DONE')
    return 0


if __name__ == '__main__':
    sys.exit(main())
