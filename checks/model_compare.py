#!/usr/bin/env python3
# Timing views against flat timing

import argparse
import concurrent.futures
import csv
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / 'timing'))
sys.path.insert(0, str(ROOT / 'checks'))

import run_timing  # noqa: E402
from timing_view import ViewError, read_view  # noqa: E402

LEVELS = {'tile': 'rosehip_tile', 'top': 'rosehip'}
CORNER_TAGS = {'slow': 'SS', 'typical': 'TT', 'fast': 'FF'}
MODES = ['func', 'shift']
SCRIPT = ROOT / 'timing' / 'model_check.tcl'

# Between points
# The data slew and clock slew fall between the 4th and 5th, and the 5th and 6th index points
# of the view's tables. The load falls midway between the 2nd and 3rd load of each output.
BETWEEN_CLOCK = 30.0
BETWEEN_DATA = 60.0

# Bound
OPTIMISM_PS = 3.0
OPTIMISM_SHARE = 0.03
PESSIMISM_PS = 10.0

# A minimum period is held to the fixed part of the bound alone, because 3% of a period
# would hide a miss of 26 ps at SS.

KINDS = ['setup', 'hold', 'late', 'early', 'combinational']
KIND_NAMES = {'setup': 'setup', 'hold': 'hold', 'late': 'clock-to-output late',
              'early': 'clock-to-output early', 'combinational': 'combinational'}

AHB = {'hsel', 'haddr', 'htrans', 'hwrite', 'hsize', 'hburst', 'hprot', 'hwdata', 'hready', 'hreadyout',
       'hrdata', 'hresp'}
TOP_GROUPS = [('cmd_', 'command'), ('res_', 'result'), ('fetch_', 'fetch')]
TILE_GROUPS = [('bcast_', 'broadcast'), ('cand_', 'candidate'), ('cost_', 'cost'), ('scan_', 'scan')]


class CheckError(Exception):
    pass


def say(text):
    with run_timing.PRINTING:
        print(f'views: {text}', flush=True)


def port_group(design, port):
    base = port.split('[')[0]
    if design == 'rosehip':
        for prefix, name in TOP_GROUPS:
            if base.startswith(prefix):
                return name
        if base in AHB:
            return 'AHB'
        if base in ('scan_in', 'scan_out', 'scan_en', 'test_mode'):
            return 'scan'
        if base in ('rst_n', 'hresetn'):
            return 'reset'
        return base
    for prefix, name in TILE_GROUPS:
        if base.startswith(prefix):
            return name
    return base


# Constraints of the flat sessions
# Port delays become zero against the port's own clock without a reference pin, so that
# every figure counts from the clock port as the view does. Uncertainty is dropped, because
# the view leaves it to the level above. Loads are set at each point instead.
def read_constraints(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f'view constraints {path}: {error}')
    commands = []
    current = ''
    for line in text.splitlines():
        current += line
        if line.endswith('\\'):
            current = current[:-1] + ' '
            continue
        commands.append(current)
        current = ''
    if current:
        commands.append(current)
    return commands


def flat_constraints(commands):
    kept = []
    clocks = {}
    port_clocks = {}
    derates = {}
    excepted = set()
    for command in commands:
        words = command.split()
        if not words or words[0].startswith('#'):
            kept.append(command)
            continue
        name = words[0]
        if name in ('set_clock_uncertainty', 'set_load'):
            continue
        if name == 'create_clock':
            clock = re.search(r'-name (\S+)', command)
            period = re.search(r'-period ([\d.]+)', command)
            if not clock or not period:
                raise CheckError(f'unreadable clock: {command}')
            clocks[clock.group(1)] = float(period.group(1))
        if name in ('set_input_delay', 'set_output_delay'):
            clock = re.search(r'-clock \[get_clocks \{(\S+)\}\]', command)
            port = re.search(r'\[get_ports \{([^}]+)\}\]$', command)
            if not clock or not port or not re.match(r'set_\w+_delay [-\d.]+ ', command):
                raise CheckError(f'unreadable port delay: {command}')
            command = re.sub(r'^(set_\w+_delay) [-\d.]+ ', r'\1 0 ', command)
            command = re.sub(r' -reference_pin \[get_pins \{[^}]*\}\]', '', command)
            port_clocks.setdefault(port.group(1), set()).add(clock.group(1))
        if name in ('set_multicycle_path', 'set_max_delay', 'set_min_delay'):
            for group in re.findall(r'-(?:from|through) (\[.*?\]\]|\[get_ports \{[^}]*\}\])', command):
                excepted.update(re.findall(r'get_ports \{([^}]+)\}', group))
        if name == 'set_timing_derate' and not re.search(r'\[', command):
            for side in ('early', 'late'):
                match = re.search(rf'-{side} ([\d.]+)', command)
                if match:
                    derates[side] = float(match.group(1))
        kept.append(command)
    for side in ('early', 'late'):
        if side not in derates:
            raise CheckError(f'the view constraints set no global {side} derate')
    return kept, clocks, port_clocks, derates, excepted


# View arcs
def view_arcs(path):
    try:
        cell, directions, capacitances, arcs = read_view(path)
    except ViewError as error:
        raise CheckError(str(error))
    checks = {}
    periods = {}
    for arc in arcs:
        if arc.kind == 'minimum_period':
            values = [table.at() for table in arc.tables.values()]
            if arc.pin in periods or not values:
                raise CheckError(f'{path}: pin {arc.pin} has {"two" if values else "an empty"} minimum period')
            periods[arc.pin] = max(values)
            continue
        if arc.kind in ('setup_rising', 'hold_rising'):
            kind = arc.kind.split('_')[0]
            tables = {rf: arc.tables.get(f'{rf}_constraint') for rf in ('rise', 'fall')}
        elif arc.kind == 'rising_edge':
            kind = 'early' if arc.early else 'late'
            tables = {rf: arc.tables.get(f'cell_{rf}') for rf in ('rise', 'fall')}
        elif arc.kind in ('combinational', None):
            kind = 'combinational'
            tables = {rf: arc.tables.get(f'cell_{rf}') for rf in ('rise', 'fall')}
        elif arc.kind in ('min_pulse_width', 'min_clock_tree_path', 'max_clock_tree_path'):
            continue
        else:
            raise CheckError(f'{path}: pin {arc.pin}: arc kind {arc.kind} is not checked here')
        for rf, table in tables.items():
            if table is None:
                continue
            arcs_of_pin = checks.setdefault((arc.pin, kind, rf), {})
            if arc.related in arcs_of_pin:
                raise CheckError(f'{path}: pin {arc.pin} has two {kind} {rf} arcs from {arc.related}')
            arcs_of_pin[arc.related] = table
    return cell, directions, capacitances, checks, periods


# Plan of points
# Every data input takes its own slew axis and every output its own load axis. Each point
# sets one clock slew on every clock port and the k-th value of each port's list. The timer
# adds an output pin's own capacitance to the net that the view's table is read at, so the
# port load of an index point is the index less that capacitance.
def make_plan(directions, capacitances, checks, clock_ports, slack_ports, path_ports):
    clock_axis = None
    data_axes = {}
    load_axes = {}
    for (pin, kind, rf), tables in checks.items():
        table = next(iter(tables.values()))
        if kind in ('setup', 'hold'):
            clock_axis = clock_axis or table.axes[0]
            data_axes.setdefault(pin, set()).update(table.axes[1])
        elif kind in ('late', 'early'):
            load_axes.setdefault(pin, set()).update(table.axes[1])
    if clock_axis is None:
        raise CheckError('the view has no setup or hold tables')
    inputs = sorted(pin for pin, direction in directions.items() if direction == 'input' and pin not in clock_ports)
    outputs = sorted(pin for pin, direction in directions.items() if direction == 'output')
    slews = {}
    for pin in inputs:
        axis = sorted(data_axes.get(pin, clock_axis))
        slews[pin] = axis + [BETWEEN_DATA]
    loads = {}
    for pin in outputs:
        axis = sorted(load_axes.get(pin, {4.0}))
        between = [(axis[1] + axis[2]) / 2] if len(axis) > 2 else []
        loads[pin] = [max(0.0, value - capacitances[pin]) for value in axis + between]
    steps = max([len(values) for values in slews.values()] + [len(values) for values in loads.values()])
    lines = [f'slack {" ".join(slack_ports)}', f'paths {" ".join(path_ports)}', f'outputs {" ".join(outputs)}']
    points = {}
    # The clock slew changes fastest, so that the loads change once a step and the flat
    # session reads the parasitics again only then (timing/model_check.tcl, Set output loads).
    for step in range(steps):
        for clock_number, clock_slew in enumerate(list(clock_axis) + [BETWEEN_CLOCK]):
            name = f'c{clock_number}s{step}'
            lines.append(f'point {name}')
            for port in clock_ports:
                lines.append(f'clock {port} {clock_slew:g}')
            by_value = {}
            for pin, values in slews.items():
                by_value.setdefault(('slew', values[min(step, len(values) - 1)]), []).append(pin)
            for pin, values in loads.items():
                by_value.setdefault(('load', values[min(step, len(values) - 1)]), []).append(pin)
            for (kind, value), pins in sorted(by_value.items()):
                lines.append(f'{kind} {value:g} {" ".join(pins)}')
            lines.append('measure')
            points[name] = {'clock': clock_slew,
                            'slew': {pin: values[min(step, len(values) - 1)] for pin, values in slews.items()},
                            'load': {pin: values[min(step, len(values) - 1)] for pin, values in loads.items()}}
    return '\n'.join(lines) + '\n', points


def on_axis(value, axis):
    return any(abs(value - point) < 1e-6 for point in axis)


# Flat session of one level and corner
def run_session(session, arguments):
    folder = session['folder']
    log = folder / 'session.log'
    environment = dict(os.environ)
    environment.update({
        'MODEL_DESIGN': session['design'],
        'MODEL_CORNER': session['corner'],
        'MODEL_LIBERTY': ' '.join(str(path) for path in session['liberty']),
        'MODEL_NETLIST': str(session['netlist']),
        'MODEL_SPEF': str(session['spef']),
        'MODEL_SDC': str(folder / 'flat.sdc'),
        'MODEL_PLAN': str(folder / 'plan.txt'),
        'MODEL_RESULTS': str(folder / 'results.tsv'),
    })
    command = [arguments.timer, '-no_splash', '-threads', '1', '-exit', str(folder / 'model_check.tcl')]
    say(f'{session["name"]} starts, log in {log}')
    started = time.monotonic()
    with open(log, 'w') as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=arguments.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = 'timeout'
        except OSError as error:
            code = f'not started ({error})'
    say(f'{session["name"]} ends after {time.monotonic() - started:.0f} s')
    return code


def read_results(path):
    if not path.is_file():
        raise CheckError(f'{path} is missing')
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != 'end':
        raise CheckError(f'{path} does not end with its end record')
    flat = {}
    combinational = []
    unloaded = []
    rereads = []
    annotation = None
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split('\t')
        if fields[0] == 'annotation' and len(fields) == 2:
            annotation = int(fields[1])
            continue
        if fields[0] == 'unloaded' and len(fields) == 2:
            unloaded.append(fields[1])
            continue
        if fields[0] == 'reread' and len(fields) == 2:
            rereads.append(fields[1])
            continue
        if fields[0] == 'combinational' and len(fields) == 3:
            combinational.append((fields[1], fields[2]))
            continue
        try:
            if len(fields) == 5 and fields[2] in ('setup', 'hold', 'late', 'early'):
                point, port, kind, rf, value = fields
                flat.setdefault((point, port, kind, rf), {})[None] = value_of(value)
                continue
            if len(fields) == 7 and fields[4] == 'constraint':
                point, port, kind, rf, _, value, clock = fields
                own = flat.setdefault((point, port, kind, rf), {})
                own[clock] = max(own.get(clock, -math.inf), value_of(value))
                continue
        except ValueError:
            pass
        raise CheckError(f'{path}:{number}: unparsed line: {line}')
    if annotation is None:
        raise CheckError(f'{path}: no annotation record')
    return flat, combinational, annotation, unloaded, rereads


def value_of(text):
    if text.upper() in ('INF', '-INF', '1E+30', '-1E+30'):
        return math.inf if not text.startswith('-') else -math.inf
    value = float(text)
    if abs(value) >= 1e29:
        return math.inf if value > 0 else -math.inf
    return value


# Flat figure in the view's terms
def flat_figure(kind, measured, clock, period):
    if clock in measured:
        return measured[clock]
    if None not in measured:
        return None
    value = measured[None]
    if not math.isfinite(value):
        return None
    if kind == 'setup':
        return period - value
    if kind == 'hold':
        return -value
    return value


def compare(session, plan_points, checks, capacitances, flat, combinational, clocks, derates):
    design = session['design']
    rows = []
    misses = []
    notes = []
    seen = set()

    def miss_once(key, text):
        if key not in seen:
            seen.add(key)
            misses.append(text)

    for (point, port, kind, rf), measured in sorted(flat.items()):
        tables = checks.get((port, kind, rf), {})
        values = plan_points[point]
        clock_slew = values['clock']
        finite = {clock for clock, value in measured.items() if math.isfinite(value)}
        for clock in sorted(clock for clock in finite if clock is not None and clock not in tables):
            miss_once((port, kind, rf, clock), f'{port} {kind} {rf}: flat timing has a {kind} check on {clock}, '
                      f'the view has no arc')
        if kind in ('setup', 'hold') and not tables and None in finite:
            miss_once((port, kind, rf), f'{port} {kind} {rf}: flat timing has a {kind} check, the view has no arc')
        for related, table in sorted(tables.items()):
            if kind in ('setup', 'hold'):
                slew = values['slew'][port]
                model = table.at(related_pin_transition=clock_slew, constrained_pin_transition=slew)
                grid = on_axis(clock_slew, table.axes[0]) and on_axis(slew, table.axes[1])
                where = f'clock slew {clock_slew:g} ps, data slew {slew:g} ps'
            else:
                load = values['load'][port]
                net = load + capacitances[port]
                model = table.at(input_net_transition=clock_slew, total_output_net_capacitance=net)
                model *= derates['late'] if kind == 'late' else derates['early']
                grid = on_axis(clock_slew, table.axes[0]) and on_axis(net, table.axes[1])
                where = f'clock slew {clock_slew:g} ps, port load {load:g} fF'
            figure = flat_figure(kind, measured, related, clocks.get(related))
            if figure is None:
                if (port, kind, rf, related) not in seen:
                    seen.add((port, kind, rf, related))
                    notes.append(f'{port} {kind} {rf}: the view has an arc on {related}, flat timing has no path')
                continue
            optimism = model - figure if kind == 'early' else figure - model
            limit = max(OPTIMISM_PS, OPTIMISM_SHARE * abs(figure))
            rows.append({'group': port_group(design, port), 'kind': kind, 'port': port, 'rf': rf, 'clock': related,
                         'point': point, 'where': where, 'grid': grid, 'model': model, 'flat': figure,
                         'optimism': optimism, 'limit': limit})
    measured_arcs = {(row['port'], row['kind'], row['rf'], row['clock']) for row in rows}
    for (pin, kind, rf), tables in checks.items():
        for related in tables:
            if (pin, kind, rf, related) not in measured_arcs:
                miss_once((pin, kind, rf, related), f'{pin} {kind} {rf}: the view has an arc on {related} '
                          f'that no point measured')
    for start, end in combinational:
        if not any((end, 'combinational', rf) in checks for rf in ('rise', 'fall')):
            misses.append(f'{start} -> {end}: flat timing has a combinational path, the view has no arc')
    return rows, misses, notes


def table_lines(rows):
    groups = {}
    for row in rows:
        groups.setdefault((row['group'], row['kind']), []).append(row)
    lines = []
    records = []
    for (group, kind), own in sorted(groups.items(), key=lambda item: (item[0][0], KINDS.index(item[0][1]))):
        ports = len({row['port'] for row in own})
        optimistic = max(row['optimism'] for row in own)
        pessimistic = max(-row['optimism'] for row in own)
        mean = sum(-row['optimism'] for row in own) / len(own)
        broken = [row for row in own if row['optimism'] > row['limit'] or -row['optimism'] > PESSIMISM_PS]
        verdict = 'within' if not broken else f'{len(broken)} over'
        records.append([group, KIND_NAMES[kind], ports, len(own), f'{max(optimistic, 0):.2f}',
                        f'{max(pessimistic, 0):.2f}', f'{mean:.2f}', verdict])
    header = ['port group', 'arc', 'ports', 'points', 'worst optimistic (ps)', 'worst pessimistic (ps)',
              'mean error (ps)', 'bound']
    widths = [max(len(str(record[column])) for record in records + [header]) for column in range(len(header))]
    lines.append('  '.join(str(text).ljust(width) for text, width in zip(header, widths)))
    for record in records:
        lines.append('  '.join(str(text).ljust(width) for text, width in zip(record, widths)))
    return header, records, lines


# Points whose loads differ from the point before
# The flat session must have read the parasitics again before each of these, since the
# timer keeps an output driver's old delay after a new load (timing/model_check.tcl).
def load_changes(plan_points):
    changes = []
    previous = None
    for name, point in plan_points.items():
        if point['load'] != previous:
            changes.append(name)
        previous = point['load']
    return changes


# Sign-off's worst register path of each clock
# The sign-off run's timing table lists every setup endpoint with its startpoint and the
# clock pins of the registers. A path between two pins of one clock that starts at no port
# sets that clock's figure, its period less the slack. A pin on a macro has no clock pin of
# its own in the table and takes the clock of the other end.
def signoff_periods(path):
    if not path.is_file():
        raise CheckError(f'sign-off timing table {path} is missing')
    clocks = {}
    sinks = {}
    paths = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split('\t')
        try:
            if fields[0] == 'clock':
                clocks[fields[1]] = float(fields[2]) * 1000
            elif fields[0] == 'sink':
                sinks[fields[2].rpartition('/')[0]] = fields[1]
            elif fields[0] == 'slack' and fields[1:4] == ['max', 'setup', '0']:
                paths.append((float(fields[4]) * 1000, fields[5], fields[6]))
        except (IndexError, ValueError):
            raise CheckError(f'{path}:{number}: unparsed line: {line}')
    if not clocks or not paths:
        raise CheckError(f'{path}: no clocks or no setup endpoints')
    figures = {}
    for slack, end, start in paths:
        if '/' not in start:
            continue
        own = {sinks.get(pin.rpartition('/')[0]) for pin in (start, end)} - {None}
        if not own:
            raise CheckError(f'{path}: no clock for the path from {start} to {end}')
        if len(own) > 1:
            continue
        clock = own.pop()
        figure = clocks[clock] - slack
        if clock not in figures or figure > figures[clock][1]:
            figures[clock] = (clocks[clock], figure, start, end)
    return figures


def judge_periods(session, periods, clocks):
    lines = []
    misses = []
    figures = signoff_periods(session['signoff'])
    for pin, value in sorted(periods.items()):
        if pin not in figures:
            misses.append(f'{pin} minimum period: sign-off has no register path on {pin}')
            continue
        period, figure, start, end = figures[pin]
        error = value - figure
        verdict = 'within'
        if -error > OPTIMISM_PS or error > PESSIMISM_PS or value > clocks.get(pin, period):
            verdict = 'over'
            side = 'optimistic' if error < 0 else 'pessimistic'
            misses.append(f'{pin} minimum period: view {value:.2f} ps, sign-off {figure:.2f} ps, '
                          f'{abs(error):.2f} ps {side}, clock {clocks.get(pin, period):g} ps')
        lines.append(f'  minimum period {pin}: view {value:.2f} ps, sign-off {figure:.2f} ps ({start} to {end}), '
                     f'{verdict}')
    for pin in sorted(set(figures) - set(periods)):
        if pin in clocks:
            misses.append(f'{pin} minimum period: sign-off times register paths on {pin}, the view has no period')
    return lines, misses


def judge(session, checks, directions, flat, combinational, counts, plan_points, constraints):
    annotation, unloaded, rereads = counts
    expected = load_changes(plan_points)
    if rereads != expected:
        raise CheckError(f'{session["name"]}: the flat session read the parasitics again before '
                         f'{len(rereads)} points, where {len(expected)} changed the loads')
    kept, clocks, port_clocks, derates, excepted = constraints
    rows, misses, notes = compare(session, plan_points, checks, session['capacitances'], flat, combinational, clocks, derates)
    for port, needed in session['expected'].items():
        measured = {row['kind'] for row in rows if row['port'] == port}
        for kind in needed:
            if kind not in measured:
                misses.append(f'{port} {KIND_NAMES[kind]}: the view has the arc, flat timing measured no figure')
    header, records, lines = table_lines(rows)
    over = [row for row in rows if row['optimism'] > row['limit'] or -row['optimism'] > PESSIMISM_PS]
    over.sort(key=lambda row: -max(row['optimism'] - row['limit'], -row['optimism'] - PESSIMISM_PS))
    grid = sum(1 for row in rows if row['grid'])
    title = f'{session["name"]}: {len(rows)} figures ({grid} at index points, ' \
            f'{len(rows) - grid} between them), {annotation} drivers without parasitics, ' \
            f'{len(unloaded)} inputs that reach no endpoint, parasitics read again at {len(rereads)} load steps'
    period_lines, period_misses = judge_periods(session, session['periods'], clocks)
    text = [title] + lines + period_lines
    misses += period_misses
    for row in over:
        side = 'optimistic' if row['optimism'] > 0 else 'pessimistic'
        misses.append(f'{row["port"]} {KIND_NAMES[row["kind"]]} {row["rf"]} at {row["where"]}: view '
                      f'{row["model"]:.2f} ps, flat {row["flat"]:.2f} ps, {abs(row["optimism"]):.2f} ps {side}')
    folder = session['folder']
    (folder / 'table.txt').write_text('\n'.join(text) + '\n')
    with open(folder / 'table.csv', 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(records)
    with open(folder / 'figures.csv', 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['group', 'arc', 'port', 'edge', 'point', 'view_ps', 'flat_ps', 'optimism_ps', 'limit_ps'])
        for row in rows:
            writer.writerow([row['group'], row['kind'], row['port'], row['rf'], row['where'], f'{row["model"]:.3f}',
                             f'{row["flat"]:.3f}', f'{row["optimism"]:.3f}', f'{row["limit"]:.3f}'])
    (folder / 'misses.txt').write_text(''.join(f'{miss}\n' for miss in misses))
    # An arc that flat timing does not time can only be tighter than sign-off, so it is listed
    # without failing the check.
    (folder / 'notes.txt').write_text(''.join(f'{note}\n' for note in notes))
    text += [f'  view arc without a flat path: {note}' for note in notes]
    return text, misses


def spef_map(values, option):
    found = {}
    for value in values:
        corner, separator, path = value.partition('=')
        if not separator or corner not in CORNER_TAGS:
            raise CheckError(f'{option} takes CORNER=PATH with a corner of {", ".join(CORNER_TAGS)}, not {value}')
        found[corner] = Path(path)
    return found


def require(path, what):
    if not Path(path).is_file():
        raise CheckError(f'{what} {path} is missing')
    return Path(path)


# Session of one level, mode and corner
# The functional views keep their release 1.1 names. A shift view is named LEVEL_shift_CORNER,
# is judged against its own constraints, and the top's flat session reads the tile's shift view.
def prepare(level, mode, corner, arguments):
    design = LEVELS[level]
    views = Path(getattr(arguments, f'{level}_views'))
    name = corner if mode == 'func' else f'{mode}_{corner}'
    view = require(views / f'{design}_{name}.lib', 'timing view')
    folder = arguments.out / f'{design}_{name}'
    folder.mkdir(parents=True, exist_ok=True)
    sdc = getattr(arguments, f'{level}_sdc' if mode == 'func' else f'{level}_{mode}_sdc')
    if sdc is None:
        raise CheckError(f'no {mode} view constraints of the {level}')
    constraints = flat_constraints(read_constraints(require(sdc, 'view constraints')))
    kept, clocks, port_clocks, derates, excepted = constraints
    cell, directions, capacitances, checks, periods = view_arcs(view)
    if cell != design:
        raise CheckError(f'{view} holds cell {cell}, not {design}')

    # Ports that the view must time, which a constant port would not be
    expected = {}
    for port in arguments.expect_arc:
        if port not in directions:
            raise CheckError(f'{view}: {port} is no pin of the view')
        needed = ['late', 'early'] if directions[port] == 'output' else ['setup', 'hold']
        own = {kind for pin, kind, _ in checks if pin == port}
        missing = [kind for kind in needed if kind not in own]
        if missing:
            raise CheckError(f'{view}: {port} has no {" and no ".join(missing)} arc')
        expected[port] = needed
    clock_ports = sorted(pin for pin in directions if pin in clocks)
    if not clock_ports:
        raise CheckError(f'no clock port of the view constraints is a pin of {view}')
    related = {}
    for (pin, kind, rf), tables in checks.items():
        related.setdefault(pin, set()).update(tables)
    inputs = [pin for pin, direction in directions.items() if direction == 'input' and pin not in clock_ports]
    path_ports = sorted(pin for pin in inputs if pin in excepted or len(related.get(pin, ())) > 1
                        or (pin in related and related[pin] != port_clocks.get(pin)))
    slack_ports = sorted(pin for pin in inputs if pin not in path_ports)
    for pin in slack_ports:
        if len(port_clocks.get(pin, ())) != 1:
            raise CheckError(f'input {pin} has {len(port_clocks.get(pin, ()))} clocks in the view constraints')
    plan, points = make_plan(directions, capacitances, checks, clock_ports, slack_ports, path_ports)
    signoff = Path(getattr(arguments, f'{level}_signoff')) / 'timing' / mode / CORNER_TAGS[corner] / 'sta.tsv'
    session = {'name': f'{design} {mode} {corner}', 'design': design, 'corner': corner, 'folder': folder,
               'view': view, 'checks': checks, 'directions': directions, 'capacitances': capacitances, 'points': points,
               'constraints': constraints, 'clocks': clocks, 'periods': periods, 'signoff': signoff,
               'expected': expected}
    if not arguments.judge_only:
        (folder / 'flat.sdc').write_text('\n'.join(kept) + '\n')
        (folder / 'plan.txt').write_text(plan)
        shutil.copy(SCRIPT, folder / 'model_check.tcl')
        spef = getattr(arguments, f'{level}_spef').get(corner)
        if spef is None:
            raise CheckError(f'no {level} SPEF for {corner}')
        session['spef'] = require(spef, f'{level} SPEF for {corner}:')
        session['netlist'] = require(getattr(arguments, f'{level}_netlist'), f'{level} netlist')
        liberty = run_timing.prepare_liberty(arguments.liberty_dir, CORNER_TAGS[corner], arguments.out)
        if level == 'top':
            liberty.append(require(Path(arguments.tile_views) / f'rosehip_tile_{name}.lib', 'tile timing view'))
        session['liberty'] = liberty
    return session


def main():
    parser = argparse.ArgumentParser(description='Timing views of the tile and the top against flat timing')
    parser.add_argument('--levels', nargs='+', choices=list(LEVELS), default=list(LEVELS))
    parser.add_argument('--corners', nargs='+', choices=list(CORNER_TAGS), default=list(CORNER_TAGS))
    parser.add_argument('--modes', nargs='+', choices=MODES, default=MODES)
    parser.add_argument('--liberty-dir', required=True)
    for level in LEVELS:
        parser.add_argument(f'--{level}-views', required=True, help=f'folder of the {level} timing views')
        parser.add_argument(f'--{level}-netlist', type=Path)
        parser.add_argument(f'--{level}-sdc', type=Path, required=True, help='constraints the views were built from')
        parser.add_argument(f'--{level}-shift-sdc', type=Path, help='constraints the shift views were built from')
        parser.add_argument(f'--{level}-signoff', type=Path, required=True, help="the level's sign-off run folder")
        parser.add_argument(f'--{level}-spef', action='append', default=[], metavar='CORNER=PATH')
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--timeout', type=float, default=3600)
    parser.add_argument('--timer', help='OpenSTA or a tool that takes its commands')
    parser.add_argument('--judge-only', action='store_true', help='judge the flat figures already in --out')
    parser.add_argument('--expect-arc', action='append', default=[], help='port that every view must time')
    arguments = parser.parse_args()

    faults = []
    misses = {}
    report = []
    try:
        for level in LEVELS:
            setattr(arguments, f'{level}_spef', spef_map(getattr(arguments, f'{level}_spef'), f'--{level}-spef'))
        if not arguments.judge_only and (not arguments.timer or shutil.which(arguments.timer) is None):
            raise CheckError(f'the timer {arguments.timer or "(none given)"} is not installed')
        arguments.out.mkdir(parents=True, exist_ok=True)
        sessions = [prepare(level, mode, corner, arguments) for mode in arguments.modes for level in arguments.levels
                    for corner in arguments.corners]
    except (CheckError, run_timing.CheckError) as error:
        say(f'FAIL: {error}')
        return 1

    codes = {}
    if not arguments.judge_only:
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            futures = {pool.submit(run_session, session, arguments): session['name'] for session in sessions}
            for future in concurrent.futures.as_completed(futures):
                codes[futures[future]] = future.result()

    for session in sessions:
        name = session['name']
        try:
            log = session['folder'] / 'session.log'
            if not arguments.judge_only:
                if codes[name] != 0:
                    errors = run_timing.check_log(log) if log.is_file() else []
                    reason = f' ({errors[0]})' if errors else ''
                    raise CheckError(f'{name}: the session ended with {codes[name]}{reason}, see {log}')
                for fault in run_timing.check_log(log):
                    raise CheckError(f'{name}: {fault}')
            flat, combinational, annotation, unloaded, rereads = read_results(session['folder'] / 'results.tsv')
            text, own = judge(session, session['checks'], session['directions'], flat, combinational,
                              (annotation, unloaded, rereads),
                              session['points'], session['constraints'])
            report += text + ['']
            misses[name] = own
        except CheckError as error:
            faults.append(str(error))

    (arguments.out / 'report.txt').write_text('\n'.join(report) + '\n')
    print('\n'.join(report), flush=True)
    total = 0
    for name, own in misses.items():
        total += len(own)
        for miss in own[:10]:
            say(f'miss: {name}: {miss}')
        if len(own) > 10:
            say(f'miss: {name}: {len(own) - 10} more in {arguments.out}')
    for fault in faults:
        say(f'could not judge: {fault}')
    if faults or total:
        say(f'TIMING VIEWS FAIL ({total} misses, {len(faults)} sessions not judged)')
        return 1
    say('TIMING VIEWS PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
