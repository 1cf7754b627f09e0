#!/usr/bin/env python3
# Metal-only ECO: DEF splice and checks

import argparse
import re
import sys
from pathlib import Path

HIGH_LAYERS = {'M6', 'M7', 'M8', 'M9', 'Pad', 'V5', 'V6', 'V7', 'V8', 'V9'}


class CheckError(Exception):
    pass


def say(text):
    print(f'metal eco: {text}', flush=True)


# Cut a DEF into its sections
# Returns the text ahead of the first section and a list of parts, each either the text
# between sections or a section (name, header line, entries, end line), where each entry
# is the text of one '- name ... ;' item.
def read_def(path):
    try:
        lines = Path(path).read_text().splitlines(keepends=True)
    except OSError as error:
        raise CheckError(f'{path}: {error}')
    head = []
    parts = []
    current = None
    entry = None
    for line in lines:
        if current is None:
            match = re.match(r'^(VIAS|NONDEFAULTRULES|REGIONS|COMPONENTS|PINS|SPECIALNETS|NETS|GROUPS|BLOCKAGES)'
                             r'\s+\d+\s*;', line)
            if match:
                current = (match.group(1), line, [])
            elif parts:
                parts.append(line)
            else:
                head.append(line)
            continue
        if line.startswith('END ' + current[0]):
            if entry is not None:
                current[2].append(entry)
            parts.append((current[0], current[1], current[2], line))
            current = None
            entry = None
            continue
        if line.lstrip().startswith('- ') and (entry is None or entry.rstrip().endswith(';')):
            if entry is not None:
                current[2].append(entry)
            entry = line
        else:
            entry = (entry or '') + line
    if current is not None:
        raise CheckError(f'{path}: section {current[0]} has no end')
    return ''.join(head), parts


def entry_name(entry):
    return entry.split()[1]


def section(parts, name):
    for part in parts:
        if isinstance(part, tuple) and part[0] == name:
            return part
    return None


def entries_by_name(sections, name):
    found = section(sections, name)
    return {} if found is None else {entry_name(entry): entry for entry in found[2]}


# Pins and routing of one net entry
# The pins are (instance, pin) pairs, with PIN for a port, and the routing is the text
# from the first '+ ROUTED' or '+ FIXED' on.
def net_parts(entry):
    match = re.search(r'\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b', entry)
    connections = entry if match is None else entry[:match.start()]
    routing = '' if match is None else entry[match.start():]
    pins = set(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', connections))
    return pins, routing


def write_def(path, head, parts):
    with open(path, 'w') as handle:
        handle.write(head)
        for part in parts:
            if isinstance(part, str):
                handle.write(part)
                continue
            name, header, entries, end = part
            handle.write(re.sub(r'\d+', str(len(entries)), header, count=1))
            handle.writelines(entries)
            handle.write(end)


def read_list(path):
    try:
        return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        raise CheckError(f'{path}: {error}')


# Names that a patch's name can have in DEF, where brackets of internal names are escaped
def def_names(name):
    return {name, name.replace('[', '\\[').replace(']', '\\]')}


# Splice the changed nets' entries of the routed DEF into the start DEF
# Every other entry of the start DEF is kept as it was written, and vias that the router
# added are defined after the start's own.
def splice(arguments):
    head, sections = read_def(arguments.start)
    routed_head, routed_sections = read_def(arguments.routed)
    changed = set(read_list(arguments.nets))
    routed_nets = entries_by_name(routed_sections, 'NETS')
    missing = sorted(changed - set(routed_nets))
    if missing:
        raise CheckError(f'the routed DEF lacks {len(missing)} changed nets: {" ".join(missing[:10])}')

    result = []
    for part in sections:
        if isinstance(part, str):
            result.append(part)
            continue
        name, header, entries, end = part
        if name == 'NETS':
            kept = [routed_nets[entry_name(entry)] if entry_name(entry) in changed else entry for entry in entries]
            known = {entry_name(entry) for entry in entries}
            added = [routed_nets[net] for net in sorted(changed - known)]
            entries = kept + added
            say(f'{len(changed) - len(added)} nets replaced and {len(added)} added')
        elif name == 'VIAS':
            routed_vias = entries_by_name(routed_sections, 'VIAS')
            known = {entry_name(entry) for entry in entries}
            added = [entry for via, entry in routed_vias.items() if via not in known]
            entries = entries + added
            if added:
                say(f'{len(added)} vias added to the VIAS section')
        result.append((name, header, entries, end))
    write_def(arguments.out, head, result)
    say(f'wrote {arguments.out}')
    return 0


# List the rectangle patches of every routed net
# DEF writes a patch as 'LAYER ( x y ) RECT ( dx1 dy1 dx2 dy2 )', and the wire path
# iterator of the database skips them, so the held nets take them from here.
def patches(arguments):
    head, parts = read_def(arguments.start)
    count = 0
    with open(arguments.out, 'w') as handle:
        for net, entry in entries_by_name(parts, 'NETS').items():
            for layer, x, y, dx1, dy1, dx2, dy2 in re.findall(
                    r'\b(M\d|Pad)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) '
                    r'RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', entry):
                x, y = int(x), int(y)
                handle.write(f'{net} {layer} {x + int(dx1)} {y + int(dy1)} {x + int(dx2)} {y + int(dy2)}\n')
                count += 1
    say(f'{count} rectangle patches listed in {arguments.out}')
    return 0


# Read a gate-level patch: (master, instance, {pin: net})
def read_patch(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f'{path}: {error}')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    statements = []
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r'^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$', statement, re.S)
        if not match:
            raise CheckError(f'{path}: unread statement {statement!r}')
        pins = {pin: value.lstrip('\\') for pin, value in
                re.findall(r'\.\s*(\w+)\s*\(\s*([^()]*?)\s*\)', match.group(3))}
        statements.append((match.group(1), match.group(2).lstrip('\\'), pins))
    return statements


# Layers of each via, from the technology LEF and the DEF's VIAS section
def via_layers(lef, sections):
    layers = {}
    try:
        text = Path(lef).read_text()
    except OSError as error:
        raise CheckError(f'{lef}: {error}')
    for name, body in re.findall(r'^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1', text, re.M | re.S):
        layers[name] = set(re.findall(r'^\s*LAYER\s+(\S+)\s*;', body, re.M))
    for entry in (section(sections, 'VIAS') or ('', '', []))[2]:
        found = set(re.findall(r'\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', entry))
        names = {layer for triple in found for layer in triple}
        names |= set(re.findall(r'\+\s*RECT\s+(\S+)', entry))
        layers[entry_name(entry)] = names
    return layers


# Run every check of the metal-only ECO
# Each failure is listed, and the run fails if any is found.
def check(arguments):
    start_head, start = read_def(arguments.start)
    final_head, final = read_def(arguments.final)
    changed = set(read_list(arguments.nets))
    failures = []

    # Compare the sections that the ECO keeps
    for name in ['COMPONENTS', 'PINS', 'SPECIALNETS', 'NONDEFAULTRULES', 'REGIONS', 'GROUPS', 'BLOCKAGES']:
        before = section(start, name)
        after = section(final, name)
        if (before is None) != (after is None) or (before and before[2] != after[2]):
            failures.append(f'cells: section {name} differs from the start DEF')
    if start_head != final_head:
        failures.append('cells: the DEF header (die, rows, tracks) differs from the start DEF')
    start_vias = entries_by_name(start, 'VIAS')
    final_vias = entries_by_name(final, 'VIAS')
    for via, entry in start_vias.items():
        if final_vias.get(via) != entry:
            failures.append(f'cells: via {via} is changed or gone')

    # Check the held wiring
    start_nets = entries_by_name(start, 'NETS')
    final_nets = entries_by_name(final, 'NETS')
    held = 0
    for net, entry in start_nets.items():
        if net in changed:
            continue
        held += 1
        if final_nets.get(net) != entry:
            failures.append(f'held wiring: net {net} differs from the start DEF')
    for net in final_nets:
        if net not in start_nets and net not in changed:
            failures.append(f'held wiring: net {net} is new but not in the changed list')
    say(f'held wiring: {held} nets compared with the start DEF')

    # Check the layers of the changed nets
    layers = via_layers(arguments.lef, final)
    metal1 = 0
    for net in sorted(changed):
        if net not in final_nets:
            failures.append(f'layers: changed net {net} is missing')
            continue
        pins, routing = net_parts(final_nets[net])
        used = set()
        for token in re.findall(r'[A-Za-z_][\w.\[\]\\-]*', routing):
            if token in layers:
                used |= layers[token]
            elif re.fullmatch(r'(M\d|V\d|Pad)', token):
                used.add(token)
        high = sorted(used & HIGH_LAYERS)
        if high:
            failures.append(f'layers: net {net} uses {" ".join(high)}')
        metal1 += len(re.findall(r'(?:ROUTED|NEW)\s+M1\s+\([^)]*\)\s+\(', routing))
        if len(pins) > 1 and not routing:
            failures.append(f'layers: net {net} has {len(pins)} pins and no routing')
    say(f'layers: {len(changed)} changed nets checked, {metal1} M1 wire segments among them')

    # Read the spare choices
    choice = {}
    try:
        rows = Path(arguments.spares).read_text().splitlines()[1:]
    except OSError as error:
        raise CheckError(f'{arguments.spares}: {error}')
    for row in rows:
        fields = row.split('\t')
        if len(fields) != 5:
            raise CheckError(f'{arguments.spares}: unread row {row!r}')
        choice[fields[0]] = (fields[2], fields[3])

    # Find each pin's net in the final DEF
    net_of = {}
    for net, entry in final_nets.items():
        for pin in net_parts(entry)[0]:
            net_of[pin] = net
    start_net_of = {}
    for net, entry in start_nets.items():
        for pin in net_parts(entry)[0]:
            start_net_of[pin] = net

    # Check the patch pins
    constant_pins = set()
    patch_pins = 0
    instances = {instance for instance, pin in start_net_of}
    for master, name, pins in read_patch(arguments.patch):
        if name in choice:
            instance, cluster = choice[name]
        elif def_names(name) & instances:
            instance, cluster = sorted(def_names(name) & instances)[0], None
        else:
            failures.append(f'patch pins: {name} has no spare and is no existing instance')
            continue
        for pin, value in pins.items():
            patch_pins += 1
            if value in ("1'b0", "1'b1"):
                level = 'hi' if value == "1'b1" else 'lo'
                wanted = {f'spare_{cluster}_{level}'}
                constant_pins.add((instance, pin))
            else:
                wanted = def_names(value)
            if net_of.get((instance, pin)) not in wanted:
                failures.append(f'patch pins: {instance}/{pin} ({name}) is on {net_of.get((instance, pin))}, '
                                f'not {value}')
    say(f'patch pins: {patch_pins} pins checked')

    # Check the spares' ties
    # A spare's inputs are the pins that the start DEF ties. Used spares leave their ties
    # but for constants, and unused ones keep every tie and leave every output open.
    ties = {}
    for net, entry in start_nets.items():
        match = re.fullmatch(r'spare_(c\d+)_(lo|hi)', net)
        if not match:
            continue
        for instance, pin in net_parts(entry)[0]:
            if instance.startswith('spare_'):
                ties.setdefault(instance, {})[pin] = net
    used = {instance for instance, cluster in choice.values()}
    spare_pins = {}
    for instance, pin in net_of:
        if instance in ties:
            spare_pins.setdefault(instance, {})[pin] = net_of[(instance, pin)]
    for instance in sorted(used):
        if instance not in ties:
            failures.append(f'used spares: {instance} is no tied spare of the start DEF')
            continue
        for pin, tie in ties[instance].items():
            if net_of.get((instance, pin)) == tie and (instance, pin) not in constant_pins:
                failures.append(f'used spares: {instance}/{pin} is still on its tie {tie}')
    for instance in sorted(set(ties) - used):
        if spare_pins.get(instance) != ties[instance]:
            failures.append(f'unused spares: {instance} is no longer tied as in the start DEF')
    say(f'spares: {len(used)} used, {len(set(ties) - used)} unused checked')

    # Check the router's violations
    # The routing session sees every held wire, patches included, so the router's report
    # covers held and rerouted nets alike and must be empty.
    report = Path(arguments.drc)
    if not report.exists():
        failures.append(f'router DRC: no report {report}')
    else:
        text = report.read_text()
        violations = re.findall(r'^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$', text, re.M)
        if len(violations) != len(re.findall(r'^violation type', text, re.M)) or (text.strip() and not violations):
            failures.append(f'router DRC: unread entries in {report}')
        for kind, sources, box in violations[:20]:
            failures.append(f'router DRC: {kind} of {sources} at {box}')
        if len(violations) > 20:
            failures.append(f'router DRC: {len(violations) - 20} more violations in {report}')
        say(f'router DRC: {len(violations)} violations')

    for failure in failures[:50]:
        say(f'FAIL {failure}')
    if len(failures) > 50:
        say(f'... {len(failures) - 50} more failures')
    if failures:
        print(f'METAL ECO CHECKS FAIL ({len(failures)})')
        return 1
    print('METAL ECO CHECKS PASS')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Splice and check the metal-only ECO of the top.')
    commands = parser.add_subparsers(dest='command', required=True)
    splice_parser = commands.add_parser('splice')
    splice_parser.add_argument('--start', required=True)
    splice_parser.add_argument('--routed', required=True)
    splice_parser.add_argument('--nets', required=True)
    splice_parser.add_argument('--out', required=True)
    patches_parser = commands.add_parser('patches')
    patches_parser.add_argument('--start', required=True)
    patches_parser.add_argument('--out', required=True)
    check_parser = commands.add_parser('check')
    for option in ['--start', '--final', '--patch', '--spares', '--nets', '--drc', '--lef']:
        check_parser.add_argument(option, required=True)
    arguments = parser.parse_args()
    try:
        return {'splice': splice, 'patches': patches, 'check': check}[arguments.command](arguments)
    except CheckError as error:
        say(f'FAIL {error}')
        print('METAL ECO CHECKS FAIL')
        return 1


if __name__ == '__main__':
    sys.exit(main())
