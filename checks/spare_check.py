#!/usr/bin/env python3
# Spare cell check

import argparse
import re
import sys
from collections import Counter, defaultdict

import liberty

CLUSTER = re.compile(r'^spare_c(\d+)_')
TIE_OUTPUTS = {'TIELOx1': 'L', 'TIEHIx1': 'H'}


class CheckError(Exception):
    pass


def say(text):
    print(f'spares: {text}', flush=True)


def base_name(master):
    return re.sub(r'_ASAP7_75t_(R|L|SL)$', '', master)


def flavour(master):
    match = re.search(r'_ASAP7_75t_(R|L|SL)$', master)
    return {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}[match.group(1)] if match else 'other'


# Masters' class and size from LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f'{path}: {error}')
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1\b', text, re.M | re.S):
            body = match.group(2)
            size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
            kind = re.search(r'^\s*CLASS\s+(\S+)', body, re.M)
            if not size or not kind:
                raise CheckError(f'{path}: macro {match.group(1)} has no SIZE or CLASS')
            macros[match.group(1)] = (kind.group(1), float(size.group(1)), float(size.group(2)))
    if not macros:
        raise CheckError('no macro read from the LEF files')
    return macros


# Components with their place, and the pins of every net
def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f'{path}: {error}')
    units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    section = re.search(r'^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS', text, re.M | re.S)
    nets = re.search(r'^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS', text, re.M | re.S)
    if not units or not section or not nets:
        raise CheckError(f'{path}: no UNITS, COMPONENTS or NETS section')
    scale = float(units.group(1))

    components = {}
    for statement in section.group(2).split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] != '-' or len(words) < 3:
            raise CheckError(f'{path}: unread component statement {statement.strip()[:80]!r}')
        place = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', statement)
        if not place:
            raise CheckError(f'{path}: component {words[1]} is not placed')
        components[unescape(words[1])] = (words[2], int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
    if len(components) != int(section.group(1)):
        raise CheckError(f'{path}: COMPONENTS says {section.group(1)}, {len(components)} read')

    pins = {}
    count = 0
    for statement in re.split(r';\s*$', nets.group(2), flags=re.M):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r'-\s+(\S+)(.*)', statement, re.S)
        if not match:
            raise CheckError(f'{path}: unread net statement {statement[:80]!r}')
        count += 1
        body = match.group(2).split('+')[0]
        pins[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', body)]
    if count != int(nets.group(1)):
        raise CheckError(f'{path}: NETS says {nets.group(1)}, {count} read')
    return components, pins


def unescape(name):
    return name.replace('\\', '')


# Centre of a placed component
def centre(component, macros):
    master, x, y, orientation = component
    _, width, height = macros[master]
    if orientation in ('R90', 'R270', 'MXR90', 'MYR90', 'E', 'W', 'FE', 'FW'):
        width, height = height, width
    return x + width / 2, y + height / 2


# Required cells of one cluster, as BASE=COUNT
def read_mix(entries):
    mix = {}
    for entry in entries:
        name, _, count = entry.partition('=')
        if not name or not count.isdigit():
            raise CheckError(f'unread --mix entry {entry!r}')
        mix[name] = int(count)
    return mix


# Fixed and free spares as the layout session listed them
def read_listing(path):
    listing = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith('#'):
                    continue
                if len(words) != 3 or words[2] not in ('0', '1'):
                    raise CheckError(f'{path}:{number}: unread line {line.strip()!r}')
                listing[words[0]] = (words[1], words[2] == '1')
    except OSError as error:
        raise CheckError(f'{path}: {error}')
    return listing


# Spares that a metal fix has taken, named anywhere in a report of the fix
def read_used(path, spares):
    try:
        with open(path) as handle:
            words = re.findall(r'[\w\\]+', handle.read())
    except OSError as error:
        raise CheckError(f'{path}: {error}')
    return {unescape(word) for word in words if unescape(word) in spares}


def check(args):
    failures = []
    macros = read_lef(args.lef)
    say(f'reading {len(args.liberty)} Liberty files')
    try:
        _, cells = liberty.read_libraries(args.liberty)
    except liberty.LibertyError as error:
        raise CheckError(str(error))
    say(f'reading {args.def_file}')
    components, nets = read_def(args.def_file)
    mix = read_mix(args.mix)

    # Sort the components
    spares = {}
    design_area = 0.0
    spare_area = 0.0
    registers = []
    for name, component in components.items():
        master = component[0]
        if master not in macros:
            raise CheckError(f'no LEF for {master} ({name})')
        kind, width, height = macros[master]
        if not kind.startswith('CORE') or kind in ('CORE SPACER', 'CORE WELLTAP') or re.match(r'(TAPCELL|FILLER|DECAP)', master):
            continue
        if kind != 'CORE':
            continue
        area = width * height
        if name.startswith('spare'):
            spares[name] = component
            spare_area += area
            continue
        design_area += area
        cell = cells.get(master)
        if cell is None:
            raise CheckError(f'no Liberty cell for {master} ({name})')
        if cell.sequential and not cell.clock_gate:
            registers.append((name, centre(component, macros)))
    say(f'{len(components)} components, {len(registers)} registers, {len(spares)} spare cells')
    if not spares:
        raise CheckError('the layout holds no spare cell')

    # Group the spares into clusters
    clusters = defaultdict(list)
    for name, component in sorted(spares.items()):
        match = CLUSTER.match(name)
        if not match:
            failures.append(f'{name} belongs to no cluster')
            continue
        clusters[int(match.group(1))].append(name)

    # Count the spares by type and flavour
    types = Counter((base_name(component[0]), flavour(component[0])) for component in spares.values())
    say('spares by type and flavour:')
    for (base, vt), count in sorted(types.items()):
        say(f'  {base:<10} {vt:<5} {count:5d}')
    for name, component in spares.items():
        if flavour(component[0]) != 'RVT':
            failures.append(f'{name} is {component[0]}, not RVT')

    # Judge the share of the standard-cell area
    share = spare_area / (design_area + spare_area)
    say(f'spare area {spare_area:.1f} um2 of {design_area + spare_area:.1f} um2 standard-cell area, {100 * share:.2f} % '
        f'(without spares {design_area:.1f} um2; bounds {100 * args.share_min:.1f} to {100 * args.share_max:.1f} %)')
    if not args.share_min <= share <= args.share_max:
        failures.append(f'spares take {100 * share:.2f} % of the standard-cell area, outside {100 * args.share_min:.1f} '
                        f'to {100 * args.share_max:.1f} %')

    # Find where each pin of a spare connects
    connected = defaultdict(dict)
    for net, members in nets.items():
        for inst, pin in members:
            if inst in spares:
                connected[inst][pin] = net

    # Take the spares that a fix uses
    used = set(args.used)
    for path in args.used_list:
        found = read_used(path, spares)
        if not found:
            failures.append(f'{path} names no spare of the layout')
        used |= found
    strangers = sorted(name for name in args.used if name not in spares)
    if strangers:
        failures.append(f'no spare cells {", ".join(strangers)} in the layout')

    # Judge each cluster's mix, ties, outputs and extent
    complete = []
    free_complete = []
    used_lines = []
    floating = 0
    for number, names in sorted(clusters.items()):
        label = f'cluster {number:02d}'
        counts = Counter(base_name(spares[name][0]) for name in names)
        missing = [f'{base} ({counts[base]} of {count})' for base, count in mix.items() if counts[base] < count]
        if missing:
            failures.append(f'{label} lacks {", ".join(missing)}')
        ties = {}
        for name in names:
            base = base_name(spares[name][0])
            if base in TIE_OUTPUTS:
                net = connected[name].get(TIE_OUTPUTS[base])
                if net is None:
                    failures.append(f'{label}: tie {name} drives nothing')
                else:
                    ties[net] = name
        for name in names:
            master = spares[name][0]
            cell = cells.get(master)
            if cell is None:
                raise CheckError(f'no Liberty cell for {master} ({name})')
            if base_name(master) in TIE_OUTPUTS:
                continue

            # A used spare has every input connected and drives a net, and may keep an input
            # on a tie of its own cluster for a constant
            if name in used:
                pins = [f'{pin} {connected[name].get(pin, "open")}' for pin in cell.inputs() + cell.outputs()]
                used_lines.append(f'  {name:<22} {base_name(master):<10} {", ".join(pins)}')
                for pin in cell.inputs():
                    if connected[name].get(pin) is None:
                        failures.append(f'{label}: input {name}/{pin} of a used spare is floating')
                        floating += 1
                if all(connected[name].get(pin) in ties for pin in cell.inputs()):
                    failures.append(f'{label}: {name} is named as used, and every input is still on a tie')
                elif cell.sequential and connected[name].get('CLK') in ties:
                    failures.append(f'{label}: {name} is named as used, and its clock is still on a tie')
                loads = [net for net in (connected[name].get(pin) for pin in cell.outputs())
                         if net is not None and len(nets[net]) > 1]
                if not loads:
                    failures.append(f'{label}: {name} is named as used, and its output drives nothing')
                continue
            for pin in cell.inputs():
                net = connected[name].get(pin)
                if net is None:
                    failures.append(f'{label}: input {name}/{pin} is floating')
                    floating += 1
                elif net not in ties:
                    failures.append(f'{label}: input {name}/{pin} is on {net}, not on a tie of its cluster')
            for pin in cell.outputs():
                net = connected[name].get(pin)
                if net is not None and len(nets[net]) > 1:
                    failures.append(f'{label}: output {name}/{pin} drives {net}')
        for net in ties:
            strangers = [f'{inst}/{pin}' for inst, pin in nets[net] if inst not in names]
            if strangers:
                failures.append(f'{label}: tie net {net} also reaches {", ".join(strangers[:3])}')
        free = Counter(base_name(spares[name][0]) for name in names if name not in used)
        if all(free[base] >= count for base, count in mix.items()):
            free_complete.append(number)

        # Take the cluster's centre as the mean of its cells' centres
        points = [centre(spares[name], macros) for name in names]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        extent = max(abs(px - x) + abs(py - y) for px, py in points)
        if extent > args.extent:
            failures.append(f'{label}: a cell lies {extent:.1f} um from the cluster centre, over {args.extent} um')
        if not missing:
            complete.append((number, x, y))
        say(f'{label}: {len(names)} cells at ({x:.1f}, {y:.1f}), extent {extent:.1f} um, {len(ties)} tie nets'
            f'{", incomplete" if missing else ""}')
    say(f'{len(clusters)} clusters, {len(complete)} complete; {floating} floating inputs')
    if args.used or args.used_list:
        say(f'{len(used)} spares in use:')
        for line in used_lines:
            say(line)
        partial = sorted(number for number in clusters if number not in free_complete)
        say(f'{len(free_complete)} clusters keep every free spare of the mix; '
            f'clusters {", ".join(f"{number:02d}" for number in partial)} lend spares to the fix')

    # Judge the distance from each register to the nearest complete cluster
    if registers and complete:
        worst_name, worst = None, -1.0
        for name, (rx, ry) in registers:
            nearest = min(abs(rx - x) + abs(ry - y) for _, x, y in complete)
            if nearest > worst:
                worst_name, worst = name, nearest
        say(f'largest distance from a register to a complete cluster: {worst:.1f} um ({worst_name}), '
            f'bound {args.reach} um')
        if worst > args.reach:
            far = sum(1 for _, (rx, ry) in registers
                      if min(abs(rx - x) + abs(ry - y) for _, x, y in complete) > args.reach)
            failures.append(f'{far} registers lie over {args.reach} um from a complete cluster, the farthest '
                            f'{worst_name} at {worst:.1f} um')
    elif not complete:
        failures.append('no complete cluster')

    # Judge the fixed and free spares that the layout session listed
    if args.listing:
        listing = read_listing(args.listing)
        if set(listing) != set(spares):
            failures.append(f'the listing {args.listing} names {len(listing)} spares, the layout {len(spares)}')
        for name, (master, fixed) in sorted(listing.items()):
            if name in used:
                continue
            flop = liberty_sequential(cells, master)
            if flop and fixed:
                failures.append(f'{name} is a flop and dont_touch')
            if not flop and not fixed:
                failures.append(f'{name} is not dont_touch')
        fixed = sum(1 for _, is_fixed in listing.values() if is_fixed)
        say(f'dont_touch read from {args.listing}: {fixed} of {len(listing)} spares')
    else:
        failures.append('no dont_touch listing given')
    return failures


def liberty_sequential(cells, master):
    cell = cells.get(master)
    if cell is None:
        raise CheckError(f'no Liberty cell for {master}')
    return cell.sequential


def main():
    parser = argparse.ArgumentParser(description='Judge the spare cells of a final layout.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True, help='cell and macro LEF files')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--listing', help='spare list with dont_touch flags, written by the layout session')
    parser.add_argument('--mix', action='append', required=True, help='BASE=COUNT that every cluster holds')
    parser.add_argument('--used', action='append', default=[], help='spare that a metal fix uses')
    parser.add_argument('--used-list', action='append', default=[],
                        help='report of a metal fix; every spare that it names is in use')
    parser.add_argument('--reach', type=float, required=True, help='largest register to cluster distance in um')
    parser.add_argument('--extent', type=float, default=10.0, help='largest cell to cluster centre distance in um')
    parser.add_argument('--share-min', type=float, default=0.005)
    parser.add_argument('--share-max', type=float, default=0.01)
    args = parser.parse_args()
    try:
        failures = check(args)
    except CheckError as error:
        say(f'FAIL {error}')
        return 1
    for failure in failures[:40]:
        say(f'miss: {failure}')
    if len(failures) > 40:
        say(f'... and {len(failures) - 40} more')
    say('SPARES FAIL' if failures else 'SPARES PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
