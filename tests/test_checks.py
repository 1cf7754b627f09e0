#!/usr/bin/env python3
# Failing inputs for the project's checks

import os
import re
import subprocess
import sys
import time
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'checks'))

import netlist
from support import fresh_folder, read  # noqa: E402

TILE_BUILD = os.environ.get('TILE_BUILD', 'build/flow/rosehip_tile')
TOP_BUILD = os.environ.get('TOP_BUILD', 'build/flow/rosehip')
STAGE = os.environ.get('TILE_CHECK_STAGE', 'place')
TOP_STAGE = os.environ.get('TOP_CHECK_STAGE', 'place')
WORK = os.environ.get('CHECK_TEST_WORK', os.path.join(ROOT, 'build', 'checks', 'tests'))


def run_make(target, **variables):
    """Run one target of checks.mk with the given variables and return its exit code and output."""
    command = ['make', '-s', '--no-print-directory', '-f', 'tools/tools.mk', '-f', 'checks.mk', target]
    command += [f'{name}={value}' for name, value in variables.items()]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1200)
    print(f'    make {target}: exit {result.returncode} after {time.time() - started:.0f} s')
    return result.returncode, result.stdout


def replace_once(text, old, new):
    count = text.count(old)
    if count != 1:
        raise AssertionError(f'the damage must match once, it matches {count} times: {old!r}')
    return text.replace(old, new)


def tile_copy(name, text=None, def_text=None):
    """Make a build folder for the tile holding a copy of its netlist and DEF."""
    path = fresh_folder(WORK, name)
    with open(os.path.join(path, f'{STAGE}.v'), 'w') as handle:
        handle.write(read(f'{TILE_BUILD}/{STAGE}.v') if text is None else text)
    with open(os.path.join(path, f'{STAGE}.def'), 'w') as handle:
        handle.write(read(f'{TILE_BUILD}/{STAGE}.def') if def_text is None else def_text)
    # The targets want the stage's database to exist, and never read it
    open(os.path.join(path, f'{STAGE}.odb'), 'w').close()
    return path


def chained_flops(module):
    """Find flops whose SI is driven straight from another scan flop's QN, with that flop."""
    drivers = {}
    for instance in module.instances:
        if instance.cell.startswith('SDFH') and instance.pins.get('QN'):
            drivers[instance.pins['QN'][0]] = instance
    pairs = []
    for instance in module.instances:
        if instance.cell.startswith('SDFH') and instance.pins.get('SI'):
            previous = drivers.get(instance.pins['SI'][0])
            if previous is not None and previous.pins.get('SI'):
                pairs.append((instance, previous))
    return pairs


def reconnect(text, pin, net):
    """Connect one pin of an instance statement to another net."""
    spelled = net + ' ' if net.startswith('\\') else net
    damaged, count = re.subn(r'\.' + pin + r'\(\s*(\\\S+\s|[^\s()]+)\s*\)', lambda _: f'.{pin}({spelled})', text)
    if count != 1:
        raise AssertionError(f'pin {pin} found {count} times in {text!r}')
    return damaged


def statement(text, instance):
    """Return the text of one instance statement."""
    match = re.search(r'(?m)^\s*' + re.escape(instance.cell) + r'\s+' + re.escape(instance.name) + r'\s*\(.*?\);', text, re.S)
    if not match:
        raise AssertionError(f'instance {instance.name} not found in the netlist text')
    return match.group(0)


class ScanShiftTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.text = read(f'{TILE_BUILD}/{STAGE}.v')
        cls.module = netlist.read_netlists([os.path.join(ROOT, TILE_BUILD, f'{STAGE}.v')])['rosehip_tile']
        cls.pairs = chained_flops(cls.module)

    def scan(self, name, text, **variables):
        path = tile_copy(name, text)
        return run_make('check-scan-tile', TILE_BUILD=path, CHECK_BUILD=os.path.join(path, 'checks'), **variables)

    def test_intact_copy_passes(self):
        print('\n  scan: an intact copy of the tile netlist')
        code, output = self.scan('scan_intact', self.text)
        self.assertEqual(code, 0, output)
        self.assertIn('SCAN PASS', output)

    def test_skipped_flop_is_listed(self):
        print('\n  scan: one flop taken out of its chain')
        flop, previous = self.pairs[len(self.pairs) // 2]
        old = statement(self.text, flop)
        new = reconnect(old, 'SI', previous.pins['SI'][0])
        code, output = self.scan('scan_skipped', replace_once(self.text, old, new))
        self.assertNotEqual(code, 0, output)
        self.assertIn(f'off chain: {netlist.display(previous.name)} (', output)
        self.assertIn('SCAN FAIL', output)

    def test_falling_edge_flop_shortens_the_chain(self):
        print('\n  scan: one chained flop made a falling-edge flop, which only simulation sees')
        flop = next(flop for flop, _ in self.pairs[len(self.pairs) // 3:] if flop.cell == 'SDFHx1_ASAP7_75t_R')
        old = statement(self.text, flop)
        new = old.replace('SDFHx1_ASAP7_75t_R', 'SDFLx1_ASAP7_75t_R', 1)
        code, output = self.scan('scan_falling', replace_once(self.text, old, new))
        self.assertNotEqual(code, 0, output)
        self.assertNotIn('broken', output)
        lengths = re.search(r'it shifts as (\d+) flops( inverting)?, the netlist has (\d+)', output)
        self.assertIsNotNone(lengths, output)
        self.assertEqual(int(lengths.group(1)) + 1, int(lengths.group(3)))

    def test_missing_chain_output(self):
        print('\n  scan: scan_out[2] left undriven')
        code, output = self.scan('scan_missing', replace_once(self.text, '.Y(scan_out[2])', '.Y()'))
        self.assertNotEqual(code, 0, output)
        self.assertIn('chain 2 is broken', output)

    def test_unread_netlist_line(self):
        print('\n  scan: a line that is not structural Verilog')
        damaged = replace_once(self.text, ' input bcast_valid;\n', ' input bcast_valid;\n initial begin end\n')
        code, output = self.scan('scan_unread', damaged)
        self.assertNotEqual(code, 0, output)
        self.assertIn('shift: FAIL', output)
        self.assertIn(f'{STAGE}.v:', output)

    def test_late_scan_enable(self):
        print('\n  scan: scan_en and test_mode set 3 ns before the first edge, inside the 5 ns multicycle')
        code, output = self.scan('scan_late_enable', self.text, SCAN_SETTLE_NS='3')
        self.assertNotEqual(code, 0, output)
        self.assertIn('scan_en is 1 at the edge at 7.500 ns, 3.000 ns after it changed', output)
        self.assertIn('SCAN FAIL', output)

    def test_no_simulator(self):
        print('\n  scan: no simulator command')
        code, output = self.scan('scan_no_simulator', self.text, CHECK_SIMULATE_GATES='')
        self.assertNotEqual(code, 0, output)
        self.assertIn('no simulator command', output)


class ScanShiftTopTest(unittest.TestCase):
    def test_skipped_top_flop_is_listed(self):
        print('\n  scan: one flop of the top taken out of its chain, beside the allowed synchronizer flops')
        text = read(f'{TOP_BUILD}/{TOP_STAGE}.v')
        module = netlist.read_netlists([os.path.join(ROOT, TOP_BUILD, f'{TOP_STAGE}.v')])['rosehip']
        flop, previous = chained_flops(module)[0]
        old = statement(text, flop)
        path = fresh_folder(WORK, 'scan_top_skipped')
        with open(os.path.join(path, f'{TOP_STAGE}.v'), 'w') as handle:
            handle.write(replace_once(text, old, reconnect(old, 'SI', previous.pins['SI'][0])))
        open(os.path.join(path, f'{TOP_STAGE}.odb'), 'w').close()
        code, output = run_make('check-scan-top', TOP_BUILD=path, CHECK_BUILD=os.path.join(path, 'checks'))
        self.assertNotEqual(code, 0, output)
        self.assertIn(f'register {netlist.display(previous.name)} (', output)
        self.assertEqual(output.count(', allowed)'), 4, output)


class ResetUnknownTest(unittest.TestCase):
    def test_unreset_cost_valid_is_named(self):
        print('\n  reset: the tile cost flag left out of its reset')
        path = fresh_folder(WORK, 'reset_cost_valid')
        files = []
        for source in read('rtl/rosehip.f').split('\n'):
            source = source.split('//')[0].strip()
            if not source:
                continue
            text = read(source)
            if source.endswith('rosehip_tile_satd.sv'):
                text = replace_once(text, "      cost_valid <= 1'b0;\n    else if (sum_valid",
                                    "      cost_valid <= cost_valid;\n    else if (sum_valid")
            copy = os.path.join(path, os.path.basename(source))
            with open(copy, 'w') as handle:
                handle.write(text)
            files.append(copy)
        file_list = os.path.join(path, 'rosehip.f')
        with open(file_list, 'w') as handle:
            handle.write('\n'.join(files) + '\n')
        code, output = run_make('check-reset-x', CHECK_RESET_FILE_LIST=file_list, CHECK_BUILD=os.path.join(path, 'checks'))
        self.assertNotEqual(code, 0, output)
        for tile in range(8):
            self.assertIn(f'FAIL g_tile[{tile}].u_tile.cost_valid is x', output)
        self.assertIn('RESET FAIL', output)


class VtReportTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.def_text = read(f'{TILE_BUILD}/{STAGE}.def')

    def vt(self, name, def_text, **variables):
        path = tile_copy(name, '', def_text)
        return run_make('check-vt-tile', TILE_BUILD=path, CHECK_BUILD=os.path.join(path, 'checks'), **variables)

    def test_slvt_over_bound(self):
        print('\n  vt: every RVT cell turned SLVT')
        damaged = re.sub(r'(?m)^(\s*- \S+ (?!TAPCELL)\S+)_ASAP7_75t_R ', r'\1_ASAP7_75t_SL ', self.def_text)
        code, output = self.vt('vt_slvt', damaged)
        self.assertEqual(code, 0, output)
        self.assertIn('bounds missed, not enforced', output)
        code, output = self.vt('vt_slvt_enforced', damaged, VT_ENFORCE=1)
        self.assertNotEqual(code, 0, output)
        self.assertRegex(output, r'SLVT \d+\.\d % is over 25 %')
        self.assertIn('RVT 0.0 % is under 30 %', output)
        self.assertIn('VT FAIL', output)

    def test_cell_without_liberty(self):
        print('\n  vt: a cell that no Liberty file holds')
        match = re.search(r'(?m)^\s*- (\S+) INVx1_ASAP7_75t_R ', self.def_text)
        damaged = self.def_text.replace(match.group(0), match.group(0).replace('INVx1_ASAP7_75t_R', 'INVx9_ASAP7_75t_R'), 1)
        code, output = self.vt('vt_unknown_cell', damaged)
        self.assertNotEqual(code, 0, output)
        self.assertIn('INVx9_ASAP7_75t_R has no leakage', output)


if __name__ == '__main__':
    unittest.main(verbosity=2)
