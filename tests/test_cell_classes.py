#!/usr/bin/env python3
# Cell class report on small layouts

import csv
import os
import shutil
import subprocess
import sys
import time
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, 'checks', 'cell_classes.py')
PLATFORM_DIR = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')
CELL_LEFS = [os.path.join(PLATFORM_DIR, 'lef', f'asap7sc7p5t_28_{flavour}_1x_220121a.lef') for flavour in ('R', 'L', 'SL')]
SRAM_LEF = os.path.join(PLATFORM_DIR, 'lef', 'fakeram_256x128.lef')
WORK = os.path.join(ROOT, os.environ.get('REPORT_BUILD', 'build/reports'), 'tests')

# A tile abstract with one pin of each bus
TILE_LEF = '''VERSION 5.8 ;
MACRO rosehip_tile
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN bcast_row[0]
    DIRECTION INPUT ;
  END bcast_row[0]
  PIN cand_tag[0]
    DIRECTION INPUT ;
  END cand_tag[0]
  PIN cost_value[0]
    DIRECTION OUTPUT ;
  END cost_value[0]
END rosehip_tile
END LIBRARY
'''

# Components of the small top: name, master
TOP_COMPONENTS = [
    ('u_feeder.samples\\[0\\]$_DFF_P_', 'SDFHx1_ASAP7_75t_R'),
    ('u_dispatcher.tag\\[0\\]$_DFF_P_', 'SDFHx1_ASAP7_75t_R'),
    ('u_result_collector.value\\[0\\]$_DFF_P_', 'SDFHx1_ASAP7_75t_R'),
    ('u_result_collector.value\\[1\\]$_DFF_P_', 'SDFHx1_ASAP7_75t_R'),
    ('u_feeder.u_row_gate.u_icg', 'ICGx1_ASAP7_75t_R'),
    ('_100_', 'NAND2xp5_ASAP7_75t_R'),
    ('_101_', 'INVx1_ASAP7_75t_R'),
    ('remap7', 'NAND2xp5_ASAP7_75t_R'),
    ('rebuffer1', 'BUFx2_ASAP7_75t_R'),
    ('rebuffer2', 'INVx1_ASAP7_75t_R'),
    ('load_slew3', 'BUFx2_ASAP7_75t_R'),
    ('rebuffer4', 'BUFx2_ASAP7_75t_R'),
    ('hold1', 'HB1xp67_ASAP7_75t_R'),
    ('hold2', 'HB1xp67_ASAP7_75t_R'),
    ('hold3', 'HB1xp67_ASAP7_75t_R'),
    ('hold4', 'HB1xp67_ASAP7_75t_R'),
    ('hold5', 'HB1xp67_ASAP7_75t_R'),
    ('input1', 'BUFx2_ASAP7_75t_R'),
    ('clkbuf_0_clk', 'BUFx4_ASAP7_75t_R'),
    ('sram_clock_buffer_0', 'BUFx4_ASAP7_75t_R'),
    ('u_result_collector.value\\[0\\]$_DFF_P__12', 'TIELOx1_ASAP7_75t_R'),
    ('spare_c01_inv_1', 'INVx1_ASAP7_75t_R'),
    ('spare_c01_tie_low', 'TIELOx1_ASAP7_75t_R'),
    ('PHY_EDGE_ROW_0_1_Left_3', 'TAPCELL_ASAP7_75t_R'),
    ('TAP_TAPCELL_ROW_0_4', 'TAPCELL_ASAP7_75t_R'),
    ('FILLER_0_5', 'DECAPx2_ASAP7_75t_R'),
    ('FILLER_0_6', 'FILLER_ASAP7_75t_R'),
    ('g_tile\\[0\\].u_tile', 'rosehip_tile'),
    ('g_set\\[0\\].u_sram', 'fakeram_256x128'),
]

# Nets of the small top: name, members (instance, pin), with PIN for a port
TOP_NETS = [
    ('clk', [('PIN', 'clk'), ('clkbuf_0_clk', 'A')]),
    ('clk_leaf', [('clkbuf_0_clk', 'Y'), ('u_feeder.u_row_gate.u_icg', 'CLK'), ('sram_clock_buffer_0', 'A'),
                  ('g_tile\\[0\\].u_tile', 'clk'), ('u_dispatcher.tag\\[0\\]$_DFF_P_', 'CLK'),
                  ('u_result_collector.value\\[0\\]$_DFF_P_', 'CLK'),
                  ('u_result_collector.value\\[1\\]$_DFF_P_', 'CLK')]),
    ('gated', [('u_feeder.u_row_gate.u_icg', 'GCLK'), ('u_feeder.samples\\[0\\]$_DFF_P_', 'CLK')]),
    ('sram_clk', [('sram_clock_buffer_0', 'Y'), ('g_set\\[0\\].u_sram', 'clk')]),
    ('row', [('u_feeder.samples\\[0\\]$_DFF_P_', 'QN'), ('rebuffer1', 'A'), ('_100_', 'A')]),
    ('row_1', [('rebuffer1', 'Y'), ('rebuffer2', 'A')]),
    ('row_2', [('rebuffer2', 'Y'), ('hold4', 'A')]),
    ('row_3', [('hold4', 'Y'), ('g_tile\\[0\\].u_tile', 'bcast_row[0]')]),
    ('tag', [('u_dispatcher.tag\\[0\\]$_DFF_P_', 'QN'), ('load_slew3', 'A'), ('hold1', 'A')]),
    ('tag_1', [('load_slew3', 'Y'), ('g_tile\\[0\\].u_tile', 'cand_tag[0]')]),
    ('link', [('hold1', 'Y'), ('hold2', 'A')]),
    ('link_1', [('hold2', 'Y'), ('u_result_collector.value\\[0\\]$_DFF_P_', 'SI')]),
    ('cost', [('g_tile\\[0\\].u_tile', 'cost_value[0]'), ('rebuffer4', 'A')]),
    ('cost_1', [('rebuffer4', 'Y'), ('_101_', 'A')]),
    ('cost_2', [('_101_', 'Y'), ('remap7', 'A'), ('u_result_collector.value\\[1\\]$_DFF_P_', 'D')]),
    ('logic', [('_100_', 'Y'), ('hold3', 'A')]),
    ('logic_1', [('hold3', 'Y'), ('g_set\\[0\\].u_sram', 'wd_in[0]')]),
    ('data', [('PIN', 'data'), ('input1', 'A')]),
    ('data_1', [('input1', 'Y'), ('hold5', 'A')]),
    ('data_2', [('hold5', 'Y'), ('u_result_collector.value\\[0\\]$_DFF_P_', 'D'), ('_100_', 'B'), ('remap7', 'B')]),
    ('zero', [('u_result_collector.value\\[0\\]$_DFF_P__12', 'L'), ('u_result_collector.value\\[0\\]$_DFF_P_', 'SE'),
              ('u_result_collector.value\\[1\\]$_DFF_P_', 'SE')]),
]

EXPECTED_TOP = {
    'logic': 2, 'repair logic': 1, 'registers': 4, 'clock gates': 1, 'clock tree': 2, 'broadcast repeaters': 2,
    'candidate repeaters': 1, 'cost repeaters': 1, 'repair buffers': 0, 'hold cells': 5, 'port buffers': 1,
    'ties': 1, 'spares': 2, 'taps': 2, 'fill': 2, 'macros': 2, 'placed cells': 23,
}
EXPECTED_HOLD = {'scan links': 2, 'SRAM inputs': 1, 'tile inputs': 1, 'other': 1, 'other from input ports': 1,
                 'other from registers': 0, 'other from logic': 0}

SYNTH = '''module rosehip(clk, data);
  input clk;
  input data;
  wire row;
  SDFHx1_ASAP7_75t_R \\u_feeder.samples[0]$_DFF_P_  (.CLK(clk), .D(data), .QN(row));
  DFFHQNx1_ASAP7_75t_R \\u_dispatcher.tag[0]$_DFF_P_  (.CLK(clk), .D(data));
  ICGx1_ASAP7_75t_R \\u_feeder.u_row_gate.u_icg  (.CLK(clk));
  NAND2xp5_ASAP7_75t_R _100_ (.A(row), .B(data));
  BUFx2_ASAP7_75t_R _101_ (.A(row));
  INVx1_ASAP7_75t_R _102_ (.A(row));
  rosehip_tile \\g_tile[0].u_tile  (.clk(clk));
endmodule
'''


def folder(name):
    path = os.path.join(WORK, name)
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path


def write(path, text):
    with open(path, 'w') as handle:
        handle.write(text)
    return path


def def_text(components, nets, ports=(('clk', 'INPUT'), ('data', 'INPUT'))):
    lines = ['VERSION 5.8 ;', 'DESIGN rosehip ;', 'UNITS DISTANCE MICRONS 1000 ;', f'COMPONENTS {len(components)} ;']
    lines += [f'    - {name} {master} + PLACED ( 0 0 ) N ;' for name, master in components]
    lines += ['END COMPONENTS', f'PINS {len(ports)} ;']
    lines += [f'    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;' for name, direction in ports]
    lines += ['END PINS', f'NETS {len(nets)} ;']
    for name, members in nets:
        lines.append(f'    - {name} ' + ' '.join(f'( {instance} {pin} )' for instance, pin in members) + ' + USE SIGNAL')
        lines.append('      + ROUTED M2 ( 100 200 ) ( * 300 ) ;')
    lines += ['END NETS', 'END DESIGN', '']
    return '\n'.join(lines)


def run(name, components=TOP_COMPONENTS, nets=TOP_NETS, synth=None, text=None):
    """Run the report on a small top and return its exit code, output and output path."""
    work = folder(name)
    tile_lef = write(os.path.join(work, 'rosehip_tile.lef'), TILE_LEF)
    layout = write(os.path.join(work, 'rosehip.def'), text if text is not None else def_text(components, nets))
    out = os.path.join(work, 'cells')
    command = [sys.executable, SCRIPT, '--def', layout, '--out', out]
    for lef in CELL_LEFS + [tile_lef, SRAM_LEF]:
        command += ['--lef', lef]
    if synth is not None:
        command += ['--synth', write(os.path.join(work, 'synth.v'), synth)]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    print(f'    {name}: exit {result.returncode} after {time.time() - started:.1f} s', flush=True)
    return result.returncode, result.stdout, out


def read_table(out):
    classes = {}
    places = {}
    synthesized = {}
    with open(out + '.csv') as handle:
        for row in csv.DictReader(handle):
            target = classes if row['table'] == 'class' else places
            target[row['class'].strip()] = int(row['cells'])
            if row['table'] == 'class' and row.get('synthesized'):
                synthesized[row['class'].strip()] = int(row['synthesized'])
    return classes, places, synthesized


def replaced(components, name, master):
    return [(name if old == 'hold1' else old, master if old == 'hold1' else old_master)
            for old, old_master in components]


class SmallTop(unittest.TestCase):
    def test_classes_and_places(self):
        print('  every class and hold place of a small top', flush=True)
        code, output, out = run('classes', synth=SYNTH)
        self.assertEqual(code, 0, output)
        classes, places, synthesized = read_table(out)
        self.assertEqual(classes, EXPECTED_TOP, output)
        self.assertEqual({place: places[place] for place in EXPECTED_HOLD}, EXPECTED_HOLD, output)
        self.assertEqual(synthesized['registers'], 2, output)
        self.assertEqual(synthesized['logic'], 3, output)
        self.assertEqual(synthesized['clock gates'], 1, output)
        self.assertEqual(synthesized['macros'], 1, output)


class Failures(unittest.TestCase):
    def test_unnamed_instance(self):
        print('  a buffer under a name that no rule takes', flush=True)
        components = TOP_COMPONENTS + [('spare1', 'BUFx2_ASAP7_75t_R')]
        code, output, _ = run('unnamed', components=components)
        self.assertNotEqual(code, 0, output)
        self.assertIn('spare1 (BUFx2_ASAP7_75t_R): no rule takes this instance', output)

    def test_hold_name_on_logic(self):
        print('  a hold cell name on a NAND gate', flush=True)
        components = TOP_COMPONENTS + [('hold9', 'NAND2xp5_ASAP7_75t_R')]
        code, output, _ = run('hold_on_logic', components=components)
        self.assertNotEqual(code, 0, output)
        self.assertIn('named as hold cells but of another kind of cell', output)

    def test_register_name_on_logic(self):
        print('  a register name from synthesis on an inverter', flush=True)
        components = TOP_COMPONENTS + [('u_feeder.samples\\[1\\]$_DFF_P_', 'INVx1_ASAP7_75t_R')]
        code, output, _ = run('register_on_logic', components=components)
        self.assertNotEqual(code, 0, output)
        self.assertIn('a register name on a INVx1_ASAP7_75t_R', output)

    def test_unknown_master(self):
        print('  a master that no LEF holds', flush=True)
        components = TOP_COMPONENTS + [('_200_', 'NAND9x1_ASAP7_75t_R')]
        code, output, _ = run('unknown_master', components=components)
        self.assertNotEqual(code, 0, output)
        self.assertIn('master NAND9x1_ASAP7_75t_R is in no LEF', output)

    def test_hold_cell_driving_nothing(self):
        print('  a hold cell whose output is left open', flush=True)
        nets = [net for net in TOP_NETS if net[0] != 'logic_1']
        code, output, _ = run('open_hold', nets=nets)
        self.assertNotEqual(code, 0, output)
        self.assertIn('hold cell hold3 drives nothing', output)

    def test_truncated_components(self):
        print('  a DEF whose COMPONENTS count is not met', flush=True)
        text = def_text(TOP_COMPONENTS, TOP_NETS).replace(f'COMPONENTS {len(TOP_COMPONENTS)} ;',
                                                          f'COMPONENTS {len(TOP_COMPONENTS) + 1} ;')
        code, output, _ = run('truncated', text=text)
        self.assertNotEqual(code, 0, output)
        self.assertIn(f'COMPONENTS says {len(TOP_COMPONENTS) + 1}', output)

    def test_synth_without_top(self):
        print('  a synthesized netlist without the design module', flush=True)
        code, output, _ = run('synth_without_top', synth=SYNTH.replace('module rosehip(', 'module rosehip_spare('))
        self.assertNotEqual(code, 0, output)
        self.assertIn('no module rosehip', output)


if __name__ == '__main__':
    unittest.main(verbosity=2)
