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
TILE_SHIFT_SDC = os.environ.get('MODEL_TILE_SHIFT_SDC', 'build/views/rosehip_tile/work/rosehip_tile_shift_view.sdc')
TOP_SHIFT_SDC = os.environ.get('MODEL_TOP_SHIFT_SDC', 'build/views/rosehip/work/rosehip_shift_view.sdc')
TILE_SIGNOFF = os.environ.get('MODEL_TILE_SIGNOFF', 'build/signoff/rosehip_tile_1200_eco')
TOP_SIGNOFF = os.environ.get('MODEL_TOP_SIGNOFF', 'build/signoff/rosehip_1200_eco')
REPORT = os.environ.get('MODEL_OUT', 'build/models/report')
WORK = os.path.join(ROOT, os.environ.get('MODEL_BUILD', 'build/models'), 'tests')

CORNER = 'slow'
SESSION = f'rosehip_tile_{CORNER}'
VIEW = f'rosehip_tile_{CORNER}.lib'
SHIFT_SESSION = f'rosehip_tile_shift_{CORNER}'
SHIFT_VIEW = f'rosehip_tile_shift_{CORNER}.lib'
PIN = 'bcast_valid'
SHIFT_PIN = 'scan_in[1]'
LOOSER_PS = 20.0


def folder(name):
    path = os.path.join(WORK, name)
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path


def copy_results(out, session=SESSION):
    """Copy the tile's slow flat figures of one mode of the real run into a folder of its own."""
    source = os.path.join(ROOT, REPORT, session, 'results.tsv')
    if not os.path.isfile(source):
        raise AssertionError(f'{source} is missing: run make model-check first')
    target = os.path.join(out, session)
    os.makedirs(target, exist_ok=True)
    shutil.copy(source, target)
    return os.path.join(target, 'results.tsv')


def edit_results(out, change):
    """Copy the real figures, pass their lines to change, which edits the list, and write them back."""
    results = copy_results(out)
    with open(results) as handle:
        lines = handle.read().splitlines()
    change(lines)
    with open(results, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def copy_views(out, view=VIEW):
    views = os.path.join(out, 'views')
    os.makedirs(views)
    shutil.copy(os.path.join(ROOT, TILE_VIEWS, view), views)
    return views


def judge(out, views, mode='func', signoff=TILE_SIGNOFF):
    """Judge the copied figures of one mode against the views in views and return the exit code and output."""
    command = [sys.executable, COMPARE, '--judge-only', '--levels', 'tile', '--modes', mode, '--corners', CORNER,
               '--liberty-dir', os.path.join(PLATFORM_DIR, 'lib', 'NLDM'),
               '--tile-views', views, '--tile-sdc', TILE_SDC, '--top-views', TOP_VIEWS, '--top-sdc', TOP_SDC,
               '--tile-shift-sdc', TILE_SHIFT_SDC, '--top-shift-sdc', TOP_SHIFT_SDC,
               '--tile-signoff', signoff, '--top-signoff', TOP_SIGNOFF, '--out', out]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=600)
    print(f'    judged {os.path.relpath(out, ROOT)}: exit {result.returncode} after {time.time() - started:.0f} s',
          flush=True)
    return result.returncode, result.stdout


# Loosen one setup value of one pin
# The first value of the pin's setup rise table, at zero clock and data slew, is made smaller,
# so that the view asks less of the data than flat timing does.
def loosen_setup(path, pin_name=PIN):
    with open(path) as handle:
        text = handle.read()
    pin = text.index(f'pin("{pin_name}")')
    setup = text.index('timing_type : setup_rising;', pin)
    values = text.index('values("', text.index('rise_constraint', setup)) + len('values("')
    end = re.search(r'[,"]', text[values:]).start() + values
    old = float(text[values:end])
    new = old - LOOSER_PS
    with open(path, 'w') as handle:
        handle.write(text[:values] + f'{new:g}' + text[end:])
    return old, new


# A small case for the flat session's loads
# One register drives an output port through a buffer and a resistive net. The flat session
# times it at one load, then at another, and its figure at the second load must equal that of a
# session that reads only the second. The liberty is the kit's slow RVT, and the timer is the
# one that the model check runs.
TIMER = os.environ.get('MODEL_TIMER', 'sta')
SESSION_SCRIPT = os.path.join(ROOT, 'timing', 'model_check.tcl')
SMALL_NETLIST = """module small(clk, d, q);
  input clk, d;
  output q;
  wire qn, ck;
  BUFx4_ASAP7_75t_R clock_buffer(.A(clk), .Y(ck));
  DFFHQNx1_ASAP7_75t_R register(.CLK(ck), .D(d), .QN(qn));
  BUFx2_ASAP7_75t_R driver(.A(qn), .Y(q));
endmodule
"""
SMALL_PARASITICS = """*SPEF "IEEE 1481-1998"
*DESIGN "small"
*DATE "none"
*VENDOR "none"
*PROGRAM "tests/test_model_check.py"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
q O

*D_NET q 12
*CONN
*I driver:Y O
*P q O
*CAP
1 driver:Y 2
2 q:1 8
3 q 2
*RES
1 driver:Y q:1 400
2 q:1 q 400
*END
"""
SMALL_CONSTRAINTS = """create_clock -name clk -period 889 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
"""
SMALL_LOADS = (0.0, 23.04, 92.16, 0.0)


def small_session(out, loads, script=SESSION_SCRIPT):
    """Run the flat session on the small case at each load in turn; return the late rise per point."""
    os.makedirs(out, exist_ok=True)
    files = {'small.v': SMALL_NETLIST, 'small.spef': SMALL_PARASITICS, 'small.sdc': SMALL_CONSTRAINTS}
    for name, text in files.items():
        with open(os.path.join(out, name), 'w') as handle:
            handle.write(text)
    plan = ['slack', 'paths', 'outputs q']
    for number, load in enumerate(loads):
        plan += [f'point p{number}', 'clock clk 0', f'load {load:g} q', 'measure']
    with open(os.path.join(out, 'plan.txt'), 'w') as handle:
        handle.write('\n'.join(plan) + '\n')
    nldm = os.path.join(PLATFORM_DIR, 'lib', 'NLDM')
    environment = dict(os.environ)
    environment.update({
        'MODEL_DESIGN': 'small', 'MODEL_CORNER': 'slow',
        'MODEL_LIBERTY': ' '.join(os.path.join(nldm, name) for name in
                                  ('asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz', 'asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib')),
        'MODEL_NETLIST': os.path.join(out, 'small.v'), 'MODEL_SPEF': os.path.join(out, 'small.spef'),
        'MODEL_SDC': os.path.join(out, 'small.sdc'), 'MODEL_PLAN': os.path.join(out, 'plan.txt'),
        'MODEL_RESULTS': os.path.join(out, 'results.tsv')})
    result = subprocess.run([TIMER, '-no_splash', '-threads', '1', '-exit', script], env=environment, cwd=out,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    if result.returncode != 0:
        raise AssertionError(f'the flat session on the small case ended with {result.returncode}:\n{result.stdout}')
    late = {}
    with open(os.path.join(out, 'results.tsv')) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) == 5 and fields[2] == 'late' and fields[3] == 'rise':
                late[fields[0]] = float(fields[4])
    return [late[f'p{number}'] for number in range(len(loads))]


class ModelCheck(unittest.TestCase):
    def test_flat_session_follows_each_load(self):
        print('\n  the flat session must read each load of the small case as a fresh session does', flush=True)
        out = folder('loads')
        fresh = [small_session(os.path.join(out, f'fresh_{number}'), [load])[0]
                 for number, load in enumerate(SMALL_LOADS)]
        steps = small_session(os.path.join(out, 'steps'), SMALL_LOADS)
        print('    loads ' + ', '.join(f'{load:g}' for load in SMALL_LOADS) + ' fF: fresh '
              + ', '.join(f'{value:.2f}' for value in fresh) + ' ps, in one session '
              + ', '.join(f'{value:.2f}' for value in steps) + ' ps', flush=True)
        for load, alone, stepped in zip(SMALL_LOADS, fresh, steps):
            self.assertAlmostEqual(alone, stepped, delta=0.01, msg=f'load {load:g} fF')

    def test_flat_session_without_reading_again_is_wrong(self):
        print('\n  without reading the parasitics again, the timer must be seen to miss a new load', flush=True)
        out = folder('loads_kept')
        with open(SESSION_SCRIPT) as handle:
            text = handle.read()
        marker = '  if {!$loads_changed} return\n'
        self.assertIn(marker, text)
        script = os.path.join(out, 'model_check_kept.tcl')
        with open(script, 'w') as handle:
            handle.write(text.replace(marker, '  set loads_changed 0\n  return\n'))
        fresh = small_session(os.path.join(out, 'fresh'), [SMALL_LOADS[1]])[0]
        steps = small_session(os.path.join(out, 'steps'), SMALL_LOADS[:2], script)
        print(f'    load {SMALL_LOADS[1]:g} fF after {SMALL_LOADS[0]:g} fF: {steps[1]:.2f} ps, fresh {fresh:.2f} ps',
              flush=True)
        self.assertGreater(abs(steps[1] - fresh), 1.0)

    def test_missing_reread_fails(self):
        print('\n  flat figures without a record of reading the parasitics again must fail', flush=True)
        out = folder('no_reread')

        def drop_second_reread(lines):
            rereads = [number for number, line in enumerate(lines) if line.startswith('reread\t')]
            self.assertGreater(len(rereads), 1)
            del lines[rereads[1]]

        edit_results(out, drop_second_reread)
        code, output = judge(out, copy_views(out))
        self.assertEqual(code, 1, output)
        self.assertIn('read the parasitics again', output, output)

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

    def test_shift_looser_setup_fails(self):
        print(f'\n  {SHIFT_PIN} setup made {LOOSER_PS:g} ps looser in a copy of the tile shift view must fail',
              flush=True)
        out = folder('shift_looser_setup')
        copy_results(out, SHIFT_SESSION)
        views = copy_views(out, SHIFT_VIEW)
        old, new = loosen_setup(os.path.join(views, SHIFT_VIEW), SHIFT_PIN)
        print(f'    {SHIFT_PIN} setup rise at zero slews {old:g} ps -> {new:g} ps', flush=True)
        code, output = judge(out, views, mode='shift')
        self.assertEqual(code, 1, output)
        self.assertIn('TIMING VIEWS FAIL', output, output)
        self.assertRegex(output, rf'miss: rosehip_tile shift slow: {re.escape(SHIFT_PIN)} setup rise at clock slew 0 ps, '
                                 rf'data slew 0 ps: view {new:.2f} ps', output)

    def test_shift_view_as_built_has_scan_in_setup(self):
        print('\n  the tile shift view as built, judged on the real run, must time scan_in setup within the bound',
              flush=True)
        out = folder('shift_unaltered')
        copy_results(out, SHIFT_SESSION)
        code, output = judge(out, copy_views(out, SHIFT_VIEW), mode='shift')
        self.assertNotIn('could not judge', output, output)
        self.assertRegex(output, r'\nscan +setup +\d+ ', output)
        own = [line for line in output.splitlines() if 'miss:' in line and 'scan_in' in line]
        self.assertEqual(own, [], output)

    def test_minimum_period_over_signoff_fails(self):
        print(f'\n  the tile slow view with its minimum period raised by {LOOSER_PS:g} ps must fail', flush=True)
        out = folder('minimum_period')
        copy_results(out)
        views = copy_views(out)
        path = os.path.join(views, VIEW)
        with open(path) as handle:
            text = handle.read()
        found = re.search(r'timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([\d.]+)"\)', text)
        self.assertIsNotNone(found, 'no minimum period in the tile slow view')
        old = float(found.group(1))
        with open(path, 'w') as handle:
            handle.write(text[:found.start(1)] + f'{old + LOOSER_PS:g}' + text[found.end(1):])
        print(f'    minimum period on clk {old:g} ps -> {old + LOOSER_PS:g} ps', flush=True)
        code, output = judge(out, views)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, rf'miss: rosehip_tile func slow: clk minimum period: view {old + LOOSER_PS:.2f} ps, '
                                 r'sign-off [\d.]+ ps, [\d.]+ ps pessimistic', output)

    def test_missing_signoff_table_fails(self):
        print('\n  a sign-off run folder without its timing table must fail', flush=True)
        out = folder('no_signoff')
        copy_results(out)
        code, output = judge(out, copy_views(out), signoff=os.path.join(out, 'signoff'))
        self.assertEqual(code, 1, output)
        self.assertIn('could not judge', output, output)
        self.assertIn('sign-off timing table', output, output)

    def test_missing_figures_fail(self):
        print('\n  a session without its flat figures must fail', flush=True)
        out = folder('missing')
        code, output = judge(out, copy_views(out))
        self.assertEqual(code, 1, output)
        self.assertIn('could not judge', output, output)

    def test_unparsed_line_fails(self):
        print('\n  a results file with a line the check cannot read must fail', flush=True)
        out = folder('unparsed')
        edit_results(out, lambda lines: lines.insert(2, 'c0s0\tbcast_valid\tsetup\trise'))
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
