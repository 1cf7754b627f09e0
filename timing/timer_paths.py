#!/usr/bin/env python3
"""Time the two paths of release 1.1's misses of the top's slow model in each timer.

The model check (checks/model_compare.py) compares the top's slow timing model with flat
timing in OpenSTA. Release 1.1's two misses traced to one cell on each path that the timer
writing the models read differently, because it timed gate inputs tied to one net as
switching together. This runs timing/timer_paths.tcl in each timer on the model check's own
inputs, a timer with hooks also as the view sessions set it, and tabulates the arrival and
the named cell's delay side by side. It fails when a timer does not run or a report line is
missing.
"""

import argparse
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import timer_compare  # noqa: E402

# Path, the cell whose delay differs, the transition at its output
PATHS = [
    ('early clock-to-output of hrdata[2], fall', '_21063_/Y'),
    ('rst_n to the reset delay register', '_33143_/Y'),
]


def read_report(text):
    figures = {}
    sections = re.split(r'^paths: ', text, flags=re.M)
    for name, cell in PATHS:
        section = next((part for part in sections if part.startswith(name)), None)
        if section is None:
            raise RuntimeError(f'no report of the path "{name}"')
        arrival = re.search(r'^\s+(-?[\d.]+)\s+data arrival time', section, re.M)
        delay = re.search(rf'^\s+(?:[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+-?[\d.]+ [\^v] {re.escape(cell)} ', section, re.M)
        if not arrival or not delay:
            raise RuntimeError(f'the report of "{name}" lacks the arrival or the delay of {cell}')
        figures[name] = (float(delay.group(1)), float(arrival.group(1)))
    section = next((part for part in sections if part.startswith('delay tables of _21063_')), '')
    tables = [float(value) for value in re.findall(r'^A2 \^ -> Y \^\n(?:.*\n)*?Delay = (-?[\d.]+)', section, re.M)]
    if not tables:
        raise RuntimeError('no delay table of _21063_ from A2 rising to Y rising')
    figures['tables'] = (len(tables), min(tables))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    timer_compare.add_input_arguments(parser)
    parser.add_argument('--timer', action='append', required=True, help='name=command, once for each timer')
    parser.add_argument('--hooks', action='append', default=[], help='name=file: the named run sources the view '
                        'sessions\' hooks')
    arguments = parser.parse_args()

    environment, failure = timer_compare.prepare(arguments, 'paths')
    if failure:
        print(failure)
        return 1
    hooks = dict(entry.partition('=')[::2] for entry in arguments.hooks)
    results = {}
    for entry in arguments.timer:
        name, _, command = entry.partition('=')
        own = dict(environment)
        if name in hooks:
            if not Path(hooks[name]).is_file():
                print(f'paths: FAIL: hooks {hooks[name]} are missing')
                return 1
            own['PATHS_HOOKS'] = hooks[name]
        report = arguments.out / f'{name}.txt'
        try:
            results[name] = read_report(timer_compare.run(command, 'timer_paths.tcl', own, report, 'paths: end'))
        except RuntimeError as error:
            print(f'paths: FAIL: {name}: {error}, see {report}')
            return 1
    names = list(results)
    print('paths: path; then for each timer the cell delay and the arrival (ps)')
    for path, cell in PATHS:
        cells = '  '.join(f'{name} {cell} {results[name][path][0]:.2f} arrival {results[name][path][1]:.2f}'
                          for name in names)
        print(f'paths: {path}: {cells}')
    for name in names:
        count, fastest = results[name]['tables']
        print(f'paths: {name} lists {count} tables of _21063_ from A2 rising to Y rising, the fastest {fastest:.2f} ps '
              f'before derating')
    print('paths: DONE')
    return 0


if __name__ == '__main__':
    sys.exit(main())
