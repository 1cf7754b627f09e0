#!/usr/bin/env python3
# Threshold voltage mix and leakage

import argparse
import csv
import hashlib
import json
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


def count_flavours(components, typical, slow):
    """Count the logic cells of a DEF by flavour and sum their Liberty leakage at TT and SS."""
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
        raise ReportError('; '.join(sorted(set(problems))))
    if sum(counts.values()) == 0:
        raise ReportError('no logic cells in the DEF')
    return counts, leakage, taps, fill, macros


def shares(counts):
    logic = sum(counts.values())
    return {label: 100.0 * count / logic for label, count in counts.items()}


def judge(share, args):
    missed = []
    if share['SLVT'] > args.slvt_max:
        missed.append(f'SLVT {share["SLVT"]:.1f} % is over {args.slvt_max:g} %')
    if share['RVT'] < args.rvt_min:
        missed.append(f'RVT {share["RVT"]:.1f} % is under {args.rvt_min:g} %')
    return missed


def table(header, rows):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    return ['  '.join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def read_summary(path):
    """Read the ECO's summary: one line for the start and one for the final database."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f'{path}: {error}')
    stages = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if len(words) % 2 != 1:
            raise ReportError(f'{path}: unread line {line!r}')
        try:
            stages[words[0]] = {name: float(value) for name, value in zip(words[1::2], words[2::2])}
        except ValueError:
            raise ReportError(f'{path}: unread line {line!r}')
    for stage in ('start', 'final'):
        if stage not in stages or 'leakage_slow_w' not in stages[stage]:
            raise ReportError(f'{path}: no {stage} line with leakage_slow_w')
    return stages


def read_run(path, def_file):
    """Read the figures of item 3 from a sign-off report.json that judged this DEF."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f'{path}: {error}')
    inputs = report.get('inputs', {})
    judged = {name: digest for name, digest in inputs.items() if name.endswith('.def')}
    if not judged:
        raise ReportError(f'{path}: the run names no DEF among its inputs')
    if sha256(def_file) not in judged.values():
        raise ReportError(f'{path}: the run judged {", ".join(sorted(judged))}, not the present {def_file}')
    checks = report.get('checks', {})
    for check in ('slack', 'power'):
        status = checks.get(check, {}).get('status')
        if status != 'pass':
            raise ReportError(f'{path}: check {check} is {status or "not in the run"}')
    figures = report.get('figures', {})
    found = {}
    for name in ('leakage_power_mw', 'power_mw', 'macro_power_mw'):
        if not isinstance(figures.get(name), (int, float)):
            raise ReportError(f'{path}: no figure {name}')
        found[name] = figures[name]
    for kind, corner in (('setup', 'SS'), ('hold', 'FF')):
        pattern = re.compile(rf'^{kind}_slack_(\w+)_{corner}_ns$')
        values = [value for name, value in figures.items() if pattern.match(name) and isinstance(value, (int, float))]
        if not values:
            raise ReportError(f'{path}: no figure {kind}_slack_MODE_{corner}_ns')
        found[f'{kind}_ns'] = min(values)
    found['name'] = report.get('name', '?')
    found['verdict'] = report.get('verdict', '?')
    return found


def compare(args, typical, slow):
    """Write the before and after table of one level and judge the post-ECO mix."""
    columns = []
    for label, def_file, run, stage in (('before', args.def_file, args.before_run, 'start'),
                                        ('after', args.after_def, args.after_run, 'final')):
        print(f'vt: reading {def_file}')
        design, components, unplaced = read_components(def_file)
        counts, leakage, taps, fill, macros = count_flavours(components, typical, slow)
        print(f'vt: reading the sign-off run {run}')
        figures = read_run(run, def_file)
        columns.append(dict(label=label, def_file=def_file, design=design, counts=counts, leakage=leakage,
                            taps=taps, fill=fill, macros=macros, unplaced=unplaced, run=figures, stage=stage))
    print(f'vt: reading the ECO summary {args.eco_summary}')
    summary = read_summary(args.eco_summary)
    for column in columns:
        line = summary[column['stage']]
        for name, label in (('cells_rvt', 'RVT'), ('cells_lvt', 'LVT'), ('cells_slvt', 'SLVT')):
            if name not in line or int(line[name]) != column['counts'][label]:
                raise ReportError(f'{args.eco_summary}: the {column["stage"]} line counts {line.get(name)} {label} '
                                  f'cells, {column["def_file"]} has {column["counts"][label]}')
        column['leakage_slow_layout'] = line['leakage_slow_w']
    if columns[0]['design'] != columns[1]['design']:
        raise ReportError(f'the DEFs hold {columns[0]["design"]} and {columns[1]["design"]}')

    before, after = columns
    rows = []
    for label, bound in (('RVT', f'at least {args.rvt_min:g} %'), ('LVT', ''), ('SLVT', f'at most {args.slvt_max:g} %')):
        share_before = shares(before['counts'])[label]
        share_after = shares(after['counts'])[label]
        rows.append([f'{label} cells', f'{before["counts"][label]} ({share_before:.1f} %)',
                     f'{after["counts"][label]} ({share_after:.1f} %)', bound])
    rows.append(['Cells counted', sum(before['counts'].values()), sum(after['counts'].values()), ''])
    rows.append(['Leakage at SS, layout analysis (uW)', f'{before["leakage_slow_layout"] * 1e6:.1f}',
                 f'{after["leakage_slow_layout"] * 1e6:.1f}', ''])
    for corner, index in (('SS', 1), ('TT', 0)):
        rows.append([f'Leakage at {corner}, Liberty sum (uW)',
                     f'{sum(value[index] for value in before["leakage"].values()) * 1e6:.1f}',
                     f'{sum(value[index] for value in after["leakage"].values()) * 1e6:.1f}', ''])
    rows.append(['Leakage at TT, workload (mW)', f'{before["run"]["leakage_power_mw"]:.4f}',
                 f'{after["run"]["leakage_power_mw"]:.4f}', ''])
    rows.append(['Total power at TT, workload (mW)', f'{before["run"]["power_mw"]:.3f}',
                 f'{after["run"]["power_mw"]:.3f}', ''])
    rows.append(['Power of own cells at TT, workload (mW)',
                 f'{before["run"]["power_mw"] - before["run"]["macro_power_mw"]:.3f}',
                 f'{after["run"]["power_mw"] - after["run"]["macro_power_mw"]:.3f}', ''])
    rows.append(['Setup WNS at SS (ps)', f'{before["run"]["setup_ns"] * 1000:+.1f}',
                 f'{after["run"]["setup_ns"] * 1000:+.1f}', 'at least 0'])
    rows.append(['Hold WNS at FF (ps)', f'{before["run"]["hold_ns"] * 1000:+.1f}',
                 f'{after["run"]["hold_ns"] * 1000:+.1f}', 'at least 0'])

    missed = judge(shares(after['counts']), args)
    for kind in ('setup_ns', 'hold_ns'):
        if after['run'][kind] < 0:
            missed.append(f'{kind[:-3]} WNS {after["run"][kind] * 1000:.1f} ps after the ECO')

    lines = [f'Vt mix of {after["design"]} before and after the ECO', '']
    lines += table(['Figure', 'Before', 'After', 'Bound'], rows)
    lines.append('')
    apart = [f'{after["taps"]} taps', f'{after["fill"]} fill cells and decaps']
    apart += [f'{count} {master}' for master, count in sorted(after['macros'].items())]
    lines.append('Counted: every standard cell of the level, tie cells, clock tree cells and hold buffers included.')
    lines.append(f'Not counted, after the ECO: {", ".join(apart)}.')
    lines.append(f'Before: {before["def_file"]} and the sign-off run {before["run"]["name"]} '
                 f'({args.before_run}, {before["run"]["verdict"]}).')
    lines.append(f'After: {after["def_file"]} and the sign-off run {after["run"]["name"]} '
                 f'({args.after_run}, {after["run"]["verdict"]}).')
    lines.append('Layout analysis: the ECO session at SS with default input activity. Liberty sum: each cell\'s '
                 'unconditional leakage. Workload: the sign-off power check at TT. Own cells: total power less '
                 'the macros\' power, which for a hardened block is its own run\'s where that run passed.')
    lines.append('Bounds after the ECO: ' + ('met' if not missed else 'missed, ' + '; '.join(missed)))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + '.csv', 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['figure', 'before', 'after', 'bound'])
        writer.writerows(rows)
    with open(args.out + '.txt', 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for line in lines:
        print(f'vt: {line}' if line else 'vt:')
    print(f'vt: wrote {args.out}.txt and {args.out}.csv')
    return missed


def main():
    parser = argparse.ArgumentParser(description='Count cells by threshold flavour and sum their Liberty leakage.')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the level, before the ECO in a comparison')
    parser.add_argument('--after-def', help='DEF after the ECO; compares the two')
    parser.add_argument('--eco-summary', help='the ECO\'s summary of counts and leakage at SS')
    parser.add_argument('--before-run', help='sign-off report.json of the level before the ECO')
    parser.add_argument('--after-run', help='sign-off report.json of the level after the ECO')
    parser.add_argument('--typical', action='append', required=True, help='TT Liberty file of the cells')
    parser.add_argument('--slow', action='append', required=True, help='SS Liberty file of the cells')
    parser.add_argument('--macro-liberty', action='append', default=[], help='Liberty of a macro, reported apart')
    parser.add_argument('--slvt-max', type=float, required=True, help='largest SLVT share in percent')
    parser.add_argument('--rvt-min', type=float, required=True, help='smallest RVT share in percent')
    parser.add_argument('--enforce', action='store_true', help='exit non-zero when a bound is missed')
    parser.add_argument('--out', required=True, help='output path without extension')
    args = parser.parse_args()
    comparison = [args.after_def, args.eco_summary, args.before_run, args.after_run]
    if any(comparison) and not all(comparison):
        parser.error('a comparison needs --after-def, --eco-summary, --before-run and --after-run')

    started = time.time()
    if args.after_def:
        try:
            print(f'vt: reading {len(args.typical)} TT and {len(args.slow)} SS Liberty files')
            typical_libraries, typical = liberty.read_libraries(args.typical)
            slow_libraries, slow = liberty.read_libraries(args.slow)
            missed = compare(args, typical, slow)
        except (ReportError, liberty.LibertyError) as error:
            print(f'vt: FAIL {error}')
            print('VT FAIL')
            return 1
        print(f'vt: done in {time.time() - started:.0f} s')
        if missed and args.enforce:
            print('VT FAIL (bounds enforced)')
            return 1
        print('VT PASS' if not missed else 'VT REPORTED (bounds missed, not enforced)')
        return 0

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
        counts, leakage, taps, fill, macros = count_flavours(components, typical, slow)
    except (ReportError, liberty.LibertyError) as error:
        print(f'vt: FAIL {error}')
        print('VT FAIL')
        return 1

    # Judge the shares
    logic = sum(counts.values())
    share = shares(counts)
    missed = judge(share, args)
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
