#!/usr/bin/env python3
# ECO timing against sign-off by path group

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSIONS = [('func', 'slow', 'SS', 'max'), ('func', 'fast', 'FF', 'min'),
            ('shift', 'slow', 'SS', 'max'), ('shift', 'fast', 'FF', 'min')]
GROUPS = {'rosehip': ['input', 'output', 'register', 'clock_gate', 'tile', 'sram'],
          'rosehip_tile': ['input', 'output', 'register', 'clock_gate']}


class CheckError(Exception):
    pass


def say(text):
    print(f'eco timing: {text}', flush=True)


# Masters of the DEF's components, by unescaped instance name
def read_masters(def_file):
    masters = {}
    inside = False
    try:
        with open(def_file) as handle:
            for line in handle:
                if line.startswith('COMPONENTS'):
                    inside = True
                elif line.startswith('END COMPONENTS'):
                    break
                elif inside:
                    match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
                    if match:
                        masters[match.group(1).replace('\\', '')] = match.group(2)
    except OSError as error:
        raise CheckError(f'{def_file}: {error}')
    if not masters:
        raise CheckError(f'{def_file}: no components')
    return masters


def group_of(start, end, masters):
    if '/' not in start:
        return 'input'
    if '/' not in end:
        return 'output'
    instance = end.rsplit('/', 1)[0]
    if instance not in masters:
        raise CheckError(f'no component {instance} in the DEF')
    master = masters[instance]
    if master == 'rosehip_tile':
        return 'tile'
    if master.startswith('fakeram'):
        return 'sram'
    if master.startswith('ICG'):
        return 'clock_gate'
    return 'register'


# Worst slack of each group from a sign-off run's table of one mode and corner
def signoff_groups(table, side, masters):
    worst = {}
    try:
        lines = Path(table).read_text().splitlines()
    except OSError as error:
        raise CheckError(f'{table}: {error}')
    count = 0
    for line in lines:
        fields = line.split('\t')
        if fields[0] != 'slack':
            continue
        if len(fields) != 7:
            raise CheckError(f'{table}: unread slack line {line!r}')
        if fields[1] != side:
            continue
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise CheckError(f'{table}: unread slack line {line!r}')
        group = group_of(fields[6], fields[5], masters)
        count += 1
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, fields[5], fields[6])
    if not count:
        raise CheckError(f'{table}: no {side} slack lines')
    return worst


# Check that the sign-off run judged this DEF, and return its masters
# A post-ECO run lists the frozen DEF among its inputs too, so the masters must also be
# those of the layout that the run exported.
def judged_masters(run, def_file):
    try:
        inputs = json.loads((Path(run) / 'report.json').read_text()).get('inputs', {})
        digest = hashlib.sha256(Path(def_file).read_bytes()).hexdigest()
    except (OSError, ValueError) as error:
        raise CheckError(f'{run}: {error}')
    masters = read_masters(def_file)
    if digest not in inputs.values() or masters != read_masters(Path(run) / 'layout' / 'final.def'):
        raise CheckError(f'the run in {run} did not judge {def_file}')
    return masters


# Worst slack of each group from an ECO timing session's table
def eco_groups(table, groups):
    worst = {}
    try:
        lines = Path(table).read_text().splitlines()
    except OSError as error:
        raise CheckError(f'{table}: {error}')
    if not lines or lines[0] != 'group\tslack_ps\tendpoint\tstartpoint':
        raise CheckError(f'{table}: no header')
    for line in lines[1:]:
        fields = line.split('\t')
        if len(fields) != 4 or fields[0] not in groups:
            raise CheckError(f'{table}: unread line {line!r}')
        try:
            worst[fields[0]] = (float(fields[1]), fields[2], fields[3])
        except ValueError:
            raise CheckError(f'{table}: unread line {line!r}')
    return worst


def run_session(arguments, mode, corner):
    log = Path(arguments.out) / f'{mode}_{corner}.log'
    environment = dict(os.environ, FLOW_BUILD=arguments.out, PLATFORM_DIR=arguments.platform,
                       VT_DESIGN=arguments.design, VT_CORNER=corner, VT_MODE=mode, VT_DEF=arguments.def_file,
                       VT_RUN=arguments.run, VT_LIBERTY=arguments.liberty[corner])
    if arguments.tile_views:
        environment['TILE_VIEWS'] = arguments.tile_views
    command = arguments.timer.split() + ['flow/vt_eco_timing.tcl']
    started = time.time()
    with open(log, 'w') as handle:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=1800)
    say(f'{mode} at {corner}: exit {result.returncode} after {time.time() - started:.0f} s, log {log}')
    if result.returncode != 0:
        raise CheckError(f'the {mode} session at {corner} failed, see {log}')


def main():
    parser = argparse.ArgumentParser(description='Compare the ECO timing sessions with a sign-off run, group by group.')
    parser.add_argument('--design', required=True, choices=sorted(GROUPS))
    parser.add_argument('--def', dest='def_file', required=True, help='the DEF that the run judged')
    parser.add_argument('--run', required=True, help='the sign-off run folder')
    parser.add_argument('--out', required=True)
    parser.add_argument('--tile-views', help='folder of the tile views that the top\'s run read')
    parser.add_argument('--liberty-slow')
    parser.add_argument('--liberty-fast')
    parser.add_argument('--platform', default=os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7'))
    parser.add_argument('--timer', default='openroad -no_splash -threads 2 -exit')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--tolerance-ps', type=float, default=1.0)
    parser.add_argument('--compare-only', action='store_true', help='judge the tables already in --out')
    arguments = parser.parse_args()
    arguments.liberty = {'slow': arguments.liberty_slow, 'fast': arguments.liberty_fast}
    Path(arguments.out).mkdir(parents=True, exist_ok=True)

    try:
        if not arguments.compare_only:
            if not arguments.liberty_slow or not arguments.liberty_fast:
                raise CheckError('a run needs --liberty-slow and --liberty-fast')
            if arguments.design == 'rosehip' and not arguments.tile_views:
                raise CheckError('the top needs --tile-views')
            for mode, corner, tag, side in SESSIONS:
                stale = Path(arguments.out) / f'groups_{mode}_{corner}.tsv'
                if stale.exists():
                    stale.unlink()
            say(f'{len(SESSIONS)} sessions of {arguments.design} on {arguments.def_file}, {arguments.jobs} at a time')
            with ThreadPoolExecutor(arguments.jobs) as pool:
                for future in [pool.submit(run_session, arguments, mode, corner) for mode, corner, tag, side in SESSIONS]:
                    future.result()
        masters = judged_masters(arguments.run, arguments.def_file)
        rows = []
        misses = 0
        for mode, corner, tag, side in SESSIONS:
            eco = eco_groups(Path(arguments.out) / f'groups_{mode}_{corner}.tsv', GROUPS[arguments.design])
            signoff = signoff_groups(Path(arguments.run) / 'timing' / mode / tag / 'sta.tsv', side, masters)
            for group in GROUPS[arguments.design]:
                if group not in eco and group not in signoff:
                    raise CheckError(f'{mode} {tag} {group}: timed by neither side')
                if group not in eco or group not in signoff:
                    raise CheckError(f'{mode} {tag} {group}: timed by one side alone')
                difference = eco[group][0] - signoff[group][0]
                verdict = 'ok' if abs(difference) <= arguments.tolerance_ps else 'MISS'
                misses += verdict == 'MISS'
                rows.append(f'{mode:5} {tag} {"setup" if side == "max" else "hold":5} {group:10} '
                            f'{eco[group][0]:9.2f} {signoff[group][0]:9.2f} {difference:+7.2f} {verdict}')
    except CheckError as error:
        say(f'FAIL {arguments.design}: {error}')
        print(f'ECO TIMING FAIL {arguments.design}')
        return 1

    header = 'mode  corner check group      ECO (ps)  sign-off  difference'
    report = '\n'.join([header] + rows) + '\n'
    (Path(arguments.out) / 'eco_timing.txt').write_text(report)
    print(report, end='')
    if misses:
        say(f'{arguments.design}: {misses} groups differ by more than {arguments.tolerance_ps} ps')
        print(f'ECO TIMING FAIL {arguments.design}')
        return 1
    say(f'{arguments.design}: every group within {arguments.tolerance_ps} ps of sign-off')
    print(f'ECO TIMING PASS {arguments.design}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
