#!/usr/bin/env python3
# Reset unknown check runner

import argparse
import os
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_shift import flavour_models  # noqa: E402


def sources(file_list):
    """Read a file list of one path a line, with // comments."""
    paths = []
    with open(file_list) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                paths.append(line)
    return paths


def main():
    parser = argparse.ArgumentParser(description='Simulate the top from X through both resets and fail on an unknown control output.')
    parser.add_argument('--file-list', help='the RTL file list')
    parser.add_argument('--netlist', action='append', default=[], help='gate-level netlist, in place of the RTL')
    parser.add_argument('--cell-models', help='folder of the kit cell models (RVT), for the netlists')
    parser.add_argument('--model', action='append', default=[], help='simulation models, packages first')
    parser.add_argument('--harness', required=True)
    parser.add_argument('--top', default='reset_unknown')
    parser.add_argument('--work', required=True)
    parser.add_argument('--simulate', default=os.environ.get('CHECK_SIMULATE', ''))
    parser.add_argument('--timeout', type=int, default=600)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    if not args.simulate:
        print('reset: FAIL no simulator command (CHECK_SIMULATE or --simulate)')
        print('RESET FAIL')
        return 1

    # List the sources
    # A netlist run gives the harness the netlist's names of the tile instances, and the
    # simulator the kit's cell models for every threshold flavour.
    if bool(args.file_list) == bool(args.netlist):
        print('reset: FAIL give either --file-list or --netlist')
        print('RESET FAIL')
        return 1
    try:
        if args.netlist:
            if not args.cell_models:
                raise ValueError('a netlist run needs --cell-models')
            missing = [path for path in args.netlist if not os.path.isfile(path)]
            if missing:
                raise ValueError(f'missing netlists: {", ".join(missing)}')
            files = args.model + flavour_models(args.cell_models, args.work) + args.netlist + [args.harness]
        else:
            files = sources(args.file_list) + args.model + [args.harness]
    except (OSError, ValueError) as error:
        print(f'reset: FAIL {error}')
        print('RESET FAIL')
        return 1
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f'reset: FAIL missing sources: {", ".join(missing)}')
        print('RESET FAIL')
        return 1
    file_list = os.path.abspath(os.path.join(args.work, 'files.f'))
    with open(file_list, 'w') as handle:
        if args.netlist:
            handle.write('+define+RESET_NETLIST\n')
        handle.write('\n'.join(os.path.abspath(path) for path in files) + '\n')

    # Simulate
    command = shlex.split(args.simulate) + ['-f', file_list, '--top', args.top]
    log_path = os.path.join(args.work, 'simulation.log')
    print(f'reset: simulating {len(files)} files{" of gates" if args.netlist else ""}, log {log_path}')
    try:
        with open(log_path, 'w') as log:
            result = subprocess.run(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f'reset: FAIL the simulation took over {args.timeout} s')
        print('RESET FAIL')
        return 1
    except OSError as error:
        print(f'reset: FAIL the simulator did not start: {error}')
        print('RESET FAIL')
        return 1
    with open(log_path) as log:
        lines = log.read().splitlines()

    # Judge the run by its exit and its last verdict
    for line in lines:
        if line.startswith('reset:') or line.startswith('RESET'):
            print(line)
    verdicts = [line for line in lines if line.startswith('RESET ')]
    elapsed = time.time() - started
    if result.returncode != 0 or not verdicts or verdicts[-1] != 'RESET PASS':
        if not verdicts:
            print('reset: FAIL the simulation gave no verdict: ' + ' | '.join(lines[-5:]))
        print(f'RESET FAIL (exit {result.returncode}, {elapsed:.0f} s)')
        return 1
    print(f'reset: passed in {elapsed:.0f} s')
    return 0


if __name__ == '__main__':
    sys.exit(main())
