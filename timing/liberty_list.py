#!/usr/bin/env python3
# Liberty list of one corner

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_timing  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description='Write the Liberty files of one corner, the clock gate '
                                                 'condition dropped in copies, one path a line.')
    parser.add_argument('--liberty-dir', required=True)
    parser.add_argument('--corner', required=True, choices=['SS', 'TT', 'FF'])
    parser.add_argument('--work', required=True, help='folder for the copies')
    parser.add_argument('--macro', action='append', default=[], help='a macro view to add')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    try:
        files = run_timing.prepare_liberty(arguments.liberty_dir, arguments.corner, Path(arguments.work))
        files += [run_timing.require(path, 'Liberty') for path in arguments.macro]
    except run_timing.CheckError as error:
        print(f'timing: FAIL {error}')
        return 1
    Path(arguments.out).write_text(''.join(f'{path}\n' for path in files))
    print(f'timing: {len(files)} Liberty files of {arguments.corner} listed in {arguments.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
