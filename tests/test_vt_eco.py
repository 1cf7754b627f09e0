#!/usr/bin/env python3
# Failing inputs for the Vt ECO and its report

import hashlib
import json
import os
import shutil
import subprocess
import sys
import time
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, 'build', 'vt', 'tests')
PLATFORM_DIR = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')
TILE_BUILD = os.environ.get('TILE_BUILD', 'build/flow/rosehip_tile')
TILE_ECO_BUILD = os.environ.get('TILE_ECO_BUILD', 'build/flow/rosehip_tile_eco')
BEFORE_RUN = os.environ.get('VT_TILE_BEFORE_RUN', 'build/signoff/rosehip_tile_1200/report.json')
AFTER_RUN = os.environ.get('VT_TILE_AFTER_RUN', 'build/signoff/rosehip_tile_1200_eco/report.json')
FROZEN_RUN = os.environ.get('TILE_FROZEN_RUN', 'build/signoff/rosehip_tile_1200')
LIBERTY_SLOW = os.environ.get('VT_LIBERTY_SLOW', f'{TILE_ECO_BUILD}/liberty_slow.txt')
TIMER = os.environ.get('ECO_TIMER', 'openroad -no_splash -threads 4 -exit')


def folder(name):
    path = os.path.join(WORK, name)
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path


def liberty_arguments():
    """The kit's Liberty files that checks.mk gives the Vt report."""
    arguments = []
    for corner, option in (('TT', '--typical'), ('SS', '--slow')):
        for vt in ('RVT', 'LVT', 'SLVT'):
            names = [f'asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib', f'asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz']
            names += [f'asap7sc7p5t_{group}_{vt}_{corner}_nldm_211120.lib.gz' for group in ('SIMPLE', 'AO', 'OA')]
            for name in names:
                arguments += [option, os.path.join(PLATFORM_DIR, 'lib', 'NLDM', name)]
    return arguments


def run_report(work, after_def=None, summary=None, before_run=None, after_run=None):
    """Compare the frozen and the post-ECO tile, with any input replaced, and return exit code and output."""
    command = [sys.executable, 'checks/vt_report.py', '--def', f'{TILE_BUILD}/final.def',
               '--after-def', after_def or f'{TILE_ECO_BUILD}/final.def',
               '--eco-summary', summary or f'{TILE_ECO_BUILD}/vt_eco.summary',
               '--before-run', before_run or BEFORE_RUN, '--after-run', after_run or AFTER_RUN,
               '--slvt-max', '25', '--rvt-min', '30', '--enforce', '--out', os.path.join(work, 'vt')]
    command += liberty_arguments()
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    print(f'    vt_report: exit {result.returncode} after {time.time() - started:.0f} s')
    return result.returncode, result.stdout


def read_json(path):
    with open(os.path.join(ROOT, path)) as handle:
        return json.load(handle)


def write_json(path, data):
    with open(path, 'w') as handle:
        json.dump(data, handle)
    return path


def sha256(path):
    with open(os.path.join(ROOT, path), 'rb') as handle:
        return hashlib.sha256(handle.read()).hexdigest()


class VtReport(unittest.TestCase):
    def test_clean_inputs_pass(self):
        print('vt report on the present builds and runs')
        code, output = run_report(folder('report_clean'))
        self.assertEqual(code, 0, output)
        self.assertIn('VT PASS', output)

    def test_missing_figure_fails(self):
        print('vt report with the leakage figure taken out of the post-ECO run')
        work = folder('report_missing_figure')
        report = read_json(AFTER_RUN)
        del report['figures']['leakage_power_mw']
        code, output = run_report(work, after_run=write_json(os.path.join(work, 'report.json'), report))
        self.assertEqual(code, 1, output)
        self.assertIn('no figure leakage_power_mw', output)
        self.assertNotIn('VT PASS', output)

    def test_failed_check_fails(self):
        print('vt report with the post-ECO slack check marked failed')
        work = folder('report_failed_slack')
        report = read_json(AFTER_RUN)
        report['checks']['slack']['status'] = 'fail'
        code, output = run_report(work, after_run=write_json(os.path.join(work, 'report.json'), report))
        self.assertEqual(code, 1, output)
        self.assertIn('check slack is fail', output)

    def test_run_of_another_layout_fails(self):
        print('vt report with the frozen run given as the post-ECO one')
        code, output = run_report(folder('report_other_layout'), after_run=BEFORE_RUN)
        self.assertEqual(code, 1, output)
        self.assertIn('not the present', output)

    def test_stale_summary_fails(self):
        print('vt report with an ECO summary whose counts differ from the DEF')
        work = folder('report_stale_summary')
        with open(os.path.join(ROOT, TILE_ECO_BUILD, 'vt_eco.summary')) as handle:
            lines = handle.read().splitlines()
        damaged = [line.replace(' cells_slvt ', ' cells_slvt 1', 1) if line.startswith('final ') else line for line in lines]
        summary = os.path.join(work, 'vt_eco.summary')
        with open(summary, 'w') as handle:
            handle.write('\n'.join(damaged) + '\n')
        code, output = run_report(work, summary=summary)
        self.assertEqual(code, 1, output)
        self.assertIn('SLVT cells', output)

    def test_missed_bound_fails(self):
        print('vt report on a post-ECO DEF with every RVT cell turned SLVT')
        work = folder('report_missed_bound')
        with open(os.path.join(ROOT, TILE_ECO_BUILD, 'final.def')) as handle:
            text = handle.read()
        damaged_def = os.path.join(work, 'final.def')
        with open(damaged_def, 'w') as handle:
            handle.write(text.replace('_ASAP7_75t_R ', '_ASAP7_75t_SL '))
        report = read_json(AFTER_RUN)
        report['inputs'] = {damaged_def: sha256(damaged_def)}
        with open(os.path.join(ROOT, TILE_ECO_BUILD, 'vt_eco.summary')) as handle:
            lines = handle.read().splitlines()
        counts = {'R': 0, 'SL': 0}
        for word in text.split():
            for flavour in counts:
                if word.endswith(f'_ASAP7_75t_{flavour}') and not word.startswith(('TAPCELL', 'FILL', 'DECAP')):
                    counts[flavour] += 1
        summary = os.path.join(work, 'vt_eco.summary')
        with open(summary, 'w') as handle:
            for line in lines:
                if line.startswith('final '):
                    words = line.split()
                    values = dict(zip(words[1::2], words[2::2]))
                    values['cells_slvt'] = str(counts['SL'] + counts['R'])
                    values['cells_rvt'] = '0'
                    line = 'final ' + ' '.join(f'{name} {value}' for name, value in values.items())
                handle.write(line + '\n')
        code, output = run_report(work, after_def=damaged_def, summary=summary,
                                  after_run=write_json(os.path.join(work, 'report.json'), report))
        self.assertEqual(code, 1, output)
        self.assertIn('VT FAIL (bounds enforced)', output)
        self.assertIn('RVT 0.0 % is under 30 %', output)


# The margin check of the ECO runs in a timing session loaded as the ECO loads the frozen
# tile. The driver damages the loaded tile in two ways and expects the check to fail on
# each, after passing on the tile as loaded, and expects the frozen run to be refused for
# the post-ECO DEF.
MARGIN_DRIVER = '''source flow/rosehip_tile/setup.tcl
source flow/vt_eco.tcl
set vt_setup_corners {slow}
set vt_hold_corners {}
vt_load_signoff slow func $::env(VT_FROZEN_DEF) $::env(VT_FROZEN_RUN) $::env(VT_FROZEN_DEF) $::env(VT_LIBERTY_SLOW) {}
vt_check_margins start $setup_margin $hold_margin

# Refuse the frozen run for another layout
if {[catch {vt_check_run $::env(VT_FROZEN_RUN) $::env(VT_OTHER_DEF)} message]} {
  puts "test: other_layout failed: $message"
}

# Raise every cell of the worst setup path to RVT
set block [ord::get_db_block]
set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1] 0]
set raised 0
foreach point [get_property $path points] {
  set inst [$block findInst [vt_pin_instance [get_full_name [get_property $point pin]]]]
  if {$inst eq "NULL"} continue
  while {[set master [vt_raised_master [$inst getMaster]]] ne "NULL"} {
    $inst swapMaster $master
    incr raised
  }
}
puts "test: $raised swaps on the worst path, setup [worst_slack -max -corner slow] ps"
if {[catch {vt_check_margins slow_path $setup_margin $hold_margin} message]} {
  puts "test: slow_path failed: $message"
}

# Tighten the slew limit below what the cells give
set_max_transition 5 [current_design]
if {[catch {vt_check_margins tight_slew -1000 -1000} message]} {
  puts "test: tight_slew failed: $message"
}
'''


class VtMarginCheck(unittest.TestCase):
    def test_margin_check_fails_on_damage(self):
        print('vt margin check on the frozen tile, then after damage')
        work = folder('margins')
        driver = os.path.join(work, 'margins.tcl')
        with open(driver, 'w') as handle:
            handle.write(MARGIN_DRIVER)
        environment = dict(os.environ, FLOW_BUILD=work, PLATFORM_DIR=PLATFORM_DIR, VT_FROZEN_RUN=FROZEN_RUN,
                           VT_FROZEN_DEF=f'{TILE_BUILD}/final.def', VT_LIBERTY_SLOW=LIBERTY_SLOW,
                           VT_OTHER_DEF=f'{TILE_ECO_BUILD}/final.def')
        command = TIMER.split() + [os.path.relpath(driver, ROOT)]
        started = time.time()
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=1200)
        print(f'    timing session: exit {result.returncode} after {time.time() - started:.0f} s')
        output = result.stdout
        with open(os.path.join(work, 'margins.log'), 'w') as handle:
            handle.write(output)
        self.assertEqual(result.returncode, 0, output[-3000:])
        self.assertIn('flow: vt start keeps its margins', output)
        self.assertIn('test: other_layout failed: flow: vt the run', output)
        self.assertIn('flow: FAIL vt slow_path setup', output)
        self.assertIn('test: slow_path failed', output)
        self.assertIn('flow: FAIL vt tight_slew', output)
        self.assertIn('pins over a slew, capacitance or fanout limit', output)
        self.assertIn('test: tight_slew failed', output)


if __name__ == '__main__':
    unittest.main(verbosity=2)
