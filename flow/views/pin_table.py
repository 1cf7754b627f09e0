#!/usr/bin/env python3
# Pin table by edge and layer

import argparse
import re
import sys

EDGES = ('north', 'south', 'west', 'east')


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    die = [int(value) for value in re.search(r'^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text, re.M).groups()]
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S).group(1)
    pins = []
    for block in re.split(r'^\s*- ', section, flags=re.M)[1:]:
        name = block.split()[0].replace('\\', '')
        use = re.search(r'\+ USE (\w+)', block)
        layers = sorted(set(re.findall(r'\+ LAYER (\w+)', block)))
        placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', block)
        if use and use.group(1) in ('POWER', 'GROUND'):
            pins.append((name, 'supply', layers, None))
            continue
        if not placed or len(layers) != 1:
            raise ValueError(f'{path}: pin {name} is not placed on one layer')
        x, y = (int(value) for value in placed.groups())
        # Take the nearest edge of the die
        distances = {'west': x - die[0], 'east': die[2] - x, 'south': y - die[1], 'north': die[3] - y}
        edge = min(distances, key=distances.get)
        position = (x - die[0]) / units if edge in ('north', 'south') else (y - die[1]) / units
        pins.append((name, edge, layers, position))
    return pins


def group_buses(names):
    """Join bits of one bus into name[high:low]."""
    buses = {}
    singles = []
    for name in names:
        match = re.fullmatch(r'(.+)\[(\d+)\]', name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    groups = singles + [f'{bus}[{max(bits)}:{min(bits)}]' if len(bits) > 1 else f'{bus}[{bits[0]}]'
                        for bus, bits in buses.items()]
    return sorted(groups)


def main():
    parser = argparse.ArgumentParser(description='Write the pins of a DEF by edge and layer as a reStructuredText table.')
    parser.add_argument('def_file')
    args = parser.parse_args()
    pins = read_pins(args.def_file)

    rows = []
    for edge in EDGES:
        for layer in sorted({pin[2][0] for pin in pins if pin[1] == edge}):
            chosen = [pin for pin in pins if pin[1] == edge and pin[2] == [layer]]
            positions = [pin[3] for pin in chosen]
            rows.append((edge.capitalize(), layer, str(len(chosen)), f'{min(positions):.1f} to {max(positions):.1f}',
                         ', '.join(f'``{group}``' for group in group_buses([pin[0] for pin in chosen]))))
    supplies = [pin for pin in pins if pin[1] == 'supply']
    for name, _, layers, _ in supplies:
        rows.append(('Both long edges', ', '.join(layers), '1', 'straps', f'``{name}``'))

    print('.. list-table::')
    print('   :header-rows: 1')
    print('   :widths: 12 8 8 16 56')
    print()
    for row in [('Edge', 'Layer', 'Pins', 'From, to (um)', 'Signals')] + rows:
        print(f'   * - {row[0]}')
        for cell in row[1:]:
            print(f'     - {cell}')
    print(f'pins: {len(pins)} pins on {len(rows)} rows', file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main())
