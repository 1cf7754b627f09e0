"""Shared parts of the timer comparisons (timer_paths.py, timer_ports.py).

Each comparison runs one Tcl script of its own in several timers on the same inputs of the
top at SS: the kit's Liberty files prepared as the model check prepares them, the tile's
slow timing model, the hand-off netlist, the sign-off SPEF and the model check's flat
constraints. The script loads them with timing/timer_load.tcl.
"""

import os
import subprocess
from pathlib import Path

import run_timing

HERE = Path(__file__).resolve().parent


def add_input_arguments(parser):
    parser.add_argument('--liberty-dir', required=True)
    parser.add_argument('--tile-view', required=True, help="the tile's slow timing model")
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spef', required=True, help="the post-ECO top's slow sign-off SPEF")
    parser.add_argument('--sdc', required=True, help="the model check's flat constraints of the top at SS")
    parser.add_argument('--out', type=Path, required=True)


def prepare(arguments, prefix, extra_files=()):
    """The environment of the timer sessions, or a failure line where an input is missing."""
    arguments.out.mkdir(parents=True, exist_ok=True)
    liberty = run_timing.prepare_liberty(arguments.liberty_dir, 'SS', arguments.out)
    liberty.append(Path(arguments.tile_view))
    for path in [*liberty, Path(arguments.netlist), Path(arguments.spef), Path(arguments.sdc),
                 *map(Path, extra_files)]:
        if not path.is_file():
            return None, f'{prefix}: FAIL: {path} is missing'
    environment = dict(os.environ)
    environment.update({'COMPARE_LIBERTY': ' '.join(str(path) for path in liberty),
                        'COMPARE_NETLIST': arguments.netlist, 'COMPARE_SPEF': arguments.spef,
                        'COMPARE_SDC': arguments.sdc})
    return environment, None


def run(command, script, environment, report, last_line):
    """Run the script in one timer; the report's text, or RuntimeError where it stopped early."""
    try:
        with open(report, 'w') as handle:
            code = subprocess.run([command, '-no_splash', '-threads', '4', '-exit', str(HERE / script)],
                                  env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=1800).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f'did not run ({error})')
    text = report.read_text()
    if code != 0 or last_line not in text:
        raise RuntimeError(f'ended with {code} before the end of the script')
    return text
