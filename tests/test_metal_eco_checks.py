#!/usr/bin/env python3
# Failing inputs for the checks of the metal-ECO top

import os
import re
import subprocess
import sys
import time
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'checks'))

import netlist  # noqa: E402
from support import fresh_folder, read, write  # noqa: E402

BUILD = os.environ.get('METAL_ECO_JUDGED_BUILD', 'build/flow/rosehip_metal_eco')
SIGNOFF = os.environ.get('METAL_ECO_SIGNOFF', 'build/signoff/rosehip_metal_eco')
TILE_BUILD = os.environ.get('METAL_ECO_TILE_BUILD', 'build/flow/rosehip_tile_eco')
TILE_SIGNOFF = os.environ.get('METAL_ECO_TILE_SIGNOFF', 'build/signoff/rosehip_tile_eco')
TILE_VIEWS = os.environ.get('METAL_ECO_TILE_VIEWS', 'build/views/rosehip_tile')
HANDOFF = os.environ.get('METAL_ECO_HANDOFF', 'build/views/rosehip_metal_eco')
SPARE_REPORT = os.environ.get('METAL_ECO_SPARE_REPORT', '')
CHECK_BUILD = os.environ.get('METAL_ECO_CHECK_BUILD', 'build/checks/metal_eco')
TIMING_OUT = os.environ.get('METAL_ECO_TIMING_OUT', 'build/timing/report_metal_eco')
SPARE_FLOPS = int(os.environ.get('METAL_ECO_SPARE_FLOPS', '1'))
WORK = os.path.join(ROOT, CHECK_BUILD, 'tests')

FABRIC_CHAIN = 35
SPARE_FLOP = re.compile(r'spare_c(\d+)_flop_\d+$')
FOLLOWERS = ('BUF', 'HB', 'INV')

# Every target reads the builds that this run was given
BUILDS = {'METAL_ECO_JUDGED_BUILD': BUILD, 'METAL_ECO_SIGNOFF': SIGNOFF, 'METAL_ECO_TILE_BUILD': TILE_BUILD,
          'METAL_ECO_TILE_SIGNOFF': TILE_SIGNOFF, 'METAL_ECO_TILE_VIEWS': TILE_VIEWS, 'METAL_ECO_HANDOFF': HANDOFF,
          'METAL_ECO_SPARE_REPORT': SPARE_REPORT, 'METAL_ECO_SPARE_FLOPS': str(SPARE_FLOPS)}
for name in ('METAL_ECO_CHAINS', 'METAL_ECO_TIMED_PORTS'):
    if name in os.environ:
        BUILDS[name] = os.environ[name]


def run_make(target, **variables):
    """Run one target with the builds of this run and the given variables; return its exit code and output."""
    settings = dict(BUILDS, **variables)
    command = ['make', '-s', '--no-print-directory', target] + [f'{name}={value}' for name, value in settings.items()]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=3600)
    print(f'    make {target}: exit {result.returncode} after {time.time() - started:.0f} s', flush=True)
    return result.returncode, result.stdout


def link(source, target):
    os.symlink(os.path.abspath(os.path.join(ROOT, source)), target)


def replace_once(text, old, new):
    count = text.count(old)
    if count != 1:
        raise AssertionError(f'the damage must match once, it matches {count} times: {old[:120]!r}')
    return text.replace(old, new)


# Netlist edits
def statement(text, instance):
    match = re.search(r'(?m)^\s*' + re.escape(instance.cell) + r'\s+' + re.escape(instance.name) + r'\s*\(.*?\);',
                      text, re.S)
    if not match:
        raise AssertionError(f'instance {instance.name} not found in the netlist text')
    return match.group(0)


def spelled(net):
    return net + ' ' if net.startswith('\\') else net


def reconnect(text, instance, pin, net):
    """Connect one pin of an instance to another net, adding the pin if it is open."""
    old = statement(text, instance)
    new, count = re.subn(r'\.' + pin + r'\(\s*(\\\S+\s|[^\s()]*)\s*\)', lambda _: f'.{pin}({spelled(net)})', old)
    if count == 0:
        new = re.sub(r'\)\s*;$', f',\n    .{pin}({spelled(net)}));', old)
    return replace_once(text, old, new)


def drivers(module):
    found = {}
    for instance in module.instances:
        for pin in ('Y', 'QN', 'Q'):
            for bit in instance.pins.get(pin, []):
                found[bit] = instance
    return found


def chain_path(module, index):
    """Cells of one chain from its output back to its input, each with the pin that the chain enters."""
    driven = drivers(module)
    assigns = dict(module.assigns)
    bit = f'scan_out[{index}]'
    path = []
    while not bit.startswith('scan_in['):
        if bit in assigns:
            bit = assigns[bit]
            continue
        instance = driven[bit]
        if instance.cell.startswith('SDFH'):
            path.append((instance, 'SI'))
        elif instance.cell.startswith(FOLLOWERS):
            path.append((instance, 'A'))
        else:
            raise AssertionError(f'chain {index} reaches {instance.cell} {instance.name}')
        bit = instance.pins[path[-1][1]][0]
    return path


def chain(module, index):
    return [instance for instance, pin in chain_path(module, index) if pin == 'SI']


def joined_spare(text, module):
    """Return the netlist with one spare flop on the fabric chain, joining one if the build has none."""
    flops = chain(module, FABRIC_CHAIN)
    if any(SPARE_FLOP.search(netlist.display(flop.name)) for flop in flops):
        return text, False
    spare = next(instance for instance in module.instances if netlist.display(instance.name) == 'spare_c10_flop_1')
    after = next((flop for flop in flops if flop.pins['CLK'][0] == 'clknet_leaf_2_hclk'), flops[len(flops) // 2])
    text = reconnect(text, spare, 'CLK', after.pins['CLK'][0])
    text = reconnect(text, spare, 'SE', after.pins['SE'][0])
    text = reconnect(text, spare, 'SI', after.pins['SI'][0])
    text = reconnect(text, spare, 'QN', 'test_scan_link')
    text = reconnect(text, after, 'SI', 'test_scan_link')
    return text, True


def unrewired(text, module):
    """Take the spare flop off the fabric chain again: the cell after it reads the spare's scan input."""
    path = chain_path(module, FABRIC_CHAIN)
    position = next(number for number, (instance, _) in enumerate(path)
                    if SPARE_FLOP.search(netlist.display(instance.name)))
    if position == 0:
        raise AssertionError(f'the spare flop drives scan_out[{FABRIC_CHAIN}] without a cell between')
    spare = path[position][0]
    after, pin = path[position - 1]
    cluster = SPARE_FLOP.search(netlist.display(spare.name)).group(1)
    text = reconnect(text, after, pin, spare.pins['SI'][0])
    return reconnect(text, spare, 'SI', f'spare_c{cluster}_lo'), netlist.display(spare.name)


def netlist_copy(name, text):
    path = fresh_folder(WORK, name)
    write(os.path.join(path, 'final.v'), text)
    return path


class ScanTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        text = read(f'{BUILD}/final.v')
        module = netlist.read_netlists([os.path.join(ROOT, BUILD, 'final.v')])['rosehip']
        cls.text, cls.joined_here = joined_spare(text, module)
        if cls.joined_here:
            print(f'\n  scan: {BUILD} holds no spare flop on chain {FABRIC_CHAIN}, so the test joins spare_c10_flop_1')
            module = netlist.read_netlists([netlist_copy('scan_joined', cls.text) + '/final.v'])['rosehip']
        cls.module = module

    def test_joined_spare_shifts(self):
        if not self.joined_here:
            self.skipTest('the build joins its own spare flop, which check-scan-top-metal-eco shifts')
        print('\n  scan: a spare flop joined to the fabric chain by the test')
        length = len(chain(self.module, FABRIC_CHAIN))
        code, output = run_make('check-scan-top-metal-eco', METAL_ECO_JUDGED_BUILD=os.path.join(WORK, 'scan_joined'),
                                METAL_ECO_CHECK_BUILD=os.path.join(WORK, 'scan_joined', 'checks'),
                                METAL_ECO_CHAINS=f'{FABRIC_CHAIN}={length}:inverting', METAL_ECO_SPARE_FLOPS=1)
        self.assertEqual(code, 0, output)
        self.assertIn(f'on chain {FABRIC_CHAIN}: spare_c10_flop_1', output)
        self.assertIn(f'chain {FABRIC_CHAIN} passes', output)

    def test_link_left_unrewired(self):
        print('\n  scan: the spare flop clocked, and the chain link left unrewired')
        text, spare = unrewired(self.text, self.module)
        length = len(chain(self.module, FABRIC_CHAIN))
        path = netlist_copy('scan_unrewired', text)
        code, output = run_make('check-scan-top-metal-eco', METAL_ECO_JUDGED_BUILD=path,
                                METAL_ECO_CHECK_BUILD=os.path.join(path, 'checks'), METAL_ECO_SCAN_FLAGS='--trace-only',
                                METAL_ECO_CHAINS=f'{FABRIC_CHAIN}={length}:inverting', METAL_ECO_SPARE_FLOPS=1)
        self.assertNotEqual(code, 0, output)
        self.assertIn(f'chain {FABRIC_CHAIN} has {length - 1} flops, not inverting; {length} flops, inverting expected',
                      output)
        self.assertIn(f'spare register {spare} (SDFHx1_ASAP7_75t_R), clocked from hclk', output)
        self.assertIn('0 spare registers on the chains, 1 expected', output)
        self.assertIn('SCAN FAIL', output)


class ResetTest(unittest.TestCase):
    def test_floating_hresp_is_named(self):
        print('\n  reset: the hresp port buffer reading an undriven net')
        text = read(f'{BUILD}/final.v')
        module = netlist.read_netlists([os.path.join(ROOT, BUILD, 'final.v')])['rosehip']
        buffer = drivers(module)['hresp']
        path = netlist_copy('reset_hresp', reconnect(text, buffer, 'A', 'test_floating'))
        code, output = run_make('check-reset-x-metal-eco', METAL_ECO_JUDGED_BUILD=path,
                                METAL_ECO_CHECK_BUILD=os.path.join(path, 'checks'))
        self.assertNotEqual(code, 0, output)
        self.assertIn('reset: FAIL hresp is x', output)
        self.assertIn('RESET FAIL', output)


class VtTest(unittest.TestCase):
    def test_swapped_cell_differs(self):
        print('\n  vt: one RVT inverter of the ECO top made SLVT')
        text = read(f'{BUILD}/final.def')
        match = re.search(r'(?m)^\s*- (\S+) INVx1_ASAP7_75t_R ', text)
        path = fresh_folder(WORK, 'vt_swapped')
        write(os.path.join(path, 'final.def'),
              replace_once(text, match.group(0), match.group(0).replace('INVx1_ASAP7_75t_R', 'INVx1_ASAP7_75t_SL')))
        code, output = run_make('check-vt-top-metal-eco', METAL_ECO_JUDGED_BUILD=path,
                                METAL_ECO_CHECK_BUILD=os.path.join(path, 'checks'))
        self.assertNotEqual(code, 0, output)
        self.assertIn('vt: FAIL the counts or leakage differ from', output)


class SpareTest(unittest.TestCase):
    def spares(self, name, report, **variables):
        path = fresh_folder(WORK, name)
        link(f'{BUILD}/final.def', os.path.join(path, 'final.def'))
        write(os.path.join(path, 'metal_eco.spares.tsv'), report)
        return run_make('check-spares-metal-eco', METAL_ECO_JUDGED_BUILD=path,
                        METAL_ECO_SPARE_REPORT=os.path.join(path, 'metal_eco.spares.tsv'), **variables)

    def used(self):
        return read(SPARE_REPORT) if SPARE_REPORT else ''

    def test_free_spare_named_as_used(self):
        print('\n  spares: a free spare named in the choice table')
        free = next(f'spare_c{number:02d}_inv_1' for number in range(1, 23) if f'spare_c{number:02d}_inv_1' not in self.used())
        code, output = self.spares('spares_free_named', self.used() + f'test_gate\tINVx1_ASAP7_75t_R\t{free}\tc\t0\n')
        self.assertNotEqual(code, 0, output)
        self.assertIn(f'{free} is named as used, and every input is still on a tie', output)
        self.assertIn('SPARES FAIL', output)

    def test_used_spare_left_out(self):
        names = re.findall(r'\bspare_c\d+_\w+', self.used())
        if not names:
            self.skipTest('the build uses no spare')
        print(f'\n  spares: {names[0]} left out of the choice table')
        kept = ''.join(line + '\n' for line in self.used().splitlines() if names[0] not in line)
        code, output = self.spares('spares_left_out', kept)
        self.assertNotEqual(code, 0, output)
        self.assertRegex(output, rf'(input {names[0]}/\w+ is on \S+, not on a tie|output {names[0]}/\w+ drives)')
        self.assertIn('SPARES FAIL', output)


class TimingTest(unittest.TestCase):
    def judge(self, kind, target):
        """Judge copies of the last run's summaries with the used spare flop's clock left tied."""
        source = os.path.join(ROOT, TIMING_OUT, kind)
        if not os.path.isdir(source):
            self.fail(f'{source} is missing: run make {target} first')
        path = fresh_folder(WORK, f'timing_{kind}')
        sessions = 0
        for mode in ('func', 'shift'):
            for corner in ('SS', 'FF'):
                summary = os.path.join(source, mode, corner, 'summary.txt')
                text = read(summary)
                record = re.search(r'(?m)^spares\t(\d+)\t(\d+)$', text)
                self.assertIsNotNone(record, f'{summary} has no spares record')
                unclocked, in_use = (int(value) for value in record.groups())
                os.makedirs(os.path.join(path, kind, mode, corner))
                write(os.path.join(path, kind, mode, corner, 'summary.txt'),
                      replace_once(text, record.group(0), f'spares\t{unclocked + in_use}\t0'))
                sessions += 1
        self.assertEqual(sessions, 4)
        expected = max(SPARE_FLOPS, 1)
        code, output = run_make(target, METAL_ECO_TIMING_OUT=path, METAL_ECO_SPARE_FLOPS=expected,
                                METAL_ECO_TIMING_FLAGS='--judge-only')
        self.assertNotEqual(code, 0, output)
        self.assertIn(f'func SS: 0 spare flops clocked, {expected} expected in use', output)
        return output

    def test_flat_timing_counts_the_spare_flop(self):
        print('\n  flat timing: the used spare flop left without a clock')
        self.assertIn('FLAT TIMING FAIL', self.judge('flat', 'flat-timing-metal-eco'))

    def test_clock_skew_counts_the_spare_flop(self):
        print('\n  clock skew: the used spare flop left without a clock')
        self.assertIn('CLOCK SKEW FAIL', self.judge('skew', 'clock-skew-metal-eco'))


def views_without_arcs(name, port):
    """Copy the hand-off views with every timing group of one port taken out of the Liberty views."""
    path = fresh_folder(WORK, name)
    source = os.path.join(ROOT, HANDOFF)
    if not os.path.isdir(source):
        raise AssertionError(f'{source} is missing: run make top-handoff-metal-eco first')
    for entry in os.listdir(source):
        if entry == 'work' or not entry.endswith('.lib'):
            if entry != 'work':
                link(os.path.join(HANDOFF, entry), os.path.join(path, entry))
            continue
        text = read(os.path.join(HANDOFF, entry))
        start = text.find(f'pin("{port}")')
        if start < 0:
            start = text.find(f'pin ({port})')
        if start < 0:
            raise AssertionError(f'{entry} has no pin {port}')
        depth = 0
        end = text.index('{', start)
        while True:
            if text[end] == '{':
                depth += 1
            elif text[end] == '}':
                depth -= 1
                if depth == 0:
                    break
            end += 1
        body = text[start:end]
        body = re.sub(r'\n\s*timing\s*\(\s*\)\s*\{.*', '\n', body, flags=re.S) if 'timing' in body else body
        write(os.path.join(path, entry), text[:start] + body + text[end:])
    os.makedirs(os.path.join(path, 'work'))
    for entry in os.listdir(os.path.join(source, 'work')):
        if entry.endswith('.sdc'):
            link(os.path.join(HANDOFF, 'work', entry), os.path.join(path, 'work', entry))
    return path


class ArcTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.views = views_without_arcs('views_no_hresp', 'hresp')

    def test_views_expect_hresp(self):
        print('\n  views: hresp without arcs in every timing view')
        code, output = run_make('top-handoff-metal-eco', METAL_ECO_JUDGED_VIEWS=self.views, METAL_ECO_TIMED_PORTS='hresp')
        self.assertNotEqual(code, 0, output)
        self.assertIn('rosehip_slow.lib: hresp has no rising_edge arc', output)
        self.assertIn('VIEWS FAIL rosehip', output)

    def test_model_check_expects_hresp(self):
        print('\n  model check: hresp without arcs in every timing view')
        path = fresh_folder(WORK, 'model_no_hresp')
        code, output = run_make('model-check-metal-eco', METAL_ECO_JUDGED_VIEWS=self.views, METAL_ECO_TIMED_PORTS='hresp',
                                METAL_ECO_MODEL_OUT=path, METAL_ECO_MODEL_FLAGS='--judge-only')
        self.assertNotEqual(code, 0, output)
        self.assertIn('rosehip_slow.lib: hresp has no late and no early arc', output)

    def test_integrator_expects_hresp(self):
        print('\n  integrator run: hresp without arcs in every model')
        path = fresh_folder(WORK, 'integrator_no_hresp')
        code, output = run_make('integrator-run-metal-eco', METAL_ECO_JUDGED_VIEWS=self.views,
                                METAL_ECO_TIMED_PORTS='hresp', METAL_ECO_INTEGRATOR_BUILD=path)
        self.assertNotEqual(code, 0, output)
        self.assertRegex(output, r'integrator: FAIL: (func|shift) \w+: hresp has no arc in the model')


if __name__ == '__main__':
    unittest.main(verbosity=2)
