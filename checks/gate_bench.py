#!/usr/bin/env python3
# Testbench runs on a gate-level netlist

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
from scan_shift import flavour_models  # noqa: E402

BENCH_FILES = ('rosehip_tb_pkg.sv', 'rosehip_tb_ahb.sv', 'rosehip_tb.sv', 'rosehip_tb.f', 'runs.txt')


FF = re.compile(r'(?<![\w])ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}')
LATCH = re.compile(r'(?<![\w])latch\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
GATE_PIN = re.compile(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?clock_gate_(clock|enable|test|out)_pin\s*:\s*true')


def expression(function):
    """A Liberty function as a Verilog expression."""
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'(\w+)\s+(?=[\w(~])', r'\1 & ', text)


def clock_edge(function):
    name = function.replace(' ', '').strip('()')
    return f'negedge {name[1:]}' if name.startswith('!') else f'posedge {name}'


def sequential_models(paths, target):
    """Write models of the kit's flip-flops, latches and clock gates from Liberty.

    The kit's own models build their flops from tables that Verilator evaluates as soon as
    their inputs change. A flop behind a later clock-tree leaf then takes the new value of a
    flop on an earlier leaf within the same edge, so these models use nonblocking
    assignments instead, as the sign-off command's cells from Liberty do.
    """
    written = []
    with open(target, 'w') as out:
        out.write('// Sequential cells from Liberty\n\n')
        for path in paths:
            library = liberty.read_library(path)
            text = liberty.read_text(path)
            starts = [(match.start(), match.end(), match.group(1)) for match in liberty.CELL.finditer(text)]
            for index, (_, body, name) in enumerate(starts):
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                segment = text[body:end]
                cell = library.cells[name]
                if not cell.sequential:
                    continue
                ports = [(pin, direction) for pin, direction in cell.pins.items() if direction in ('input', 'output')]
                functions = cell.functions
                lines = None
                flop = FF.search(segment)
                latch = LATCH.search(segment)
                if 'clock_gating_integrated_cell' in segment:
                    roles = {role: pin for pin, role in GATE_PIN.findall(segment)}
                    if 'latch_posedge' not in segment or not {'clock', 'enable', 'out'} <= set(roles):
                        continue
                    enables = ' | '.join(roles[role] for role in ('enable', 'test') if role in roles)
                    lines = ['  logic enable_latched;',
                             f'  always_latch if (!{roles["clock"]}) enable_latched <= {enables};',
                             f'  assign {roles["out"]} = {roles["clock"]} & enable_latched;']
                elif flop:
                    state, inverse, group = flop.groups()
                    attributes = dict(ATTRIBUTE.findall(group))
                    if 'clocked_on' not in attributes or 'next_state' not in attributes:
                        continue
                    events = [clock_edge(attributes['clocked_on'])]
                    lines = [f'  logic {state};', f'  wire {inverse} = ~{state};']
                    branches = []
                    for kind, value in (('clear', "1'b0"), ('preset', "1'b1")):
                        if kind in attributes:
                            lines.append(f'  wire {kind}_active = {expression(attributes[kind])};')
                            events.append(f'posedge {kind}_active')
                            branches.append((kind, value))
                    if attributes.get('clear_preset_var1') == 'H':
                        branches.reverse()
                    lines.append(f'  always_ff @({" or ".join(events)})')
                    keyword = 'if'
                    for kind, value in branches:
                        lines.append(f'    {keyword} ({kind}_active) {state} <= {value};')
                        keyword = 'else if'
                    indent = '    else ' if branches else '    '
                    lines.append(f'{indent}{state} <= {expression(attributes["next_state"])};')
                elif latch:
                    state, inverse, group = latch.groups()
                    attributes = dict(ATTRIBUTE.findall(group))
                    if 'enable' not in attributes or 'data_in' not in attributes:
                        continue
                    lines = [f'  logic {state};', f'  wire {inverse} = ~{state};',
                             f'  always_latch if ({expression(attributes["enable"])}) '
                             f'{state} <= {expression(attributes["data_in"])};']
                if lines is None:
                    continue
                out.write(f'module {name} ({", ".join(pin for pin, _ in ports)});\n')
                for pin, direction in ports:
                    out.write(f'  {direction} {pin};\n')
                for line in lines:
                    out.write(line + '\n')
                for pin, direction in ports:
                    if direction == 'output' and pin in functions and 'clock_gating_integrated_cell' not in segment:
                        out.write(f'  assign {pin} = {expression(functions[pin])};\n')
                out.write('endmodule\n\n')
                written.append(name)
    return written


def plan_entries(path, words):
    """Entries of a run plan, one plusargs line each, whose names contain one of the words."""
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            name = line.replace('+', '').replace(' ', ',')
            if not words or any(word in name for word in words):
                entries.append((name, line))
    return entries


def bench_sources(folder):
    """The bench's own file list, with its tb/ paths moved to the copy."""
    paths = []
    with open(os.path.join(folder, 'rosehip_tb.f')) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                paths.append(os.path.join(folder, os.path.basename(line)))
    return paths


def last_line(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith('- ')]
    return lines[-1] if lines else ''


def finish(failures, started, passed=0):
    elapsed = time.time() - started
    if failures:
        for failure in failures:
            print(f'gates: FAIL {failure}')
        print(f'GATE BENCH FAIL ({len(failures)} faults, {elapsed:.0f} s)')
        return 1
    print(f'GATE BENCH PASS ({passed} runs, {elapsed:.0f} s)')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Build the testbench on a gate-level netlist with Verilator and run '
                                                 'the chosen runs of its plan.')
    parser.add_argument('--netlist', action='append', required=True,
                        help='top netlist, then the netlists that it instantiates')
    parser.add_argument('--cell-models', required=True, help='folder of the kit cell models (RVT)')
    parser.add_argument('--liberty', action='append', required=True,
                        help='Liberty of the sequential cells of every flavour, which replace their kit models')
    parser.add_argument('--model', action='append', default=[], help='simulation models, packages first')
    parser.add_argument('--bench', default='tb', help='folder of the frozen bench')
    parser.add_argument('--bench-patch', action='append', default=[], help='patch applied to a copy of the bench')
    parser.add_argument('--select', action='append', default=[], help='run only entries whose names contain a word')
    parser.add_argument('--period-ns', type=float, default=0.889)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--work', required=True)
    parser.add_argument('--build-timeout', type=int, default=3600)
    parser.add_argument('--run-timeout', type=int, default=1800)
    args = parser.parse_args()

    started = time.time()
    failures = []
    missing = [path for path in args.netlist + args.model + args.bench_patch + args.liberty if not os.path.isfile(path)]
    if missing:
        return finish([f'missing input: {path}' for path in missing], started)
    if shutil.which('verilator') is None:
        return finish(['verilator is not on PATH'], started)

    # Copy the bench and apply its patches. A hunk that needs fuzz or an
    # offset fails, because the patches are written against these files.
    os.makedirs(args.work, exist_ok=True)
    copy = os.path.join(args.work, 'tb')
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    for name in BENCH_FILES:
        source = os.path.join(args.bench, name)
        if not os.path.isfile(source):
            return finish([f'missing bench file {source}'], started)
        shutil.copy(source, copy)
    for patch_file in args.bench_patch:
        result = subprocess.run(['patch', '-p1', '--batch', '--forward', '--fuzz=0', '--no-backup-if-mismatch',
                                 '--reject-file=-', '-d', args.work, '-i', os.path.abspath(patch_file)],
                                capture_output=True, text=True)
        print(f'gates: applied {patch_file}' if result.returncode == 0 else f'gates: {patch_file} does not apply')
        if result.returncode != 0 or 'offset' in result.stdout or 'fuzz' in result.stdout:
            return finish([f'{patch_file}: {result.stdout.strip()} {result.stderr.strip()}'], started)

    # List the sources: models, cells of every flavour, netlists, bench
    try:
        cells = [path for path in flavour_models(args.cell_models, args.work) if '_SEQ_' not in os.path.basename(path)]
        sequential = os.path.join(args.work, 'sequential_cells.sv')
        written = sequential_models(args.liberty, sequential)
        bench = bench_sources(copy)
    except (ValueError, OSError, liberty.LibertyError) as error:
        return finish([str(error)], started)
    if not written:
        return finish(['no sequential cell in the Liberty files'], started)
    print(f'gates: {len(written)} sequential cells written from Liberty to {sequential}')
    cells.append(sequential)
    files = [os.path.abspath(path) for path in args.model + cells + args.netlist + bench]
    file_list = os.path.join(args.work, 'files.f')
    with open(file_list, 'w') as handle:
        handle.write('\n'.join(files) + '\n')
    entries = plan_entries(os.path.join(copy, 'runs.txt'), args.select)
    if not entries:
        return finish([f'no run of the plan matches {", ".join(args.select)}'], started)

    # Build. Unknown registers start from unique random values, as a netlist
    # has no reset values of its own before the resets act.
    model_dir = os.path.join(args.work, 'verilator')
    build_log = os.path.join(args.work, 'build.log')
    command = ['verilator', '--binary', '--timing', '-j', str(args.threads), '--timescale', '1ns/1ps',
               '--x-initial', 'unique', '--x-assign', 'unique', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', 'rosehip_tb', '-Mdir', model_dir, '-f', file_list]
    print(f'gates: building {len(args.netlist)} netlists with {len(cells)} cell model files, log {build_log}')
    built = time.time()
    try:
        with open(build_log, 'w') as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.build_timeout)
    except subprocess.TimeoutExpired:
        return finish([f'the build took over {args.build_timeout} s'], started)
    if result.returncode != 0:
        with open(build_log) as log:
            errors = [line for line in log.read().splitlines() if line.startswith('%Error')]
        return finish(['the build failed: ' + ' | '.join(errors[:5])], started)
    print(f'gates: built in {time.time() - built:.0f} s')

    # Run each entry from the repository root, where the cases are
    binary = os.path.join(model_dir, 'Vrosehip_tb')
    passed = 0
    for name, entry in entries:
        log_path = os.path.join(args.work, f'{name}.log')
        arguments = entry.split() + [f'+period_ns={args.period_ns}', '+verilator+rand+reset+2']
        begun = time.time()
        try:
            with open(log_path, 'w') as log:
                result = subprocess.run([binary] + arguments, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.run_timeout)
            with open(log_path) as log:
                text = log.read()
            verdict = last_line(text)
        except subprocess.TimeoutExpired:
            text = ''
            verdict = f'over {args.run_timeout} s'
            result = None
        print(f'gates: {name:26s} {time.time() - begun:7.1f} s  {verdict}')
        if result is None or result.returncode != 0 or verdict != 'BENCH PASS' or 'BENCH FAIL' in text:
            first = [line for line in text.splitlines() if '] ERROR ' in line][:1]
            failures.append(f'{name}: {first[0] if first else verdict}, log {log_path}')
        else:
            passed += 1
    return finish(failures, started, passed)


if __name__ == '__main__':
    sys.exit(main())
