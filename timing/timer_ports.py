#!/usr/bin/env python3
"""Time an output port's setup path against a register's clock in each timer.

The top's output delays are taken from the clock pin of the register nearest the mean
clock arrival. On the post-ECO top the layout tool's end-of-stage report reads the worst
of these, fetch_ready, about 30 ps below sign-off. This runs timing/timer_ports.tcl first
in OpenSTA, sign-off's timer, which chooses the register as the constraints do, then in
each further timer with that same register, all on the model check's own inputs, and
tabulates for each timer the data arrival, the reference register's clock arrival, the
reconvergence credit and the slack. It fails when a timer does not run or a report line is
missing.
"""

import argparse
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import timer_compare  # noqa: E402

NUMBER = r'(-?[\d.]+)'


def read_report(text, reference):
    """Data arrival, the reference pin's clock arrival, reconvergence credit and slack."""
    chosen = re.search(r'^ports: reference (\S+)$', text, re.M)
    path = text.partition('ports: path')[2]
    if not chosen or not path or 'ports: end' not in path:
        raise RuntimeError('no report of the path')
    figures = {'reference': chosen.group(1)}
    patterns = {
        'arrival': rf'^\s+{NUMBER}\s+data arrival time',
        'reference clock': rf'\s{NUMBER} \^ {re.escape(reference or chosen.group(1))} ',
        'reconvergence': rf'^\s+{NUMBER}\s+{NUMBER}\s+clock reconvergence pessimism',
        'slack': rf'^\s+{NUMBER}\s+slack',
    }
    for name, pattern in patterns.items():
        found = re.search(pattern, path, re.M)
        if not found:
            raise RuntimeError(f'the report lacks the {name} line')
        figures[name] = float(found.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    timer_compare.add_input_arguments(parser)
    parser.add_argument('--helper', required=True, help='the file that defines at_mean_arrival')
    parser.add_argument('--port', default='fetch_ready')
    parser.add_argument('--delay', default='445', help='the output delay in ps')
    parser.add_argument('--timer', action='append', required=True,
                        help='name=command, once for each timer, OpenSTA first')
    arguments = parser.parse_args()

    environment, failure = timer_compare.prepare(arguments, 'ports', [arguments.helper])
    if failure:
        print(failure)
        return 1
    environment.update({'PORTS_HELPER': arguments.helper, 'PORTS_PORT': arguments.port,
                        'PORTS_DELAY': arguments.delay})
    results = {}
    reference = None
    for entry in arguments.timer:
        name, _, command = entry.partition('=')
        own = dict(environment, PORTS_REFERENCE=reference or '')
        report = arguments.out / f'{name}.txt'
        try:
            results[name] = read_report(timer_compare.run(command, 'timer_ports.tcl', own, report, 'ports: end'),
                                        reference)
        except RuntimeError as error:
            print(f'ports: FAIL: {name}: {error}, see {report}')
            return 1
        reference = reference or results[name]['reference']
    print(f'ports: {arguments.port} against the clock of {reference}, at SS (ps)')
    for name, figures in results.items():
        print(f"ports: {name}: data arrival {figures['arrival']:.2f}, reference clock arrival "
              f"{figures['reference clock']:.2f}, reconvergence credit {figures['reconvergence']:.2f}, "
              f"slack {figures['slack']:.2f}")
    print('ports: DONE')
    return 0


if __name__ == '__main__':
    sys.exit(main())
