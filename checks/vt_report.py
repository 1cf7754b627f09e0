#!/usr/bin/env python3
# Threshold voltage mix and leakage

import argparse
import csv
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import liberty

FLAVOURS = (('R', 'RVT'), ('L', 'LVT'), ('SL', 'SLVT'), ('SRAM', 'SRAM'))
SUFFIX = re.compile(r'_ASAP7_75t_(R|L|SL|SRAM)$')
TAP = re.compile(r'^TAPCELL')
FILL = re.compile(r'^(FILLER|FILL|DECAP)')


class ReportError(Exception):
    pass


def read_components(path):
    """Return the design name and the master of every component in a DEF."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f'{path}: {error}')
    design = re.search(r'^\s*DESIGN\s+(\S+)\s*;', text, re.M)
    section = re.search(r'^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS', text, re.M | re.S)
    if not design or not section:
        raise ReportError(f'{path}: no DESIGN or COMPONENTS section')
    components = []
    unplaced = 0
    for statement in section.group(2).split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] != '-' or len(words) < 3:
            raise ReportError(f'{path}: unread component statement {statement.strip()[:80]!r}')
        components.append(words[2])
        if not any(status in words for status in ('PLACED', 'FIXED', 'COVER')):
            unplaced += 1
    if len(components) != int(section.group(1)):
        raise ReportError(f'{path}: COMPONENTS says {section.group(1)}, {len(components)} read')
    return design.group(1), components, unplaced


def corner_label(libraries):
    nominal = libraries[0].nominal
    if 'voltage' not in nominal or 'temperature' not in nominal:
        return ''
    return f'{nominal["voltage"]:.2f} V, {nominal["temperature"]:.0f} C'


def main():
    parser = argparse.ArgumentParser(description='Count cells by threshold flavour and sum their Liberty leakage.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--typical', action='append', required=True, help='TT Liberty file of the cells')
    parser.add_argument('--slow', action='append', required=True, help='SS Liberty file of the cells')
    parser.add_argument('--macro-liberty', action='append', default=[], help='Liberty of a macro, reported apart')
    parser.add_argument('--slvt-max', type=float, required=True, help='largest SLVT share in percent')
    parser.add_argument('--rvt-min', type=float, required=True, help='smallest RVT share in percent')
    parser.add_argument('--enforce', action='store_true', help='exit non-zero when a bound is missed')
    parser.add_argument('--out', required=True, help='output path without extension')
    args = parser.parse_args()

    started = time.time()
    try:
        print(f'vt: reading {args.def_file}')
        design, components, unplaced = read_components(args.def_file)
        print(f'vt: reading {len(args.typical)} TT and {len(args.slow)} SS Liberty files')
        typical_libraries, typical = liberty.read_libraries(args.typical)
        slow_libraries, slow = liberty.read_libraries(args.slow)
        macro_cells = {}
        for path in args.macro_liberty:
            for name, cell in liberty.read_library(path).cells.items():
                macro_cells[name] = cell
    except (ReportError, liberty.LibertyError) as error:
        print(f'vt: FAIL {error}')
        print('VT FAIL')
        return 1

    # Sort the components
    counts = {label: 0 for _, label in FLAVOURS}
    leakage = {label: [0.0, 0.0] for _, label in FLAVOURS}
    taps = fill = 0
    macros = {}
    problems = []
    for master in components:
        if TAP.match(master):
            taps += 1
            continue
        if FILL.match(master):
            fill += 1
            continue
        suffix = SUFFIX.search(master)
        if not suffix:
            macros[master] = macros.get(master, 0) + 1
            continue
        label = dict(FLAVOURS)[suffix.group(1)]
        counts[label] += 1
        for corner, cells in enumerate((typical, slow)):
            cell = cells.get(master)
            if cell is None or cell.leakage is None:
                problems.append(f'{master} has no leakage in the {"TT" if corner == 0 else "SS"} Liberty')
                continue
            leakage[label][corner] += cell.leakage
    if problems:
        for problem in sorted(set(problems)):
            print(f'vt: FAIL {problem}')
        print('VT FAIL')
        return 1

    # Judge the shares
    logic = sum(counts.values())
    if logic == 0:
        print('vt: FAIL no logic cells in the DEF')
        print('VT FAIL')
        return 1
    share = {label: 100.0 * count / logic for label, count in counts.items()}
    missed = []
    if share['SLVT'] > args.slvt_max:
        missed.append(f'SLVT {share["SLVT"]:.1f} % is over {args.slvt_max:g} %')
    if share['RVT'] < args.rvt_min:
        missed.append(f'RVT {share["RVT"]:.1f} % is under {args.rvt_min:g} %')
    bounds = {'RVT': f'at least {args.rvt_min:g} %', 'SLVT': f'at most {args.slvt_max:g} %'}

    # Write the table
    rows = []
    for _, label in FLAVOURS:
        if label == 'SRAM' and counts[label] == 0:
            continue
        rows.append([label, counts[label], f'{share[label]:.1f}', bounds.get(label, ''),
                     f'{leakage[label][0] * 1e6:.3f}', f'{leakage[label][1] * 1e6:.3f}'])
    total_typical = sum(value[0] for value in leakage.values())
    total_slow = sum(value[1] for value in leakage.values())
    rows.append(['logic', logic, '100.0', '', f'{total_typical * 1e6:.3f}', f'{total_slow * 1e6:.3f}'])
    apart = [['taps', taps, ''], ['fill cells', fill, '']]
    for master, count in sorted(macros.items()):
        cell = macro_cells.get(master)
        value = f'{cell.leakage * count * 1e6:.3f}' if cell and cell.leakage is not None else 'no view'
        apart.append([master, count, value])

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + '.csv', 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['flavour', 'cells', 'percent', 'bound', 'leakage_tt_uw', 'leakage_ss_uw'])
        writer.writerows(rows)
        for name, count, value in apart:
            writer.writerow([name, count, '', 'apart', value, ''])

    header = ['Flavour', 'Cells', 'Share %', 'Bound', 'Leakage TT uW', 'Leakage SS uW']
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = [f'Vt mix of {design} ({args.def_file})', '']
    lines.append('  '.join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    for row in rows:
        lines.append('  '.join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append('')
    described = [f'{count} {name}' + (f' ({value} uW at their own corner)' if value not in ('', 'no view') else ' (no Liberty leakage)' if value else '')
                 for name, count, value in apart]
    lines.append(f'Reported apart: {", ".join(described)}. Unplaced components: {unplaced}.')
    lines.append(f'TT: {corner_label(typical_libraries)}, SS: {corner_label(slow_libraries)}, from the unconditional leakage of each cell.')
    lines.append('Bounds: ' + ('met' if not missed else 'missed, ' + '; '.join(missed)))
    with open(args.out + '.txt', 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for line in lines:
        print(f'vt: {line}' if line else 'vt:')
    print(f'vt: wrote {args.out}.txt and {args.out}.csv in {time.time() - started:.0f} s')

    if missed and args.enforce:
        print('VT FAIL (bounds enforced)')
        return 1
    print('VT PASS' if not missed else 'VT REPORTED (bounds missed, not enforced)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
