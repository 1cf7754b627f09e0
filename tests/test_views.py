#!/usr/bin/env python3
# Failing inputs for the hand-off view check

import os
import re
import shutil
import subprocess
import sys
import time
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HANDOFF = os.environ.get('TILE_HANDOFF', 'build/views/rosehip_tile')
SOURCE = os.environ.get('TILE_VIEW_BUILD', 'build/flow/rosehip_tile_eco')
PLATFORM_DIR = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')
WORK = os.path.join(ROOT, 'build', 'views', 'tests')
DESIGN = 'rosehip_tile'


def damaged_copy(name, damage=None, remove=None):
    """Make a hand-off folder of links to the good views, with one file rewritten or removed."""
    folder = os.path.join(WORK, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for entry in os.listdir(os.path.join(ROOT, HANDOFF)):
        source = os.path.join(ROOT, HANDOFF, entry)
        if os.path.isfile(source) and entry != remove and not (damage and entry == damage[0]):
            os.symlink(source, os.path.join(folder, entry))
    if damage:
        file_name, change = damage
        with open(os.path.join(ROOT, HANDOFF, file_name), errors='replace') as handle:
            text = handle.read()
        changed = change(text)
        if changed == text:
            raise AssertionError(f'the damage leaves {file_name} unchanged')
        with open(os.path.join(folder, file_name), 'w') as handle:
            handle.write(changed)
    return folder


def check(folder):
    command = [sys.executable, 'checks/views.py', '--design', DESIGN, '--views', folder,
               '--def', os.path.join(SOURCE, 'final.def'), '--liberty-dir', os.path.join(PLATFORM_DIR, 'lib', 'NLDM'),
               '--clock', 'clk']
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    print(f'    views check: exit {result.returncode} after {time.time() - started:.0f} s')
    return result.returncode, result.stdout


def once(pattern, replacement):
    def change(text):
        changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
        if count != 1:
            raise AssertionError(f'the damage matches nothing: {pattern}')
        return changed
    return change


class ViewCheck(unittest.TestCase):
    def expect_failure(self, folder, message):
        code, output = check(folder)
        self.assertEqual(code, 1, output)
        self.assertIn(f'VIEWS FAIL {DESIGN}', output)
        self.assertRegex(output, message)

    def test_good_views_pass(self):
        print('\n  the views as built')
        code, output = check(os.path.join(ROOT, HANDOFF))
        self.assertEqual(code, 0, output)
        self.assertIn(f'VIEWS PASS {DESIGN}', output)

    def test_missing_view(self):
        print('\n  a view missing')
        self.expect_failure(damaged_copy('missing', remove=f'{DESIGN}_typical.spef'), r'typical\.spef: missing')

    def test_abstract_size(self):
        print('\n  an abstract of the wrong size')
        folder = damaged_copy('lef_size', (f'{DESIGN}.lef', once(r'SIZE (\S+) BY', r'SIZE 60.000 BY')))
        self.expect_failure(folder, r'\.lef: size 60\.000 x')

    def test_abstract_pin(self):
        print('\n  an abstract without a pin')
        folder = damaged_copy('lef_pin', (f'{DESIGN}.lef', once(r'^\s*PIN cost_valid\n(?s:.*?)END cost_valid\n', '')))
        self.expect_failure(folder, r'\.lef: 1 pins of the DEF missing, such as cost_valid')

    def test_liberty_corner(self):
        print('\n  a slow timing view with the typical voltage')
        folder = damaged_copy('lib_corner', (f'{DESIGN}_slow.lib', once(r'nom_voltage : 0\.63;', 'nom_voltage : 0.7;')))
        self.expect_failure(folder, r'slow\.lib: nom_voltage is 0\.7, the kit has 0\.63 at SS')

    def test_liberty_port(self):
        print('\n  a fast timing view without a port')
        folder = damaged_copy('lib_port', (f'{DESIGN}_fast.lib', once(r'pin\("cost_taken"\)', 'pin("cost_taken_unused")')))
        self.expect_failure(folder, r'fast\.lib: 1 ports of the DEF missing, such as cost_taken')

    def test_shift_view_without_scan_in_setup(self):
        print('\n  a slow shift view without the setup arc of scan_in[2]')

        def drop_setup(text):
            pin = text.index('pin("scan_in[2]")')
            start = text.index('timing_type : setup_rising;', pin)
            group = text.rindex('timing()', pin, start)
            depth = 0
            for end in range(text.index('{', group), len(text)):
                depth += {'{': 1, '}': -1}.get(text[end], 0)
                if depth == 0:
                    break
            return text[:group] + text[end + 1:]

        folder = damaged_copy('shift_scan_in', (f'{DESIGN}_shift_slow.lib', drop_setup))
        self.expect_failure(folder, r'shift_slow\.lib: scan_in\[2\] has no setup_rising arc')

    def test_spef_design(self):
        print('\n  parasitics of another design')
        folder = damaged_copy('spef_design', (f'{DESIGN}_slow.spef', once(r'^\*DESIGN "rosehip_tile"', '*DESIGN "rosehip"')))
        self.expect_failure(folder, r'slow\.spef: design rosehip, expected rosehip_tile')

    def test_spef_nets(self):
        print('\n  parasitics that lack a net')
        folder = damaged_copy('spef_nets', (f'{DESIGN}_fast.spef', once(r'^\*D_NET (?s:.*?)^\*END\n', '')))
        self.expect_failure(folder, r'fast\.spef: 1 connected nets of the DEF missing')

    def test_sdc_source(self):
        print('\n  constraints that source a file')
        folder = damaged_copy('sdc_source', (f'{DESIGN}_func.sdc', once(r'^current_design', 'source /opt/signoff/sdc.tcl\ncurrent_design')))
        self.expect_failure(folder, r'func\.sdc: runs Tcl of its own: source')

    def test_sdc_unresolved(self):
        print('\n  constraints that count from a helper')
        folder = damaged_copy('sdc_helper', (f'{DESIGN}_shift.sdc',
                                             once(r'^set_propagated_clock .*$', '\\g<0>\nset_input_delay 0 {*}[at_mean_arrival clk] [get_ports rst_n]')))
        self.expect_failure(folder, r'shift\.sdc: unresolved figure: .*at_mean_arrival')

    def test_grade_sdc_beyond_period(self):
        print('\n  the other grade\'s constraints with a changed setup uncertainty')
        folder = damaged_copy('grade_sdc', (f'{DESIGN}_1125_func.sdc',
                                            once(r'^(set_clock_uncertainty .*)27\.0000', '\\g<1>20.0000')))
        self.expect_failure(folder, r'1125_func\.sdc: differs beyond the period')

    def test_gds_top_cell(self):
        print('\n  a GDS whose top cell is another design')
        import klayout.db as db
        folder = damaged_copy('gds_top', remove=f'{DESIGN}.gds')
        layout = db.Layout()
        layout.create_cell('rosehip').shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000))
        layout.write(os.path.join(folder, f'{DESIGN}.gds'))
        self.expect_failure(folder, r'\.gds: top cells \[\'rosehip\'\], expected rosehip_tile')

    def test_readback_lost_delay(self):
        print('\n  constraints that lose port delays on reading back')
        # Without -add_delay, a last delay replaces every earlier one of its port
        folder = damaged_copy('readback', (f'{DESIGN}_func.sdc', lambda text: text +
                                           '\nset_input_delay 123.0000 -clock [get_clocks {clk}] -max [get_ports {cand_load}]\n'))
        relative = os.path.relpath(folder, ROOT)
        target = f'{relative}/work/{DESIGN}_func_readback.sdc'
        command = ['make', '-s', '--no-print-directory', '-f', 'Makefile', '-f', 'views.mk',
                   f'TILE_HANDOFF={relative}', f'TILE_VIEW_BUILD={SOURCE}',
                   '-o', f'{relative}/{DESIGN}_func.sdc', '-o', f'{relative}/{DESIGN}.v', target]
        started = time.time()
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
        print(f'    make {target}: exit {result.returncode} after {time.time() - started:.0f} s')
        self.assertNotEqual(result.returncode, 0, result.stdout[-2000:])
        self.assertRegex(result.stdout, r'lost on reading back: set_input_delay .*cand_load')


if __name__ == '__main__':
    unittest.main(verbosity=2)
