#!/usr/bin/env python3
# Failing inputs for the ECO timing comparison

import os
import shutil
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.environ.get('ECO_TIMING_OUT', 'build/vt/eco_timing')
LEVELS = {
    'rosehip': (os.environ.get('ECO_TIMING_DEF', 'build/flow/rosehip_eco/final.def'),
                os.environ.get('ECO_TIMING_RUN', 'build/signoff/rosehip_1200_eco')),
    'rosehip_tile': (os.environ.get('TILE_ECO_TIMING_DEF', 'build/flow/rosehip_tile_eco/final.def'),
                     os.environ.get('TILE_ECO_TIMING_RUN', 'build/signoff/rosehip_tile_1200_eco')),
}
FROZEN_TILE_DEF = os.environ.get('TILE_FROZEN_DEF', 'build/flow/rosehip_tile/final.def')
WORK = os.path.join(ROOT, 'build', 'vt', 'eco_timing_tests')


def copy_tables(design, name):
    target = os.path.join(WORK, design, name)
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for mode in ('func', 'shift'):
        for corner in ('slow', 'fast'):
            shutil.copy(os.path.join(ROOT, OUT, design, f'groups_{mode}_{corner}.tsv'), target)
    return target


def compare(design, out, def_file=None):
    default_def, run = LEVELS[design]
    command = [sys.executable, 'checks/eco_timing.py', '--design', design, '--def', def_file or default_def,
               '--run', run, '--out', out, '--compare-only']
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    print(f'    eco_timing {design}: exit {result.returncode}')
    return result.returncode, result.stdout


def edit(path, group, change):
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines):
        fields = line.split('\t')
        if fields[0] == group:
            fields = change(fields)
            if fields is None:
                del lines[number]
            else:
                lines[number] = '\t'.join(fields)
            break
    else:
        raise AssertionError(f'no {group} row in {path}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def moved(offset):
    return lambda fields: [fields[0], f'{float(fields[1]) + offset:.3f}'] + fields[2:]


class EcoTiming(unittest.TestCase):
    def test_tables_as_written_pass(self):
        for design in LEVELS:
            print(f'eco timing of {design} on the tables of the last run')
            code, output = compare(design, copy_tables(design, 'clean'))
            self.assertEqual(code, 0, output)
            self.assertIn(f'ECO TIMING PASS {design}', output)

    def test_moved_slack_fails(self):
        print('eco timing of rosehip with the input group at SS read 1.5 ps better than the session gave')
        work = copy_tables('rosehip', 'moved')
        edit(os.path.join(work, 'groups_func_slow.tsv'), 'input', moved(1.5))
        code, output = compare('rosehip', work)
        self.assertEqual(code, 1, output)
        self.assertIn('MISS', output)

    def test_moved_tile_slack_fails(self):
        for table, group in (('groups_func_slow.tsv', 'register'), ('groups_shift_fast.tsv', 'clock_gate')):
            print(f'eco timing of rosehip_tile with the {group} group of {table} read 1.5 ps worse')
            work = copy_tables('rosehip_tile', f'moved_{group}')
            edit(os.path.join(work, table), group, moved(-1.5))
            code, output = compare('rosehip_tile', work)
            self.assertEqual(code, 1, output)
            self.assertIn('MISS', output)
            self.assertIn('ECO TIMING FAIL rosehip_tile', output)

    def check_missing_group(self, design, table, group):
        print(f'eco timing of {design} with the {group} group left out of {table}')
        work = copy_tables(design, 'missing')
        edit(os.path.join(work, table), group, lambda fields: None)
        code, output = compare(design, work)
        self.assertEqual(code, 1, output)
        self.assertIn('timed by one side alone', output)

    def test_missing_group_fails(self):
        self.check_missing_group('rosehip', 'groups_func_fast.tsv', 'output')

    def test_missing_tile_group_fails(self):
        self.check_missing_group('rosehip_tile', 'groups_func_slow.tsv', 'input')

    def test_unread_line_fails(self):
        print('eco timing of rosehip with a slack that is not a number')
        work = copy_tables('rosehip', 'unread')
        edit(os.path.join(work, 'groups_shift_fast.tsv'), 'register', lambda fields: [fields[0], 'n/a'] + fields[2:])
        code, output = compare('rosehip', work)
        self.assertEqual(code, 1, output)
        self.assertIn('unread line', output)

    def test_other_layout_fails(self):
        print('eco timing of rosehip_tile with the frozen DEF given for the post-ECO run')
        code, output = compare('rosehip_tile', copy_tables('rosehip_tile', 'frozen'), def_file=FROZEN_TILE_DEF)
        self.assertEqual(code, 1, output)
        self.assertIn('did not judge', output)


if __name__ == '__main__':
    unittest.main(verbosity=2)
