#!/usr/bin/env python3
# Flat timing and clock skew runner

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPTS = {'flat': 'flat_timing.tcl', 'skew': 'skew.tcl'}

STANDARD_GROUPS = [('SEQ', '220123', '.lib'), ('INVBUF', '220122', '.lib.gz'), ('SIMPLE', '211120', '.lib.gz'),
                   ('AO', '211120', '.lib.gz'), ('OA', '211120', '.lib.gz')]
FLAVOURS = ['RVT', 'LVT', 'SLVT']
SRAM_VIEWS = ['fakeram_256x128.lib', 'fakeram7_64x256.lib']

GATE_ARC_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
CROSSING_INTERFACES = ['broadcast', 'candidate', 'cost']


class CheckError(Exception):
    pass


PRINTING = threading.Lock()


def say(text):
    with PRINTING:
        print(f'timing: {text}', flush=True)


def require(path, what):
    if not Path(path).is_file():
        raise CheckError(f'{what} {path} is missing')
    return Path(path)


# Liberty of one corner
# The integrated clock gates' CLK to GCLK fall arc holds a condition on ENA and SE. With SE
# held at 1 in shift mode, or ENA tied high, OpenSTA then passes no clock edge through the
# gate and leaves every register behind it unclocked. The copy drops that one condition.
def patch_clock_gates(source, target):
    lines = source.read_text().splitlines(keepends=True)
    kept = []
    in_gate = False
    in_gclk = False
    removed = 0
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith('cell ('):
            in_gate = stripped.startswith('cell (ICG')
            in_gclk = False
        elif in_gate and stripped.startswith('pin (GCLK)'):
            in_gclk = True
        elif in_gate and stripped.startswith('pin (') and not stripped.startswith('pin (GCLK)'):
            in_gclk = False
        if in_gclk and stripped == GATE_ARC_CONDITION:
            window = ''.join(lines[max(0, number - 5):number])
            if 'timing_type : combinational_fall;' in window and 'related_pin : "CLK";' in window:
                removed += 1
                continue
        kept.append(line)
    if removed == 0:
        raise CheckError(f'{source}: no clock gate arc condition found to drop')
    target.write_text(''.join(kept))
    return removed


def prepare_liberty(directory, corner, work):
    directory = Path(directory)
    files = []
    target_folder = work / 'liberty' / corner
    target_folder.mkdir(parents=True, exist_ok=True)
    for flavour in FLAVOURS:
        for group, release, suffix in STANDARD_GROUPS:
            source = require(directory / f'asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{release}{suffix}', 'Liberty')
            if group == 'SEQ':
                target = target_folder / source.name
                removed = patch_clock_gates(source, target)
                say(f'{source.name}: clock gate condition dropped on {removed} arcs')
                files.append(target)
            else:
                files.append(source)
    for name in SRAM_VIEWS:
        files.append(require(directory / name, 'Liberty'))
    return files


# Scripts of one run
# OpenSTA reads a sourced file as it goes, so an edit to a script or to the SDC during a run
# breaks every session that is still reading it. Each run reads its own copies.
def copy_scripts(sdc, target):
    target.mkdir(parents=True, exist_ok=True)
    for name in ('design.tcl', *SCRIPTS.values()):
        shutil.copy(HERE / name, target / name)
    shutil.copy(sdc, target / sdc.name)


# One timing session
def run_session(kind, mode, corner, arguments, work, liberty):
    reports = work / mode / corner
    if reports.exists():
        shutil.rmtree(reports)
    reports.mkdir(parents=True)
    environment = dict(os.environ)
    environment.update({
        'SIGNOFF_MODE': mode,
        'TIMING_CORNER': corner,
        'TIMING_REPORTS': str(reports),
        'TIMING_LIBERTY': ' '.join(str(path) for path in liberty),
        'TIMING_TILE_NETLIST': str(arguments.tile_netlist),
        'TIMING_TOP_NETLIST': str(arguments.top_netlist),
        'TIMING_TILE_SPEF': str(arguments.tile_spef[corner]),
        'TIMING_TOP_SPEF': str(arguments.top_spef[corner]),
        'TIMING_SDC': str(work / 'scripts' / arguments.sdc.name),
    })
    log = reports / 'session.log'
    command = [arguments.timer, '-no_splash', '-threads', str(arguments.threads), '-exit',
               str(work / 'scripts' / SCRIPTS[kind])]
    say(f'{kind} {mode} {corner} starts, log in {log}')
    start = time.monotonic()
    with open(log, 'w') as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=arguments.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = 'timeout'
        except OSError as error:
            code = f'not started ({error})'
    say(f'{kind} {mode} {corner} ends after {time.monotonic() - start:.0f} s')
    return reports, code


# Reading a session
# The OpenSTA and OpenROAD logs start an error line with Error or [ERROR. The scripts
# themselves stop on a cell without a timing view.
def check_log(log):
    lines = log.read_text(errors='replace').splitlines()
    return [line for line in lines if re.match(r'(Error\b|\[ERROR\b)', line)]


FIELDS = {
    'flat': {
        'annotation': 'ii',
        'registers': 'iiiii',
        'spares': 'ii',
        'slack': 'wwffi',
        'crossing': 'wwfww',
        'inside': 'wwfww',
    },
    'skew': {
        'registers': 'ii',
        'spares': 'ii',
        'spread': 'fwfwf',
        'level': 'wifff',
        'sram': 'wfiwff',
    },
}


def convert(kind, text):
    if kind == 'i':
        return int(text)
    if kind == 'f':
        return float(text)
    if not text:
        raise ValueError('empty field')
    return text


def read_summary(kind, path):
    if not path.is_file():
        raise CheckError(f'{path} is missing')
    records = []
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != 'end':
        raise CheckError(f'{path} does not end with its end record')
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split('\t')
        name = fields[0]
        if kind == 'flat' and name == 'crossing' and len(fields) == 4 and fields[3] == 'none':
            records.append((name, fields[1], fields[2], None))
            continue
        pattern = FIELDS[kind].get(name)
        if pattern is None or len(fields) - 1 != len(pattern):
            raise CheckError(f'{path}:{number}: unparsed line: {line}')
        try:
            records.append((name, *[convert(code, text) for code, text in zip(pattern, fields[1:])]))
        except ValueError:
            raise CheckError(f'{path}:{number}: unparsed line: {line}')
    return records


# Judging
# A metal fix may clock spare flops, which then count as registers. Summaries written before
# the spare record existed are judged without it while no spare flop is expected in use.
def judge_spares(mode, corner, records, misses, expected):
    spares = [record for record in records if record[0] == 'spares']
    if not spares:
        if expected:
            raise CheckError(f'{mode} {corner}: no spares record')
        return []
    unclocked, in_use = spares[0][1:]
    if in_use != expected:
        misses.append(f'{mode} {corner}: {in_use} spare flops clocked, {expected} expected in use')
    if in_use or expected:
        return [f'{mode} {corner}: {in_use} spare flops clocked and counted as registers, {unclocked} without a clock']
    return []


def judge_flat(mode, corner, records, misses):
    lines = []
    seen = {record[0] for record in records}
    for name in ('annotation', 'registers', 'slack', 'crossing', 'inside'):
        if name not in seen:
            raise CheckError(f'{mode} {corner}: no {name} record')
    for record in records:
        if record[0] == 'annotation' and record[2] > 0:
            misses.append(f'{mode} {corner}: {record[2]} nets with loads have no parasitics')
        if record[0] == 'registers':
            total, srams, clk, hclk, unclocked = record[1:]
            lines.append(f'{mode} {corner}: {total} registers ({clk} on clk, {hclk} on hclk) and {srams} SRAMs')
            if unclocked:
                misses.append(f'{mode} {corner}: {unclocked} registers or SRAMs without a clock')
        if record[0] == 'slack':
            check, scope, wns, tns, violators = record[1:]
            if scope not in ('all', 'register'):
                raise CheckError(f'{mode} {corner}: unknown slack scope {scope}')
            label = 'between registers' if scope == 'register' else 'on all paths'
            lines.append(f'{mode} {corner}: {check} {label} WNS {wns:.1f} ps, TNS {tns:.1f} ps, '
                         f'{violators} endpoints below zero')
            if scope == 'register' and wns < 0:
                misses.append(f'{mode} {corner}: {check} WNS {wns:.1f} ps, TNS {tns:.1f} ps between registers')
    scopes = {(record[1], record[2]) for record in records if record[0] == 'slack'}
    for check in ('setup', 'hold'):
        if (check, 'register') not in scopes:
            raise CheckError(f'{mode} {corner}: no {check} slack between registers')
    crossings = [record for record in records if record[0] == 'crossing']
    found = {record[2] for record in crossings if record[3] is not None}
    for interface in CROSSING_INTERFACES:
        if interface not in found:
            raise CheckError(f'{mode} {corner}: no timed path through the {interface} pins of the tiles')
    timed = sorted((record for record in crossings if record[3] is not None), key=lambda record: record[3])
    for interface in sorted({record[2] for record in crossings}):
        own = [record for record in timed if record[2] == interface]
        if own:
            lines.append(f'{mode} {corner}: worst {own[0][1]} through the {interface} pins {own[0][3]:.1f} ps')
        else:
            lines.append(f'{mode} {corner}: no timed path through the {interface} pins')
    functional = [record for record in timed if record[2] in CROSSING_INTERFACES]
    lines.append(f'{mode} {corner}: worst {functional[0][1]} paths through the broadcast, candidate and cost pins')
    for record in functional[:10]:
        lines.append(f'  {record[3]:8.1f} ps  {record[2]:<10} {record[4]} -> {record[5]}')
    inside = sorted((record for record in records if record[0] == 'inside'), key=lambda record: record[3])
    if len(inside) != 8:
        raise CheckError(f'{mode} {corner}: {len(inside)} tiles with a path inside, expected 8')
    worst = inside[0]
    lines.append(f'{mode} {corner}: worst {worst[1]} inside a tile {worst[3]:.1f} ps in {worst[2]} '
                 f'({worst[4]} -> {worst[5]}), the eight tiles from {worst[3]:.1f} to {inside[-1][3]:.1f} ps')
    return lines


def judge_skew(mode, corner, records, misses, limit, sram_count):
    lines = []
    levels = [record for record in records if record[0] == 'level']
    srams = [record for record in records if record[0] == 'sram']
    spreads = [record for record in records if record[0] == 'spread']
    if len(spreads) != 1:
        raise CheckError(f'{mode} {corner}: {len(spreads)} spread records, expected 1')
    if len(levels) != 9:
        raise CheckError(f'{mode} {corner}: {len(levels)} levels with registers, expected the top and 8 tiles')
    if len(srams) != sram_count:
        raise CheckError(f'{mode} {corner}: {len(srams)} SRAM clock pins, expected {sram_count}')
    registers = [record for record in records if record[0] == 'registers']
    if len(registers) != 1:
        raise CheckError(f'{mode} {corner}: {len(registers)} register records, expected 1')
    if registers[0][2]:
        misses.append(f'{mode} {corner}: {registers[0][2]} registers without a clock')
    spread, low_pin, low, high_pin, high = spreads[0][1:]
    lines.append(f'{mode} {corner}: clk registers from {low:.1f} ps ({low_pin}) to {high:.1f} ps ({high_pin}), '
                 f'spread {spread:.1f} ps')
    if spread > limit:
        misses.append(f'{mode} {corner}: clk spread {spread:.1f} ps over the limit of {limit:.0f} ps')
    for name, count, mean, lowest, highest in (record[1:] for record in levels):
        lines.append(f'  {name:<18} {count:6d} registers, mean {mean:6.1f} ps, from {lowest:6.1f} to {highest:6.1f} ps')
    for name, own, drivers, pin, earliest, margin in (record[1:] for record in srams):
        verdict = 'no later' if margin >= 0 else 'LATER'
        lines.append(f'  {name}/clk {own:6.1f} ps, {drivers} driving registers from {earliest:6.1f} ps: {verdict}')
        if margin < 0:
            misses.append(f'{mode} {corner}: {name}/clk is {-margin:.1f} ps later than {pin}, which drives it')
    return lines


def spef_map(values, option):
    found = {}
    for value in values:
        corner, separator, path = value.partition('=')
        if not separator:
            raise CheckError(f'{option} takes CORNER=PATH, not {value}')
        found[corner] = Path(path)
    return found


def main():
    parser = argparse.ArgumentParser(description='Flat timing and clock skew of the top with its tiles')
    parser.add_argument('kind', choices=['flat', 'skew'])
    parser.add_argument('--liberty-dir', required=True)
    parser.add_argument('--tile-netlist', type=Path, required=True)
    parser.add_argument('--top-netlist', type=Path, required=True)
    parser.add_argument('--tile-spef', action='append', default=[], metavar='CORNER=PATH')
    parser.add_argument('--top-spef', action='append', default=[], metavar='CORNER=PATH')
    parser.add_argument('--sdc', type=Path, required=True)
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--corners', nargs='+', default=['SS', 'FF'])
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--jobs', type=int, default=2)
    parser.add_argument('--timeout', type=float, default=3600)
    parser.add_argument('--skew-limit', type=float, default=100)
    parser.add_argument('--srams', type=int, default=10)
    parser.add_argument('--spare-flops-in-use', type=int, default=0, help='spare flops that a metal fix has clocked')
    parser.add_argument('--timer', help='OpenSTA or a tool that takes its commands')
    parser.add_argument('--threads', type=int, default=2, help='threads of each session')
    parser.add_argument('--judge-only', action='store_true', help='judge the summaries already in --out')
    arguments = parser.parse_args()

    misses = []
    faults = []
    report = []
    try:
        arguments.tile_spef = spef_map(arguments.tile_spef, '--tile-spef')
        arguments.top_spef = spef_map(arguments.top_spef, '--top-spef')
        work = arguments.out / arguments.kind
        sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
        results = {}
        if arguments.judge_only:
            results = {session: (work / session[0] / session[1], 0) for session in sessions}
        else:
            for corner in arguments.corners:
                for level, table in (('tile', arguments.tile_spef), ('top', arguments.top_spef)):
                    if corner not in table:
                        raise CheckError(f'no {level} SPEF for {corner}')
                    require(table[corner], f'{level} SPEF for {corner}:')
            require(arguments.tile_netlist, 'tile netlist')
            require(arguments.top_netlist, 'top netlist')
            require(arguments.sdc, 'SDC')
            if not arguments.timer or shutil.which(arguments.timer) is None:
                raise CheckError(f'the timer {arguments.timer or "(none given)"} is not installed')
            liberty = {corner: prepare_liberty(arguments.liberty_dir, corner, work) for corner in arguments.corners}
            copy_scripts(arguments.sdc, work / 'scripts')
            with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
                futures = {pool.submit(run_session, arguments.kind, mode, corner, arguments, work, liberty[corner]):
                           (mode, corner) for mode, corner in sessions}
                for future in concurrent.futures.as_completed(futures):
                    results[futures[future]] = future.result()
    except CheckError as error:
        say(f'FAIL: {error}')
        return 1

    for mode, corner in sessions:
        reports, code = results[(mode, corner)]
        try:
            log = reports / 'session.log'
            if code != 0:
                errors = check_log(log) if log.is_file() else []
                reason = f' ({errors[0]})' if errors else ''
                raise CheckError(f'{mode} {corner}: the session ended with {code}{reason}, see {log}')
            if not arguments.judge_only or log.is_file():
                for fault in check_log(require(log, 'session log')):
                    raise CheckError(f'{mode} {corner}: {fault}')
            records = read_summary(arguments.kind, reports / 'summary.txt')
            if arguments.kind == 'flat':
                report += judge_flat(mode, corner, records, misses)
            else:
                report += judge_skew(mode, corner, records, misses, arguments.skew_limit, arguments.srams)
            report += judge_spares(mode, corner, records, misses, arguments.spare_flops_in_use)
        except CheckError as error:
            faults.append(str(error))

    text = '\n'.join(report)
    (arguments.out / arguments.kind).mkdir(parents=True, exist_ok=True)
    (arguments.out / arguments.kind / 'report.txt').write_text(text + '\n')
    print(text, flush=True)
    for fault in faults:
        say(f'could not judge: {fault}')
    for miss in misses:
        say(f'miss: {miss}')
    title = 'FLAT TIMING' if arguments.kind == 'flat' else 'CLOCK SKEW'
    if faults or misses:
        say(f'{title} FAIL ({len(misses)} misses, {len(faults)} sessions not judged)')
        return 1
    say(f'{title} PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
