#!/usr/bin/env python3
# Failing inputs for the integrator's timing run

import os
import re
import subprocess
import sys
import time
import unittest
from support import fresh_folder, read, write

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNNER = os.path.join(ROOT, 'timing', 'run_integrator.py')

PLATFORM_DIR = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')
VIEWS = os.path.join(ROOT, os.environ.get('INTEGRATOR_VIEWS', 'build/views/rosehip'))
NETLIST = os.path.join(ROOT, os.environ.get('INTEGRATOR_NETLIST', 'build/integrator/soc.v'))
TIMER = os.environ.get('INTEGRATOR_TIMER', 'sta')
WORK = os.path.join(ROOT, os.environ.get('INTEGRATOR_BUILD', 'build/integrator'), 'tests')
NOTES = os.path.join(ROOT, 'doc', 'integration.rst')


def run(out, *extra, notes=NOTES, mode='func'):
    """Run the sessions of one mode at the setup and hold corners and return the exit code and output."""
    command = [sys.executable, RUNNER, '--views', VIEWS, '--netlist', NETLIST,
               '--liberty-dir', os.path.join(PLATFORM_DIR, 'lib', 'NLDM'), '--notes', notes,
               '--modes', mode, '--corners', 'slow', 'fast', '--jobs', '2', '--threads', '1',
               '--timer', TIMER, '--out', out, *extra]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=900)
    print(f'    run in {os.path.relpath(out, ROOT)}: exit {result.returncode} after {time.time() - started:.0f} s',
          flush=True)
    return result.returncode, result.stdout


def largest_delay(output, label):
    """Largest external delay of one group from the func table of a run."""
    for line in output.splitlines():
        if line.strip().startswith(label):
            fields = line.split()
            return float(fields[-3])
    raise AssertionError(f'no {label} row in the output:\n{output}')


# Raise every setup constraint of one input pin of a model copy
def raise_setup(text, pin, step):
    start = text.index(f'pin("{pin}")')
    end = text.index('pin("', start + 1)
    block = text[start:end]
    parts = re.split(r'(timing_type : setup_rising;)', block)
    if len(parts) != 3:
        raise AssertionError(f'{pin} has {len(parts) // 2} setup groups, expected 1')
    tail = parts[2]
    close = tail.index('\n      }')
    raised = re.sub(r'-?\d+\.?\d*', lambda match: f'{float(match.group(0)) + step:g}',
                    re.sub(r'template_\d+', 'TEMPLATE', tail[:close]))
    raised = raised.replace('TEMPLATE', re.search(r'template_\d+', tail[:close]).group(0))
    return text[:start] + parts[0] + parts[1] + raised + tail[close:] + text[end:]


class IntegratorRun(unittest.TestCase):

    def test_passes_on_the_views(self):
        print('  the views as handed off', flush=True)
        code, output = run(fresh_folder(WORK, 'views'))
        self.assertEqual(code, 0, output)
        self.assertIn('INTEGRATOR RUN PASS', output)

    def test_model_with_a_raised_setup_fails(self):
        print('  slow model with the setup of res_ready raised by 200 ps', flush=True)
        out = fresh_folder(WORK, 'raised_setup')
        text = read(os.path.join(VIEWS, 'rosehip_slow.lib'))
        model = write(os.path.join(out, 'rosehip_slow.lib'), raise_setup(text, 'res_ready', 200))
        code, output = run(out, '--model', f'slow={model}')
        self.assertNotEqual(code, 0, output)
        self.assertIn('miss: func slow: command inputs and res_ready setup slack', output)
        self.assertIn('INTEGRATOR RUN FAIL', output)

    def test_shift_passes_on_the_views(self):
        print('  the shift models as handed off', flush=True)
        code, output = run(fresh_folder(WORK, 'shift_views'), mode='shift')
        self.assertEqual(code, 0, output)
        self.assertIn('INTEGRATOR RUN PASS', output)
        self.assertNotRegex(output, r'shift: \d+ of \d+ budgeted pins have no setup arc in the model: .*scan_in')

    def test_shift_model_with_a_raised_scan_in_setup_fails(self):
        print('  slow shift model with the setup of scan_in[33] raised by 4 ns', flush=True)
        out = fresh_folder(WORK, 'shift_raised_setup')
        text = read(os.path.join(VIEWS, 'rosehip_shift_slow.lib'))
        model = write(os.path.join(out, 'rosehip_shift_slow.lib'), raise_setup(text, 'scan_in[33]', 4000))
        code, output = run(out, '--model', f'shift:slow={model}', mode='shift')
        self.assertNotEqual(code, 0, output)
        self.assertIn('miss: shift slow: scan_in setup slack', output)
        self.assertIn('INTEGRATOR RUN FAIL', output)

    def test_minimum_period_over_the_clock_fails(self):
        print('  slow model with a minimum period on clk over the 833 ps clock', flush=True)
        out = fresh_folder(WORK, 'minimum_period')
        text = read(os.path.join(VIEWS, 'rosehip_slow.lib'))
        found = re.search(r'related_pin : "clk";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*'
                          r'values\("([\d.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([\d.]+)"\)', text)
        self.assertIsNotNone(found, 'no minimum period on clk in the slow model')
        damaged = text[:found.start(1)] + '834.4' + text[found.end(1):found.start(2)] + '834.4' + text[found.end(2):]
        model = write(os.path.join(out, 'rosehip_slow.lib'), damaged)
        code, output = run(out, '--model', f'slow={model}')
        self.assertNotEqual(code, 0, output)
        self.assertIn('miss: func slow: u_rosehip/clk minimum period of the model 834.4 ps is over the 833.0 ps clock',
                      output)

    def test_budget_over_the_largest_delay_fails(self):
        print('  fetch input budget just under and just over the largest delay that meets', flush=True)
        code, output = run(fresh_folder(WORK, 'baseline'))
        self.assertEqual(code, 0, output)
        largest = largest_delay(output, 'fetch inputs')
        text = read(os.path.join(VIEWS, 'rosehip_func.sdc'))
        count = text.count('set_input_delay 445.0000 ')
        self.assertGreater(count, 100, 'the fetch input budgets are not where the test expects them')
        for offset, passes in ((-1, True), (1, False)):
            out = fresh_folder(WORK, f'budget_{offset:+d}')
            sdc = write(os.path.join(out, 'rosehip_func.sdc'),
                        text.replace('set_input_delay 445.0000 ', f'set_input_delay {largest + offset:.1f} '))
            code, output = run(out, '--sdc', f'func={sdc}')
            if passes:
                self.assertEqual(code, 0, output)
            else:
                self.assertNotEqual(code, 0, output)
                self.assertIn('miss: func slow: fetch inputs setup slack', output)

    def test_unknown_constraint_fails(self):
        print('  standalone constraints with a command that the reader does not know', flush=True)
        out = fresh_folder(WORK, 'unknown_command')
        text = read(os.path.join(VIEWS, 'rosehip_func.sdc'))
        sdc = write(os.path.join(out, 'rosehip_func.sdc'), text + '\nset_input_transition 20 [get_ports {cmd_valid}]\n')
        code, output = run(out, '--sdc', f'func={sdc}')
        self.assertNotEqual(code, 0, output)
        self.assertIn('unknown command set_input_transition', output)

    def test_missing_model_fails(self):
        print('  fast model missing', flush=True)
        out = fresh_folder(WORK, 'missing_model')
        code, output = run(out, '--model', f'fast={os.path.join(out, "rosehip_fast.lib")}')
        self.assertNotEqual(code, 0, output)
        self.assertIn('fast model', output)

    def run_with_ff_clk_arrival(self, folder, cell):
        """Run on a copy of the notes whose FF clk arrival reads cell(arrival in ps)."""
        out = fresh_folder(WORK, folder)
        text = read(NOTES)
        row = re.search(r'\n   \* - FF\n     - ([\d.]+ ps)\n', text)
        self.assertIsNotNone(row, 'no FF row in the clock table of the notes')
        damaged = text[:row.start(1)] + cell(float(row.group(1)[:-3])) + text[row.end(1):]
        code, output = run(out, notes=write(os.path.join(out, 'integration.rst'), damaged))
        self.assertNotEqual(code, 0, output)
        return output

    def test_unreadable_arrival_fails(self):
        print('  integration notes with an arrival in the wrong unit', flush=True)
        output = self.run_with_ff_clk_arrival('notes_unit', lambda arrival: f'{arrival / 1000:.4f} ns')
        self.assertIn('unparsed arrival', output)

    def test_notes_apart_from_the_views_fail(self):
        print('  integration notes whose FF clk arrival is 10 ps off the views\' clock report', flush=True)
        output = self.run_with_ff_clk_arrival('notes_stale', lambda arrival: f'{arrival - 10:.1f} ps')
        self.assertIn("but the views' clock report gives", output)

if __name__ == '__main__':
    print('test-integrator-run: failing inputs for the integrator run', flush=True)
    unittest.main(verbosity=2)
