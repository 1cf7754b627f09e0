#!/usr/bin/env python3
# Integrator's timing run on the hand-off views

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_timing import CheckError, check_log, prepare_liberty  # noqa: E402

HERE = Path(__file__).resolve().parent
CORNER_TAGS = {'slow': 'SS', 'typical': 'TT', 'fast': 'FF'}

# Port groups as the constraints name them, by neighbour and direction
GROUPS = [
    ('controller', 'input', 'command inputs and res_ready'),
    ('controller', 'output', 'result outputs and cmd_ready'),
    ('fetcher', 'input', 'fetch inputs'),
    ('fetcher', 'output', 'fetch_ready'),
    ('master', 'input', 'AHB-Lite inputs'),
    ('master', 'output', 'AHB-Lite outputs'),
    ('tester', 'input', 'scan_in'),
    ('tester', 'output', 'scan_out'),
]
CHECK_ARCS = {
    ('input', 'setup'): {'setup_rising'},
    ('input', 'hold'): {'hold_rising'},
    ('output', 'setup'): {'rising_edge'},
    ('output', 'hold'): {'rising_edge'},
}


def say(text):
    print(f'integrator: {text}', flush=True)


def require(path, what):
    if not Path(path).is_file():
        raise CheckError(f'{what} {path} is missing')
    return Path(path)


# Arcs of the model
def model_arcs(path):
    arcs = {}
    pin = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            arcs.setdefault(pin, set())
            continue
        found = re.match(r'\s*timing_type\s*:\s*(\w+)\s*;', line)
        if found and pin is not None:
            arcs[pin].add(found.group(1))
    if not arcs:
        raise CheckError(f'{path}: no pins')
    return arcs


# Mean arrival at the port registers from a clock report of the views
def report_arrivals(path):
    arrivals = {}
    for line in require(path, 'clock report').read_text().splitlines():
        found = re.match(r'\w+ (\w+) port registers \d+ mean arrival ([\d.]+) ps', line)
        if not found:
            raise CheckError(f'{path}: unparsed line: {line}')
        arrivals[found.group(1)] = float(found.group(2))
    return arrivals


# Mean arrival at the port registers from the clock table of the integration notes
def notes_arrivals(path):
    text = require(path, 'integration notes').read_text()
    for table in re.findall(r'\.\. list-table::\n(?:   :.*\n)*\n((?:   [*\s] .*\n|\s*\n)+)', text):
        rows = [[cell.strip() for cell in re.split(r'\n\s*- ', row.strip())]
                for row in re.split(r'\n   \* ', '\n' + table.strip()) if row.strip()]
        rows = [[cell.lstrip('* -').strip() for cell in row] for row in rows]
        if not rows or rows[0][0] != 'Corner':
            continue
        clocks = [re.match(r'``(\w+)``', cell).group(1) for cell in rows[0][1:]]
        arrivals = {}
        for row in rows[1:]:
            corner = {tag: name for name, tag in CORNER_TAGS.items()}.get(row[0])
            if corner is None or len(row) != len(clocks) + 1:
                raise CheckError(f'{path}: unparsed row of the clock table: {row}')
            for clock, cell in zip(clocks, row[1:]):
                found = re.fullmatch(r'([\d.]+) ps', cell)
                if not found:
                    raise CheckError(f'{path}: unparsed arrival {cell!r}')
                arrivals.setdefault(corner, {})[clock] = float(found.group(1))
        return arrivals
    raise CheckError(f'{path}: no clock table with a Corner column')


def run_session(mode, corner, arguments, work, liberty, arrivals):
    reports = work / mode / corner
    if reports.exists():
        shutil.rmtree(reports)
    reports.mkdir(parents=True)
    environment = dict(os.environ)
    environment.update({
        'INTEGRATOR_MODE': mode,
        'INTEGRATOR_CORNER': corner,
        'INTEGRATOR_REPORTS': str(reports),
        'INTEGRATOR_LIBERTY': ' '.join(str(path) for path in liberty),
        'INTEGRATOR_MODEL': str(arguments.model[(mode, corner)]),
        'INTEGRATOR_NETLIST': str(arguments.netlist),
        'INTEGRATOR_SDC': str(arguments.sdc[mode]),
        'INTEGRATOR_ARRIVALS': ' '.join(f'{clock} {value}' for clock, value in sorted(arrivals.items())),
    })
    log = reports / 'session.log'
    command = [arguments.timer, '-no_splash', '-threads', str(arguments.threads), '-exit',
               str(HERE / 'integrator.tcl')]
    say(f'{mode} {corner} starts, log in {log}')
    start = time.monotonic()
    with open(log, 'w') as handle:
        try:
            code = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            code = 'timeout'
        except OSError as error:
            code = f'not started ({error})'
    say(f'{mode} {corner} ends after {time.monotonic() - start:.0f} s')
    return reports, code


def slack(text):
    return None if text == 'none' else float(text)


# Read one session's summary
def read_summary(path):
    if not path.is_file():
        raise CheckError(f'{path} is missing')
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != 'end':
        raise CheckError(f'{path} does not end with its end record')
    pins = {}
    periods = []
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split('\t')
        try:
            if fields[0] == 'pin' and len(fields) == 10:
                port, direction, clock, register, high, low, setup, hold, excepted = fields[1:]
                if direction not in ('input', 'output'):
                    raise ValueError(direction)
                pins[port] = {'direction': direction, 'clock': clock, 'neighbour': register.split('_')[0],
                              'max': float(high), 'min': float(low), 'setup': slack(setup), 'hold': slack(hold),
                              'excepted': set() if excepted == 'none' else set(excepted.split(','))}
            elif fields[0] == 'period' and len(fields) == 5:
                periods.append((fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
            else:
                raise ValueError(fields[0])
        except ValueError:
            raise CheckError(f'{path}:{number}: unparsed line: {line}')
    if not pins:
        raise CheckError(f'{path}: no budgeted pins')
    return pins, periods


# Hold every pin's timing against the model's arcs
# A pin without an arc for a check is listed, because the model cannot time it. A pin with
# an arc but without a path, or with a path but no arc, is a fault of the run.
def check_pins(mode, corner, pins, arcs, faults):
    missing = {'setup': [], 'hold': []}
    for port, pin in pins.items():
        if port not in arcs:
            faults.append(f'{mode} {corner}: {port} is not a pin of the model')
            continue
        for check in missing:
            has_arc = bool(arcs[port] & CHECK_ARCS[(pin['direction'], check)])
            excepted = check in pin['excepted'] or 'both' in pin['excepted']
            if pin[check] is None and has_arc and not excepted:
                faults.append(f'{mode} {corner}: {port} has a {check} arc in the model but no {check} path')
            if pin[check] is not None and not has_arc:
                faults.append(f'{mode} {corner}: {port} has a {check} path but no {check} arc in the model')
            if not has_arc:
                missing[check].append(port)
    return missing


def port_list(ports):
    buses = {}
    for port in ports:
        found = re.fullmatch(r'(\w+)\[(\d+)\]', port)
        name, bit = (found.group(1), int(found.group(2))) if found else (port, None)
        buses.setdefault(name, []).append(bit)
    parts = []
    for name, bits in sorted(buses.items()):
        if bits == [None]:
            parts.append(name)
        else:
            parts.append(f'{name}[{",".join(str(bit) for bit in sorted(bits))}]')
    return ' '.join(parts)


def group_figures(pins, neighbour, direction):
    members = {port: pin for port, pin in pins.items()
               if pin['neighbour'] == neighbour and pin['direction'] == direction}
    figures = {'pins': len(members), 'timed': 0, 'max': set(), 'min': set()}
    for check in ('setup', 'hold'):
        timed = [(pin[check], port) for port, pin in members.items() if pin[check] is not None]
        figures[check] = min(timed) if timed else None
    timed = [pin for pin in members.values() if pin['setup'] is not None or pin['hold'] is not None]
    figures['timed'] = len(timed)
    figures['max'] = {pin['max'] for pin in members.values()}
    figures['min'] = {pin['min'] for pin in members.values()}
    largest = [pin['max'] + pin['setup'] for pin in members.values() if pin['setup'] is not None]
    smallest = [pin['min'] - pin['hold'] for pin in members.values() if pin['hold'] is not None]
    figures['largest'] = min(largest) if largest else None
    figures['smallest'] = max(smallest) if smallest else None
    return figures


def budget_text(values):
    return '/'.join(f'{value:g}' for value in sorted(values))


def slack_text(value):
    return '-' if value is None else f'{value[0]:.1f}'


def main():
    parser = argparse.ArgumentParser(description='SoC timing of the hand-off macro at every corner and mode')
    parser.add_argument('--views', type=Path, required=True, help='hand-off folder of the macro')
    parser.add_argument('--netlist', type=Path, required=True, help='SoC netlist')
    parser.add_argument('--liberty-dir', required=True)
    parser.add_argument('--model', action='append', default=[], metavar='[MODE:]CORNER=PATH',
                        help='timing model of a mode (func unless named) and corner in place of the views\' own')
    parser.add_argument('--sdc', action='append', default=[], metavar='MODE=PATH',
                        help='standalone constraints of a mode in place of the views\' own')
    parser.add_argument('--arrival', action='append', default=[], metavar='CORNER:CLOCK=PS',
                        help='mean arrival at the port registers')
    parser.add_argument('--arrivals', choices=['notes', 'views'], default='notes',
                        help='take the arrivals from the integration notes or from the clock reports of the views')
    parser.add_argument('--notes', type=Path, default=Path('doc/integration.rst'))
    parser.add_argument('--notes-tolerance', type=float, default=1.0,
                        help='largest difference in ps between the notes\' arrivals and the views\' clock reports')
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--corners', nargs='+', default=['slow', 'typical', 'fast'])
    parser.add_argument('--setup-corner', default='slow')
    parser.add_argument('--hold-corner', default='fast')
    parser.add_argument('--judged-modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--jobs', type=int, default=3)
    parser.add_argument('--threads', type=int, default=1)
    parser.add_argument('--timeout', type=float, default=600)
    parser.add_argument('--timer', help='OpenSTA or a tool that takes its commands')
    parser.add_argument('--expect-arc', action='append', default=[], help='port that every model must time')
    arguments = parser.parse_args()

    faults = []
    misses = []
    try:
        # Collect the inputs
        # Each mode is timed with its own models: the shift models hold the arcs of the chains
        # and the test inputs at the shift clock, which the functional ones cut.
        models = {}
        for value in arguments.model:
            key, _, path = value.partition('=')
            mode, _, corner = key.rpartition(':')
            models[(mode or 'func', corner)] = path
        names = {'func': 'rosehip_{}.lib', 'shift': 'rosehip_shift_{}.lib'}
        for mode in arguments.modes:
            if mode not in names:
                raise CheckError(f'no models of the mode {mode}')
        arguments.model = {(mode, corner): Path(models.get((mode, corner),
                                                           arguments.views / names[mode].format(corner)))
                           for mode in arguments.modes for corner in arguments.corners}
        constraints = dict(value.split('=', 1) for value in arguments.sdc)
        arguments.sdc = {mode: Path(constraints.get(mode, arguments.views / f'rosehip_{mode}.sdc'))
                         for mode in arguments.modes}
        for (mode, corner), path in arguments.model.items():
            require(path, f'{mode} {corner} model')
        for mode, path in arguments.sdc.items():
            require(path, f'{mode} constraints')
        require(arguments.netlist, 'SoC netlist')
        if not arguments.timer or shutil.which(arguments.timer) is None:
            raise CheckError(f'the timer {arguments.timer or "(none given)"} is not installed')
        arrivals = {corner: {} for corner in arguments.corners}
        if arguments.arrivals == 'views':
            for corner in arguments.corners:
                arrivals[corner] = report_arrivals(arguments.views / f'rosehip_{corner}_clock.rpt')
        else:
            stated = notes_arrivals(arguments.notes)
            # The notes must state the arrivals of the views that they hand off
            for corner in arguments.corners:
                arrivals[corner] = dict(stated.get(corner, {}))
                measured = report_arrivals(arguments.views / f'rosehip_{corner}_clock.rpt')
                for clock, value in sorted(measured.items()):
                    if clock in arrivals[corner] and abs(arrivals[corner][clock] - value) > arguments.notes_tolerance:
                        raise CheckError(f'{arguments.notes}: {corner} {clock} arrival {arrivals[corner][clock]:.1f} ps, '
                                         f'but the views\' clock report gives {value:.1f} ps (tolerance '
                                         f'{arguments.notes_tolerance:.1f} ps)')
            say(f'arrivals of the notes within {arguments.notes_tolerance:.1f} ps of the views\' clock reports')
        for value in arguments.arrival:
            found = re.fullmatch(r'(\w+):(\w+)=([\d.]+)', value)
            if not found:
                raise CheckError(f'--arrival takes CORNER:CLOCK=PS, not {value}')
            if found.group(1) in arrivals:
                arrivals[found.group(1)][found.group(2)] = float(found.group(3))
        for corner in arguments.corners:
            for clock in ('clk', 'hclk'):
                if clock not in arrivals[corner]:
                    raise CheckError(f'no {clock} arrival for the {corner} corner')
            say(f'{corner}: neighbours clocked at ' +
                ', '.join(f'{clock} {value:.1f} ps' for clock, value in sorted(arrivals[corner].items())))
        arcs = {key: model_arcs(path) for key, path in arguments.model.items()}

        # Hold the ports that must be timed to their arcs before any session runs
        for (mode, corner), own in sorted(arcs.items()):
            for port in arguments.expect_arc:
                if not own.get(port, set()) & (CHECK_ARCS[('output', 'setup')] | CHECK_ARCS[('input', 'setup')]):
                    raise CheckError(f'{mode} {corner}: {port} has no arc in the model {arguments.model[(mode, corner)]}')
        if arguments.expect_arc:
            say(f'{", ".join(arguments.expect_arc)}: arcs in every model')

        # Run the sessions
        work = arguments.out
        liberty = {corner: prepare_liberty(arguments.liberty_dir, CORNER_TAGS[corner], work)
                   for corner in arguments.corners}
        sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            futures = {pool.submit(run_session, mode, corner, arguments, work, liberty[corner], arrivals[corner]):
                       (mode, corner) for mode, corner in sessions}
            for future in concurrent.futures.as_completed(futures):
                results[futures[future]] = future.result()
    except CheckError as error:
        say(f'FAIL: {error}')
        return 1

    # Read the sessions
    summaries = {}
    report = []
    for mode, corner in sessions:
        reports, code = results[(mode, corner)]
        log = reports / 'session.log'
        try:
            if code != 0:
                errors = check_log(log) if log.is_file() else []
                reason = f' ({errors[0]})' if errors else ''
                raise CheckError(f'{mode} {corner}: the session ended with {code}{reason}, see {log}')
            for fault in check_log(log):
                raise CheckError(f'{mode} {corner}: {fault}')
            pins, periods = read_summary(reports / 'summary.txt')
            missing = check_pins(mode, corner, pins, arcs[(mode, corner)], faults)
            for port in arguments.expect_arc:
                if port not in pins:
                    faults.append(f'{mode} {corner}: {port} is not budgeted')
                elif port in missing['setup'] or port in missing['hold']:
                    faults.append(f'{mode} {corner}: {port} is budgeted, and the model cannot time it')
            summaries[(mode, corner)] = pins
            if corner == arguments.setup_corner:
                for check, ports in missing.items():
                    report.append(f'{mode}: {len(ports)} of {len(pins)} budgeted pins have no {check} arc '
                                  f'in the model: {port_list(ports)}')
            for pin, period, limit, margin in periods:
                report.append(f'{mode} {corner}: {pin} minimum period of the model {limit:.1f} ps '
                              f'against {period:.1f} ps, slack {margin:.1f} ps')
                if mode in arguments.judged_modes and margin < 0:
                    misses.append(f'{mode} {corner}: {pin} minimum period of the model {limit:.1f} ps is over '
                                  f'the {period:.1f} ps clock')
        except CheckError as error:
            faults.append(str(error))

    # Tabulate each mode
    for mode in arguments.modes:
        corners = [corner for corner in arguments.corners if (mode, corner) in summaries]
        if not corners:
            continue
        report.append('')
        report.append(f'{mode} mode: worst slack (ps) with the stated budgets; '
                      f'largest delay from {arguments.setup_corner} setup, smallest from {arguments.hold_corner} hold')
        heading = f'  {"group":<30} {"pins":>7} {"max/min budget":>14}'
        heading += ''.join(f' {"setup " + CORNER_TAGS[corner]:>9}' for corner in corners)
        heading += ''.join(f' {"hold " + CORNER_TAGS[corner]:>9}' for corner in corners)
        heading += f' {"largest":>8} {"smallest":>8}  worst setup pin'
        report.append(heading)
        for neighbour, direction, label in GROUPS:
            figures = {corner: group_figures(summaries[(mode, corner)], neighbour, direction) for corner in corners}
            first = figures[corners[0]]
            if not first['pins']:
                continue
            line = f'  {label:<30} {first["timed"]:>3}/{first["pins"]:<3} ' \
                   f'{budget_text(first["max"]) + "/" + budget_text(first["min"]):>14}'
            line += ''.join(f' {slack_text(figures[corner]["setup"]):>9}' for corner in corners)
            line += ''.join(f' {slack_text(figures[corner]["hold"]):>9}' for corner in corners)
            setup = figures.get(arguments.setup_corner, {}).get('largest')
            hold = figures.get(arguments.hold_corner, {}).get('smallest')
            line += f' {"-" if setup is None else f"{setup:.1f}":>8} {"-" if hold is None else f"{hold:.1f}":>8}'
            worst = figures.get(arguments.setup_corner, {}).get('setup')
            line += f'  {worst[1] if worst else "-"}'
            report.append(line)

            # Judge the budgets of each judged mode
            if mode not in arguments.judged_modes:
                continue
            for corner, check in ((arguments.setup_corner, 'setup'), (arguments.hold_corner, 'hold')):
                if corner not in figures:
                    faults.append(f'{mode}: no {corner} session to judge {check} of the {label}')
                    continue
                worst = figures[corner][check]
                if worst is not None and worst[0] < 0:
                    misses.append(f'{mode} {corner}: {label} {check} slack {worst[0]:.1f} ps at {worst[1]}')

    text = '\n'.join(report)
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / 'report.txt').write_text(text + '\n')
    print(text, flush=True)
    for fault in faults:
        say(f'could not judge: {fault}')
    for miss in misses:
        say(f'miss: {miss}')
    if faults or misses:
        say(f'INTEGRATOR RUN FAIL ({len(misses)} misses, {len(faults)} faults)')
        return 1
    say('INTEGRATOR RUN PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
