#!/usr/bin/env python3
# Failing inputs for the spare check

import os
import re
import shutil
import subprocess
import time
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILE_BUILD = os.environ.get('TILE_BUILD', 'build/flow/rosehip_tile')
STAGE = os.environ.get('TILE_CHECK_STAGE', 'final')
WORK = os.path.join(ROOT, 'build', 'checks', 'tests', 'spares')


def run_check(layout):
    """Run the tile's spare check on one layout and return its exit code and output."""
    command = ['make', '-s', '--no-print-directory', '-f', 'tools/tools.mk', '-f', 'checks.mk', 'check-spares-tile',
               f'TILE_SPARE_LAYOUTS={layout}', f'TILE_BUILD={TILE_BUILD}']
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    print(f'    spare check on {os.path.relpath(layout, ROOT)}: exit {result.returncode} after '
          f'{time.time() - started:.0f} s', flush=True)
    return result.returncode, result.stdout


def copy_layout(name):
    """Copy the tile's layout and spare listing into a folder of the test's own."""
    folder = os.path.join(WORK, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for suffix in ('def', 'spares'):
        shutil.copy(os.path.join(ROOT, TILE_BUILD, f'{STAGE}.{suffix}'), os.path.join(folder, f'{STAGE}.{suffix}'))
    return os.path.join(folder, STAGE)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, 'w') as handle:
        handle.write(text)


class SpareCheck(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        print('spare check tests: judging the unchanged layout', flush=True)
        cls.status, cls.output = run_check(os.path.join(ROOT, TILE_BUILD, STAGE))
        match = re.search(r'largest distance from a register to a complete cluster: [\d.]+ um \((\S+)\), '
                          r'bound ([\d.]+) um', cls.output)
        cls.farthest = match.group(1) if match else None
        cls.bound = float(match.group(2)) if match else None

    def test_unchanged_layout_passes(self):
        self.assertEqual(self.status, 0, self.output[-3000:])
        self.assertIn('SPARES PASS', self.output)

    def test_removed_cluster_fails(self):
        # Remove every cluster whose centre lies within 1.5 times the bound of the register
        # farthest from any, together with their nets and listing lines, so that only the
        # distance can fail; the nearest cluster alone may leave a second one within the bound.
        self.assertIsNotNone(self.farthest, self.output[-3000:])
        centres = {}
        for line in self.output.splitlines():
            match = re.match(r'spares: cluster (\d+): \d+ cells at \(([\d.]+), ([\d.]+)\)', line)
            if match:
                centres[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        layout = copy_layout('removed_cluster')
        text = read(layout + '.def')
        scale = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        escaped = ''.join(r'\\?' + re.escape(char) if char in '[]$./' else re.escape(char) for char in self.farthest)
        place = re.search(r'^\s*-\s+\S*' + escaped + r'\s+\S+\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)', text, re.M)
        self.assertIsNotNone(place, f'register {self.farthest} not found in the DEF')
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        reach = 1.5 * self.bound
        clusters = sorted(key for key in centres
                          if ((centres[key][0] - x) ** 2 + (centres[key][1] - y) ** 2) ** 0.5 <= reach)
        self.assertTrue(clusters, f'no cluster within {reach:.1f} um of {self.farthest}')
        self.assertLess(len(clusters), len(centres), 'every cluster lies within reach of the register')
        prefixes = tuple(f'spare_c{cluster}_' for cluster in clusters)
        print(f'    removing clusters {", ".join(clusters)}, within {reach:.1f} um of {self.farthest}', flush=True)

        components = re.search(r'^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS', text, re.M | re.S)
        kept = [statement for statement in re.findall(r'^\s*-.*?;\s*\n', components.group(2), re.M | re.S)
                if not statement.split()[1].startswith(prefixes)]
        text = text[:components.start()] + f'COMPONENTS {len(kept)} ;\n' + ''.join(kept) + text[components.end(2):]
        nets = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS', text, re.M | re.S)
        statements = re.findall(r'^\s*-.*?;\s*\n', nets.group(2), re.M | re.S)
        kept = [statement for statement in statements if not statement.split()[1].startswith(prefixes)]
        text = text[:nets.start()] + f'NETS {len(kept)} ;\n' + ''.join(kept) + text[nets.end(2):]
        write(layout + '.def', text)
        listing = [line for line in read(layout + '.spares').splitlines() if not line.startswith(prefixes)]
        write(layout + '.spares', '\n'.join(listing) + '\n')

        status, output = run_check(layout)
        self.assertNotEqual(status, 0, output[-3000:])
        self.assertIn('from a complete cluster', output)
        self.assertIn('SPARES FAIL', output)

    def test_floating_input_fails(self):
        # Take one NAND input off its tie net
        layout = copy_layout('floating_input')
        text = read(layout + '.def')
        pin = re.search(r'\(\s*(spare_c\d+_nand2_1)\s+A\s*\)', text)
        self.assertIsNotNone(pin, 'no tied spare NAND input in the DEF')
        print(f'    leaving {pin.group(1)}/A floating', flush=True)
        write(layout + '.def', text[:pin.start()] + text[pin.end():])

        status, output = run_check(layout)
        self.assertNotEqual(status, 0, output[-3000:])
        self.assertIn(f'input {pin.group(1)}/A is floating', output)
        self.assertIn('SPARES FAIL', output)


if __name__ == '__main__':
    unittest.main(verbosity=2)
