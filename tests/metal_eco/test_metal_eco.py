#!/usr/bin/env python3
# Metal-only ECO checks on damaged copies

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CHECKER = ROOT / 'flow' / 'metal_eco_def.py'


def say(text):
    print(f'test metal eco: {text}', flush=True)


def run_check(arguments, final, drc=None):
    command = [sys.executable, str(CHECKER), 'check', '--start', arguments.start, '--final', str(final),
               '--patch', arguments.patch, '--spares', str(Path(arguments.run) / 'metal_eco.spares.tsv'),
               '--nets', str(Path(arguments.run) / 'metal_eco.nets'),
               '--drc', str(drc or Path(arguments.run) / 'metal_eco.drc.rpt'), '--lef', arguments.lef]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# Entry of one net in the NETS section of a DEF text
def find_net(text, net):
    pattern = re.compile(r'^    - ' + re.escape(net) + r' .*?;\n', re.M | re.S)
    match = pattern.search(text, text.index('\nNETS '))
    if not match:
        raise SystemExit(f'test metal eco: no net {net} in the DEF')
    return match


# Replace one net's entry in a DEF text by the result of a function on it
def edit_net(text, net, change):
    match = find_net(text, net)
    return text[:match.start()] + change(match.group(0)) + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description='Show each check of the metal-only ECO failing once.')
    parser.add_argument('--run', required=True, help='build folder of a passing run of the test patch')
    parser.add_argument('--start', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    final_text = (Path(arguments.run) / 'final.def').read_text()
    spares = [line.split('\t') for line in (Path(arguments.run) / 'metal_eco.spares.tsv').read_text().splitlines()[1:]]
    changed = (Path(arguments.run) / 'metal_eco.nets').read_text().split()
    choice = {row[0]: row[2] for row in spares}
    failures = 0

    # Check that the passing run passes
    status, output = run_check(arguments, Path(arguments.run) / 'final.def')
    if status != 0 or 'METAL ECO CHECKS PASS' not in output:
        say(f'the passing run fails its checks:\n{output}')
        return 1
    say('the run of the test patch passes every check')

    # Damage one thing a case
    nets = final_text[final_text.index('\nNETS '):]
    held = next(net for net in re.findall(r'^    - (\S+) [^;]*?\+ ROUTED [^;]*?NEW M[23] ', nets, re.M)
                if net not in changed)
    rerouted = next(net for net in changed if not net.startswith('spare_') and '+ ROUTED' in find_net(final_text, net).group(0))
    delay = choice['test_delay']
    unused = 'spare_c10_inv_2'
    cases = [
        ('held wiring', 'a held net has one wire moved by 0.018 um',
         lambda text: edit_net(text, held, lambda entry: re.sub(r'\( (\d+) (\d+) \)',
                                                                lambda m: f'( {int(m.group(1)) + 18} {m.group(2)} )',
                                                                entry, count=1))),
        ('layers', 'a rerouted net gains an M6 wire',
         lambda text: edit_net(text, rerouted, lambda entry: entry.rstrip()[:-1].rstrip() +
                               '\n      NEW M6 ( 5000 60000 ) ( * 61000 ) ;\n')),
        ('layers', 'a rerouted net gains a V5 via',
         lambda text: edit_net(text, rerouted, lambda entry: entry.rstrip()[:-1].rstrip() +
                               '\n      NEW M5 ( 5000 60000 ) VIA56_8_4_78_78 ;\n')),
        ('patch pins', 'the output of the hresp inverter pair is left open',
         lambda text: edit_net(text, 'test_hresp', lambda entry: entry.replace(f'( {choice["test_hresp_second"]} Y ) ', ''))),
        ('used spares', 'the delay buffer\'s input goes back to its tie',
         lambda text: edit_net(edit_net(text, '_04843_', lambda entry: entry.replace(f'( {delay} A ) ', '')),
                               'spare_c10_lo', lambda entry: entry.replace('( spare_c10_tie_lo L ) ',
                                                                            f'( spare_c10_tie_lo L ) ( {delay} A ) '))),
        ('unused spares', f'{unused} leaves its tie',
         lambda text: edit_net(text, 'spare_c10_lo', lambda entry: entry.replace(f'( {unused} A ) ', ''))),
    ]
    for number, (check, description, damage) in enumerate(cases, 1):
        damaged = out / f'case_{number}.def'
        text = damage(final_text)
        if text == final_text:
            say(f'case {number} ({description}) changed nothing')
            failures += 1
            continue
        damaged.write_text(text)
        status, output = run_check(arguments, damaged)
        caught = status != 0 and re.search(rf'FAIL {re.escape(check)}:', output)
        say(f'case {number}, {check}: {description}: {"fails as it must" if caught else "NOT CAUGHT"}')
        if caught:
            print('  ' + caught.string[caught.start():].splitlines()[0], flush=True)
        else:
            print(output)
            failures += 1

    # Add a violation on a rerouted net to the router's report
    report = out / 'router_drc.rpt'
    report.write_text((Path(arguments.run) / 'metal_eco.drc.rpt').read_text() +
                      f'violation type: Short\n\tsrcs: net:{rerouted} net:VDD\n'
                      '\tbbox = (5.0000, 60.0000) - (5.0180, 60.0180) on Layer M2\n')
    status, output = run_check(arguments, Path(arguments.run) / 'final.def', report)
    caught = status != 0 and re.search(r'FAIL router DRC:', output)
    say(f'case {len(cases) + 1}, router DRC: a short on {rerouted}: {"fails as it must" if caught else "NOT CAUGHT"}')
    failures += not caught

    # Write a DEF whose rerouted net shorts to a held one for the save stage's rule check
    # The rerouted net takes a copy of a held net's M2 or M3 wire.
    short = out / 'short'
    short.mkdir()
    held_entry = find_net(final_text, held).group(0)
    segment = re.search(r'NEW (M2|M3) \( (\d+) (\d+) \) \( (\S+) (\S+) \)', held_entry).group(0)
    text = edit_net(final_text, rerouted, lambda entry: entry.rstrip()[:-1].rstrip() + f'\n      {segment} ;\n')
    (short / 'final.def').write_text(text)
    shutil.copy(Path(arguments.run) / 'metal_eco.nets', short / 'metal_eco.nets')
    say(f'wrote {short / "final.def"}, where {rerouted} takes {held}\'s wire {segment[4:]}')

    if failures:
        say(f'{failures} cases not caught')
        return 1
    say(f'every one of {len(cases) + 1} damaged copies fails its check')
    return 0


if __name__ == '__main__':
    sys.exit(main())
