#!/usr/bin/env python3
# Failing inputs for the ECO timing comparison

import os
import shutil
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEF = os.environ.get('ECO_TIMING_DEF', 'build/flow/rosehip_eco/final.def')
RUN = os.environ.get('ECO_TIMING_RUN', 'build/signoff/rosehip_eco')
OUT = os.environ.get('ECO_TIMING_OUT', 'build/vt/eco_timing')
WORK = os.path.join(ROOT, 'build', 'vt', 'eco_timing_tests')


def copy_tables(name):
    target = os.path.join(WORK, name)
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for mode in ('func', 'shift'):
        for corner in ('slow', 'fast'):
            shutil.copy(os.path.join(ROOT, OUT, f'groups_{mode}_{corner}.tsv'), target)
    return target


def compare(out):
    command = [sys.executable, 'checks/eco_timing.py', '--def', DEF, '--run', RUN, '--out', out, '--compare-only']
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    print(f'    eco_timing: exit {result.returncode}')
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


class EcoTiming(unittest.TestCase):
    def test_tables_as_written_pass(self):
        print('eco timing on the tables of the last run')
        code, output = compare(copy_tables('clean'))
        self.assertEqual(code, 0, output)
        self.assertIn('ECO TIMING PASS', output)

    def test_moved_slack_fails(self):
        print('eco timing with the input group at SS read 1.5 ps better than the session gave')
        work = copy_tables('moved')
        edit(os.path.join(work, 'groups_func_slow.tsv'), 'input',
             lambda fields: [fields[0], f'{float(fields[1]) + 1.5:.3f}'] + fields[2:])
        code, output = compare(work)
        self.assertEqual(code, 1, output)
        self.assertIn('MISS', output)

    def test_missing_group_fails(self):
        print('eco timing with the output group left out at FF')
        work = copy_tables('missing')
        edit(os.path.join(work, 'groups_func_fast.tsv'), 'output', lambda fields: None)
        code, output = compare(work)
        self.assertEqual(code, 1, output)
        self.assertIn('timed by one side alone', output)

    def test_unread_line_fails(self):
        print('eco timing with a slack that is not a number')
        work = copy_tables('unread')
        edit(os.path.join(work, 'groups_shift_fast.tsv'), 'register', lambda fields: [fields[0], 'n/a'] + fields[2:])
        code, output = compare(work)
        self.assertEqual(code, 1, output)
        self.assertIn('unread line', output)


if __name__ == '__main__':
    unittest.main(verbosity=2)
