#!/usr/bin/env python3
# Failing inputs for the timing view check

import os
import re
import shutil
import subprocess
import sys
import time
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMPARE = os.path.join(ROOT, 'checks', 'model_compare.py')

PLATFORM_DIR = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')
TILE_VIEWS = os.environ.get('MODEL_TILE_VIEWS', 'build/views/rosehip_tile')
TOP_VIEWS = os.environ.get('MODEL_TOP_VIEWS', 'build/views/rosehip')
TILE_SDC = os.environ.get('MODEL_TILE_SDC', 'build/views/rosehip_tile/work/rosehip_tile_view.sdc')
TOP_SDC = os.environ.get('MODEL_TOP_SDC', 'build/views/rosehip/work/rosehip_view.sdc')
REPORT = os.environ.get('MODEL_OUT', 'build/models/report')
WORK = os.path.join(ROOT, os.environ.get('MODEL_BUILD', 'build/models'), 'tests')

CORNER = 'slow'
SESSION = f'rosehip_tile_{CORNER}'
VIEW = f'rosehip_tile_{CORNER}.lib'
PIN = 'bcast_valid'
LOOSER_PS = 20.0


def folder(name):
    path = os.path.join(WORK, name)
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path


def copy_results(out):
    """Copy the tile's slow flat figures of the real run into a folder of its own."""
    source = os.path.join(ROOT, REPORT, SESSION, 'results.tsv')
    if not os.path.isfile(source):
        raise AssertionError(f'{source} is missing: run make model-check first')
    target = os.path.join(out, SESSION)
    os.makedirs(target, exist_ok=True)
    shutil.copy(source, target)
    return os.path.join(target, 'results.tsv')


def copy_views(out):
    views = os.path.join(out, 'views')
    os.makedirs(views)
    shutil.copy(os.path.join(ROOT, TILE_VIEWS, VIEW), views)
    return views


def judge(out, views):
    """Judge the copied figures against the views in views and return the exit code and output."""
    command = [sys.executable, COMPARE, '--judge-only', '--levels', 'tile', '--corners', CORNER,
               '--liberty-dir', os.path.join(PLATFORM_DIR, 'lib', 'NLDM'),
               '--tile-views', views, '--tile-sdc', TILE_SDC, '--top-views', TOP_VIEWS, '--top-sdc', TOP_SDC,
               '--out', out]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=600)
    print(f'    judged {os.path.relpath(out, ROOT)}: exit {result.returncode} after {time.time() - started:.0f} s',
          flush=True)
    return result.returncode, result.stdout


# Loosen one setup value of one pin
# The first value of the pin's setup rise table, at zero clock and data slew, is made smaller,
# so that the view asks less of the data than flat timing does.
def loosen_setup(path):
    with open(path) as handle:
        text = handle.read()
    pin = text.index(f'pin("{PIN}")')
    setup = text.index('timing_type : setup_rising;', pin)
    values = text.index('values("', text.index('rise_constraint', setup)) + len('values("')
    end = re.search(r'[,"]', text[values:]).start() + values
    old = float(text[values:end])
    new = old - LOOSER_PS
    with open(path, 'w') as handle:
        handle.write(text[:values] + f'{new:g}' + text[end:])
    return old, new


class ModelCheck(unittest.TestCase):
    def test_unaltered_copy_has_no_miss_on_the_pin(self):
        print(f'\n  the tile view as built, judged on the real run, must raise no miss on {PIN}', flush=True)
        out = folder('unaltered')
        copy_results(out)
        code, output = judge(out, copy_views(out))
        self.assertNotIn('could not judge', output, output)
        self.assertIn('TIMING VIEWS', output, output)
        own = [line for line in output.splitlines() if 'miss:' in line and f' {PIN} ' in line]
        self.assertEqual(own, [], output)

    def test_looser_setup_fails(self):
        print(f'\n  {PIN} setup made {LOOSER_PS:g} ps looser in a copy of the tile view must fail', flush=True)
        out = folder('looser_setup')
        copy_results(out)
        views = copy_views(out)
        old, new = loosen_setup(os.path.join(views, VIEW))
        print(f'    {PIN} setup rise at zero slews {old:g} ps -> {new:g} ps', flush=True)
        code, output = judge(out, views)
        self.assertEqual(code, 1, output)
        self.assertIn('TIMING VIEWS FAIL', output, output)
        self.assertRegex(output, rf'miss: .*{re.escape(PIN)} setup rise at clock slew 0 ps, data slew 0 ps: view '
                                 rf'{new:.2f} ps', output)

    def test_missing_figures_fail(self):
        print('\n  a session without its flat figures must fail', flush=True)
        out = folder('missing')
        code, output = judge(out, copy_views(out))
        self.assertEqual(code, 1, output)
        self.assertIn('could not judge', output, output)

    def test_unparsed_line_fails(self):
        print('\n  a results file with a line the check cannot read must fail', flush=True)
        out = folder('unparsed')
        results = copy_results(out)
        with open(results) as handle:
            lines = handle.read().splitlines()
        lines.insert(2, 'c0s0\tbcast_valid\tsetup\trise')
        with open(results, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        code, output = judge(out, copy_views(out))
        self.assertEqual(code, 1, output)
        self.assertIn('unparsed line', output, output)

    def test_missing_view_fails(self):
        print('\n  a missing timing view must fail', flush=True)
        out = folder('no_view')
        copy_results(out)
        views = os.path.join(out, 'views')
        os.makedirs(views)
        code, output = judge(out, views)
        self.assertEqual(code, 1, output)
        self.assertIn('is missing', output, output)


if __name__ == '__main__':
    unittest.main(verbosity=2)
