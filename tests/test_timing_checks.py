#!/usr/bin/env python3
# Failing inputs for flat timing and clock skew

import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
import unittest
from support import fresh_folder, read, write

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNNER = os.path.join(ROOT, 'timing', 'run_timing.py')

PLATFORM_DIR = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')
LIBERTY_DIR = os.path.join(PLATFORM_DIR, 'lib', 'NLDM')
TILE_NETLIST = os.environ.get('TILE_TIMING_NETLIST', 'build/flow/rosehip_tile/final.v')
TOP_NETLIST = os.environ.get('TOP_TIMING_NETLIST', 'build/flow/rosehip/final.v')
TILE_SPEF = os.environ.get('TILE_SPEF', 'build/timing/parasitics/build_flow_rosehip_tile_final.spef')
TOP_SPEF = os.environ.get('TOP_SPEF', 'build/timing/parasitics/build_flow_rosehip_final.spef')
SDC = os.environ.get('TIMING_SDC', 'constraints/rosehip.sdc')
REPORT = os.environ.get('TIMING_REPORT', 'build/timing/report')
TIMER = os.environ.get('TIMING_TIMER', '')
THREADS = os.environ.get('TIMING_THREADS', '2')
WORK = os.path.join(ROOT, os.environ.get('TIMING_BUILD', 'build/timing'), 'tests')


def replace_once(text, old, new):
    count = text.count(old)
    if count != 1:
        raise AssertionError(f'the damage must match once, it matches {count} times: {old!r}')
    return text.replace(old, new)


def run(kind, out, *extra, tile_netlist=TILE_NETLIST, top_netlist=TOP_NETLIST, sdc=SDC,
        liberty_dir=LIBERTY_DIR, modes=('func',), corners=('SS',)):
    """Run the runner on one mode and corner and return its exit code and output."""
    command = [sys.executable, RUNNER, kind, '--liberty-dir', liberty_dir,
               '--tile-netlist', tile_netlist, '--top-netlist', top_netlist, '--sdc', sdc, '--out', out,
               '--modes', *modes, '--corners', *corners, '--jobs', '1', '--threads', THREADS, '--timer', TIMER]
    for corner in corners:
        command += ['--tile-spef', f'{corner}={TILE_SPEF}', '--top-spef', f'{corner}={TOP_SPEF}']
    command += list(extra)
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=3600)
    print(f'    {kind} run in {os.path.relpath(out, ROOT)}: exit {result.returncode} '
          f'after {time.time() - started:.0f} s', flush=True)
    return result.returncode, result.stdout


def copy_summary(kind, name):
    """Copy the func SS summary of the real run into a folder of its own for judging."""
    source = os.path.join(ROOT, REPORT, kind, 'func', 'SS', 'summary.txt')
    if not os.path.isfile(source):
        raise AssertionError(f'{source} is missing: run make flat-timing and clock-skew first')
    out = fresh_folder(WORK, name)
    target = os.path.join(out, kind, 'func', 'SS')
    os.makedirs(target)
    shutil.copy(source, target)
    return out, os.path.join(target, 'summary.txt')


def delay_pin(text, instance, pin, prefix, stages):
    """Put a chain of buffers in front of one pin of one instance of the top netlist."""
    start = text.index(f' \\{instance} ')
    end = text.index(');\n', start)
    block = text[start:end]
    match = re.search(r'\.' + pin + r'\(([^()]+)\)', block)
    net = match.group(1)
    block = block[:match.start()] + f'.{pin}({prefix}_{stages})' + block[match.end():]
    chain = ''.join(f' BUFx2_ASAP7_75t_R {prefix}_buffer_{stage} (.A({net if stage == 1 else f"{prefix}_{stage - 1}"}),'
                    f' .Y({prefix}_{stage}));\n' for stage in range(1, stages + 1))
    wires = ''.join(f' wire {prefix}_{stage};\n' for stage in range(1, stages + 1))
    text = text[:start] + block + text[end:]
    text = replace_once(text, ' input clk;\n', ' input clk;\n' + wires)
    return replace_once(text, 'endmodule', chain + 'endmodule')


class CheapFailures(unittest.TestCase):
    def test_missing_netlist(self):
        print('  a tile netlist that does not exist', flush=True)
        out = fresh_folder(WORK, 'missing_netlist')
        code, output = run('flat', out, tile_netlist=os.path.join(out, 'none.v'))
        self.assertNotEqual(code, 0, output)
        self.assertIn('tile netlist', output)

    def test_missing_timer(self):
        print('  a timer that is not installed', flush=True)
        out = fresh_folder(WORK, 'missing_timer')
        code, output = run('flat', out, '--timer', 'no_such_timer')
        self.assertNotEqual(code, 0, output)
        self.assertIn('the timer no_such_timer is not installed', output)

    def test_clock_gate_view_without_condition(self):
        print('  a Liberty view whose clock gates lack the arc condition that the runner drops', flush=True)
        out = fresh_folder(WORK, 'gate_view')
        library = os.path.join(out, 'liberty')
        os.makedirs(library)
        for name in os.listdir(LIBERTY_DIR):
            os.symlink(os.path.join(LIBERTY_DIR, name), os.path.join(library, name))
        damaged = 'asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib'
        text = read(os.path.join(LIBERTY_DIR, damaged)).replace('when : "(ENA) + (!ENA * SE)";', '')
        os.unlink(os.path.join(library, damaged))
        write(os.path.join(library, damaged), text)
        code, output = run('flat', out, liberty_dir=library)
        self.assertNotEqual(code, 0, output)
        self.assertIn('no clock gate arc condition', output)

    def test_unparsed_flat_line(self):
        print('  a flat summary with a line that the runner cannot read', flush=True)
        out, summary = copy_summary('flat', 'unparsed_line')
        text = read(summary)
        write(summary, replace_once(text, '\nend\n', '\nslack\tsetup\tabout zero\nend\n'))
        code, output = run('flat', out, '--judge-only')
        self.assertNotEqual(code, 0, output)
        self.assertIn('unparsed line', output)

    def test_truncated_flat_summary(self):
        print('  a flat summary cut off before its end record', flush=True)
        out, summary = copy_summary('flat', 'truncated')
        lines = read(summary).splitlines()
        write(summary, '\n'.join(lines[:len(lines) // 2]) + '\n')
        code, output = run('flat', out, '--judge-only')
        self.assertNotEqual(code, 0, output)
        self.assertIn('end record', output)

    def test_skew_summary_without_a_tile(self):
        print('  a skew summary that lost one tile', flush=True)
        out, summary = copy_summary('skew', 'lost_tile_summary')
        lines = [line for line in read(summary).splitlines() if not line.startswith('level\tg_tile[3]')]
        write(summary, '\n'.join(lines) + '\n')
        code, output = run('skew', out, '--judge-only')
        self.assertNotEqual(code, 0, output)
        self.assertIn('expected the top and 8 tiles', output)


class SessionFailures(unittest.TestCase):
    def test_unknown_tile_module(self):
        print('  a top netlist whose last tile names a module that is not read', flush=True)
        out = fresh_folder(WORK, 'unknown_module')
        text = replace_once(read(TOP_NETLIST), 'rosehip_tile \\g_tile[7].u_tile ', 'rosehip_spare \\g_tile[7].u_tile ')
        netlist = write(os.path.join(out, 'top.v'), text)
        code, output = run('flat', out, top_netlist=netlist)
        self.assertNotEqual(code, 0, output)
        self.assertIn('cells without a Liberty view: rosehip_spare 1', output)

    def test_cell_without_view(self):
        print('  a top netlist with one hold buffer of a cell that no Liberty file holds', flush=True)
        out = fresh_folder(WORK, 'cell_without_view')
        match = re.search(r'^ HB1xp67_ASAP7_75t_R (hold\d+) ', read(TOP_NETLIST), re.M)
        text = replace_once(read(TOP_NETLIST), match.group(0), f' HB1xp67_ASAP7_75t_Q {match.group(1)} ')
        netlist = write(os.path.join(out, 'top.v'), text)
        code, output = run('skew', out, top_netlist=netlist)
        self.assertNotEqual(code, 0, output)
        self.assertIn('cells without a Liberty view: HB1xp67_ASAP7_75t_Q 1', output)

    def test_slow_clock_and_late_clocks(self):
        print('  a 760 ps clock for flat timing, and late clocks at the last tile and one SRAM for skew', flush=True)
        slow = fresh_folder(WORK, 'short_period')
        sdc = write(os.path.join(slow, 'rosehip.sdc'),
                    replace_once(read(SDC), 'set clk_period $func_period\n', 'set clk_period 760\n'))
        late = fresh_folder(WORK, 'late_clocks')
        text = delay_pin(read(TOP_NETLIST), 'g_tile[7].u_tile', 'clk', 'late_tile_clock', 16)
        text = delay_pin(text, 'g_set[0].u_original_bank.u_sram', 'clk', 'late_sram_clock', 8)
        netlist = write(os.path.join(late, 'top.v'), text)
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            flat = pool.submit(run, 'flat', slow, sdc=sdc)
            skew = pool.submit(run, 'skew', late, top_netlist=netlist)
            flat_code, flat_output = flat.result()
            skew_code, skew_output = skew.result()
        self.assertNotEqual(flat_code, 0, flat_output)
        self.assertRegex(flat_output, r'miss: func SS: setup WNS -')
        self.assertNotEqual(skew_code, 0, skew_output)
        self.assertRegex(skew_output, r'miss: func SS: clk spread [\d.]+ ps over the limit')
        self.assertRegex(skew_output, r'miss: func SS: g_set\[0\]\.u_original_bank\.u_sram/clk is [\d.]+ ps later')


if __name__ == '__main__':
    unittest.main(verbosity=2)
