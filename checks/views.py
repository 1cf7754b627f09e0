#!/usr/bin/env python3
# Hand-off view check

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_view import ViewError, read_view  # noqa: E402

CORNERS = {'slow': 'SS', 'typical': 'TT', 'fast': 'FF'}
MODES = ('func', 'shift')
SDC_QUERIES = {'get_ports', 'get_pins', 'get_clocks', 'get_cells', 'get_nets', 'get_lib_cells',
               'all_inputs', 'all_outputs', 'all_clocks', 'all_registers', 'list'}


class Layout:
    """Die, ports and nets of a level's DEF."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
        die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M)
        if not units or not die:
            raise ValueError(f'{path}: no UNITS or DIEAREA')
        scale = int(units.group(1))
        x0, y0, x1, y1 = (int(value) for value in die.groups())
        self.size = ((x1 - x0) / scale, (y1 - y0) / scale)
        self.pins = {}
        for match in re.finditer(r'^\s*- (\S+) \+ NET \S+(.*?);', section(text, 'PINS', path), re.M | re.S):
            direction = re.search(r'\+ DIRECTION (\w+)', match.group(2))
            use = re.search(r'\+ USE (\w+)', match.group(2))
            self.pins[unescape(match.group(1))] = (direction.group(1) if direction else None,
                                                   use.group(1) if use else 'SIGNAL')
        self.nets = {}
        for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', section(text, 'NETS', path), re.M | re.S):
            self.nets[unescape(match.group(1))] = len(re.findall(r'\(\s*\S+\s+\S+\s*\)', match.group(2).split('+')[0]))

    def signal_pins(self):
        return {name for name, (direction, use) in self.pins.items() if use not in ('POWER', 'GROUND')}


def section(text, name, path):
    match = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.M | re.S)
    if not match:
        raise ValueError(f'{path}: no {name} section')
    return match.group(1)


def unescape(name):
    return name.replace('\\', '')


def check_lef(path, design, layout, problems):
    text = read(path)
    macros = re.findall(r'^MACRO (\S+)', text, re.M)
    if macros != [design]:
        problems.append(f'{path}: macros {macros}, expected {design} alone')
        return
    size = re.search(r'^\s*SIZE ([\d.]+) BY ([\d.]+)', text, re.M)
    if not size:
        problems.append(f'{path}: no SIZE')
    elif any(abs(float(value) - expected) > 0.001 for value, expected in zip(size.groups(), layout.size)):
        problems.append(f'{path}: size {size.group(1)} x {size.group(2)} um, the DEF has {layout.size[0]} x {layout.size[1]} um')
    pins = {}
    for match in re.finditer(r'^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$', text, re.M | re.S):
        direction = re.search(r'DIRECTION (\w+)', match.group(2))
        pins[match.group(1)] = (direction.group(1) if direction else None, 'RECT' in match.group(2) or 'POLYGON' in match.group(2))
    compare_names(path, 'pins', set(pins), set(layout.pins), problems)
    for name, (direction, shaped) in sorted(pins.items()):
        if name not in layout.pins:
            continue
        if not shaped:
            problems.append(f'{path}: pin {name} has no shape')
        if layout.pins[name][0] and direction and direction != layout.pins[name][0]:
            problems.append(f'{path}: pin {name} is {direction}, the DEF says {layout.pins[name][0]}')
    return f'{len(pins)} pins, {size.group(1)} x {size.group(2)} um' if size else None


def kit_conditions(liberty_dir, tag):
    """Operating conditions of the kit's sequential library at a corner."""
    files = glob.glob(os.path.join(liberty_dir, f'asap7sc7p5t_SEQ_RVT_{tag}_nldm_*.lib'))
    if len(files) != 1:
        raise ValueError(f'{len(files)} {tag} sequential libraries in {liberty_dir}, expected one')
    return conditions(read(files[0]), files[0])


def conditions(text, path):
    found = {}
    for key in ('nom_voltage', 'nom_temperature', 'nom_process'):
        match = re.search(rf'\b{key}\s*:\s*([-\d.]+)', text)
        found[key] = float(match.group(1)) if match else None
    group = re.search(r'operating_conditions\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text)
    found['group'] = group.group(1) if group else None
    if group:
        for key in ('voltage', 'temperature', 'process'):
            match = re.search(rf'\b{key}\s*:\s*([-\d.]+)', group.group(2))
            found[key] = float(match.group(1)) if match else None
    default = re.search(r'default_operating_conditions\s*:\s*"?(\w+)"?', text)
    found['default'] = default.group(1) if default else None
    return found


def check_liberty(path, design, name, corner, expected, layout, problems):
    text = read(path)
    library = re.search(r'^\s*library\s*\(\s*"?([\w.-]+)"?\s*\)', text, re.M)
    if not library or library.group(1) != f'{design}_{name}':
        problems.append(f'{path}: library {library.group(1) if library else None}, expected {design}_{name}')
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if cells != [design]:
        problems.append(f'{path}: cells {cells}, expected {design} alone')
    found = conditions(text, path)
    for key in ('nom_voltage', 'nom_temperature', 'nom_process', 'group', 'voltage', 'temperature', 'process'):
        if found.get(key) is None or found[key] != expected.get(key):
            problems.append(f'{path}: {key} is {found.get(key)}, the kit has {expected.get(key)} at {CORNERS[corner]}')
    if found['default'] != found['group']:
        problems.append(f'{path}: default operating conditions {found["default"]}, the group is {found["group"]}')
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text, re.M))
    compare_names(path, 'ports', pins, layout.signal_pins(), problems)
    return f'{found["group"]}, {len(pins)} ports'


# Shift arcs
# A shift view must let the SoC time the chains and the test inputs at the shift clock: setup
# and hold on every scan_in bit, scan_en and test_mode, and clock-to-output on every scan_out bit.
# A test input that the functional view gives no arc reaches no register (the tile leaves
# test_mode unread), and needs none here either.
def check_shift_arcs(path, functional, layout, problems):
    try:
        arcs = read_view(path)[3]
        read = {arc.pin for arc in read_view(functional)[3]}
    except ViewError as error:
        problems.append(str(error))
        return None
    kinds = {}
    for arc in arcs:
        kinds.setdefault(arc.pin, set()).add(arc.kind)
    wanted = {}
    for pin in layout.signal_pins():
        base = pin.split('[')[0]
        if base in ('scan_en', 'test_mode') and pin not in read:
            continue
        if base in ('scan_in', 'scan_en', 'test_mode'):
            wanted[pin] = ('setup_rising', 'hold_rising')
        elif base == 'scan_out':
            wanted[pin] = ('rising_edge',)
    if not any(pin.startswith('scan_in') for pin in wanted):
        problems.append(f'{path}: the DEF has no scan_in pins')
    for pin, needed in sorted(wanted.items()):
        for kind in needed:
            if kind not in kinds.get(pin, set()):
                problems.append(f'{path}: {pin} has no {kind} arc')
    return f'{len(wanted)} test pins with their shift arcs'


# Ports that must have arcs
# A port that the design drives from a constant has no arc, and the check lets it pass. A
# port named here must be timed in every view: from its clock for an output, against it
# for an input.
def check_expected_arcs(path, ports, layout, problems):
    try:
        arcs = read_view(path)[3]
    except ViewError as error:
        problems.append(str(error))
        return None
    kinds = {}
    for arc in arcs:
        kinds.setdefault(arc.pin, set()).add((arc.kind, arc.related))
    found = []
    for port in ports:
        direction = layout.pins.get(port, (None,))[0]
        if direction is None:
            problems.append(f'{path}: {port} is not a pin of the DEF')
            continue
        needed = ('rising_edge',) if direction == 'OUTPUT' else ('setup_rising', 'hold_rising')
        for kind in needed:
            related = sorted(clock for own, clock in kinds.get(port, set()) if own == kind)
            if not related:
                problems.append(f'{path}: {port} has no {kind} arc')
            else:
                found.append(f'{port} {kind} on {", ".join(related)}')
    return '; '.join(found)


def check_spef(path, design, layout, problems):
    names = {}
    nets = []
    found_design = None
    with open(path) as handle:
        in_map = False
        for line in handle:
            if in_map and re.match(r'\*\d+ ', line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
                continue
            in_map = line.startswith('*NAME_MAP')
            if line.startswith('*DESIGN '):
                found_design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith('*D_NET '):
                key = line.split()[1]
                nets.append(unescape(names.get(key, key)))
    if found_design != design:
        problems.append(f'{path}: design {found_design}, expected {design}')
    # A net with one terminal may have no wire, and the extraction may then leave it out
    extracted = set(nets)
    if len(nets) != len(extracted):
        problems.append(f'{path}: {len(nets) - len(extracted)} nets appear twice')
    connected = {name for name, terminals in layout.nets.items() if terminals >= 2}
    missing = sorted(connected - extracted)
    extra = sorted(extracted - set(layout.nets))
    if missing:
        problems.append(f'{path}: {len(missing)} connected nets of the DEF missing, such as {", ".join(missing[:5])}')
    if extra:
        problems.append(f'{path}: {len(extra)} nets not in the DEF, such as {", ".join(extra[:5])}')
    return f'{len(nets)} nets, {len(layout.nets)} in the DEF of which {len(connected)} connect two or more terminals'


def check_sdc(path, clocks, problems):
    text = read(path)
    lines = [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith('#')]
    for number, line in enumerate(lines):
        if re.match(r'\s*(source|proc|set|if|foreach|namespace|package)\s', line):
            problems.append(f'{path}: runs Tcl of its own: {line[:100]}')
        elif ('$' in line.replace('$_', '') or '::' in line or '{*}' in line
              or set(re.findall(r'\[([A-Za-z_]\w*)', line)) - SDC_QUERIES):
            problems.append(f'{path}: unresolved figure: {line[:100]}')
        elif re.search(r'(^|\s)/(opt|work|home|tmp|usr)/', line):
            problems.append(f'{path}: names a file: {line[:100]}')
    defined = set(re.findall(r'^create_clock .*-name (\S+)', text, re.M))
    for clock in clocks:
        if clock not in defined:
            problems.append(f'{path}: no clock {clock}')
    delays = len(re.findall(r'^set_(?:input|output)_delay ', text, re.M))
    if not delays:
        problems.append(f'{path}: no port delays')
    return f'{len(defined)} clocks, {delays} port delays'


def check_grade_sdc(path, main_path, problems):
    """The other grade's constraints differ from the main ones in the period figures alone."""
    lines = read(path).splitlines()
    main_lines = read(main_path).splitlines()
    if len(lines) != len(main_lines):
        problems.append(f'{path}: {len(lines)} lines against {len(main_lines)} in {os.path.basename(main_path)}')
        return None
    changed = 0
    for line, main_line in zip(lines, main_lines):
        if line == main_line:
            continue
        changed += 1
        if re.sub(r'(?<![\d.])889(\.0+)?(?![\d.])', lambda found: '833' + (found.group(1) or ''), line) != main_line:
            problems.append(f'{path}: differs beyond the period: {line[:100]}')
    # A mode whose constraints take no figure from the grade, such as the tile's shift mode,
    # gives two equal files.
    return f'{changed} lines with the 889 ps period in place of 833 ps'


def read_alone(path, design, netlist, libraries, timer, problems):
    """Read the constraints in a timer session of their own, from an empty folder."""
    script = '\n'.join([f'read_liberty {library}' for library in libraries] +
                       [f'read_verilog {netlist}', f'link_design {design}', f'read_sdc {os.path.abspath(path)}',
                        'report_clock_properties', 'puts "views: read"', 'exit'])
    with tempfile.TemporaryDirectory() as folder:
        script_file = os.path.join(folder, 'read.tcl')
        with open(script_file, 'w') as handle:
            handle.write(script + '\n')
        environment = {key: value for key, value in os.environ.items()
                       if not key.startswith(('SIGNOFF_', 'TIMING_VIEW', 'FLOW_', 'VIEW_'))}
        try:
            result = subprocess.run(timer.split() + ['-no_splash', '-exit', script_file], cwd=folder,
                                    env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            problems.append(f'{path}: the timer did not run: {error}')
            return None
    output = result.stdout
    # Messages about the Liberty files themselves, such as the kit's own warnings, are not the constraints' fault
    complaints = [line for line in output.splitlines()
                  if re.search(r'\b(Error|Warning)\b', line) and not any(library in line for library in libraries)]
    if result.returncode or 'views: read' not in output:
        complaints.append(f'exit {result.returncode}')
    for line in complaints[:10]:
        problems.append(f'{path}: alone: {line.strip()[:160]}')
    return None if complaints else 'reads alone'


def check_netlist(path, design, layout, problems):
    text = read(path)
    module = re.search(rf'^module {re.escape(design)}\s*\((.*?)\);(.*?)^endmodule', text, re.M | re.S)
    if not module:
        problems.append(f'{path}: no module {design}')
        return None
    ports = set()
    for direction, width, names in re.findall(r'^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);', module.group(2), re.M):
        for name in (name.strip() for name in names.split(',')):
            if width:
                high, low = (int(value) for value in width[1:-1].split(':'))
                ports.update(f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    compare_names(path, 'ports', ports, layout.signal_pins(), problems)
    return f'{len(ports)} ports'


def check_gds(path, design, layout, empty_allowed, problems):
    try:
        import klayout.db as db
    except ImportError as error:
        problems.append(f'{path}: cannot read GDS: {error}')
        return None, []
    library = db.Layout()
    library.read(path)
    tops = [cell.name for cell in library.top_cells()]
    if tops != [design]:
        problems.append(f'{path}: top cells {tops}, expected {design}')
        return None, []
    top = library.cell(design)
    box = top.dbbox()
    width, height = box.width(), box.height()
    if abs(width - layout.size[0]) > 0.01 or abs(height - layout.size[1]) > 0.01:
        problems.append(f'{path}: bounding box {width:.3f} x {height:.3f} um, the DEF has {layout.size[0]} x {layout.size[1]} um')
    empty = []
    for index in top.each_child_cell():
        child = library.cell(index)
        if child.is_empty():
            if re.fullmatch(empty_allowed, child.name) if empty_allowed else False:
                empty.append(child.name)
            else:
                problems.append(f'{path}: cell {child.name} is empty')
    return f'{width:.3f} x {height:.3f} um', empty


def compare_names(path, what, found, expected, problems):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    if missing:
        problems.append(f'{path}: {len(missing)} {what} of the DEF missing, such as {", ".join(missing[:5])}')
    if extra:
        problems.append(f'{path}: {len(extra)} {what} not in the DEF, such as {", ".join(extra[:5])}')


def read(path):
    with open(path, errors='replace') as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description='Check the hand-off views of one level against its DEF.')
    parser.add_argument('--design', required=True)
    parser.add_argument('--views', required=True, help='hand-off folder')
    parser.add_argument('--def', dest='def_file', required=True, help='the routed DEF that the views were made from')
    parser.add_argument('--liberty-dir', required=True, help="the kit's NLDM folder")
    parser.add_argument('--macro-liberty', action='append', default=[], help='slow timing view of a macro')
    parser.add_argument('--clock', action='append', default=[], help='clock that every mode must define')
    parser.add_argument('--empty-cells', default='', help='pattern of cells that may be empty in the GDS')
    parser.add_argument('--timer', default='sta')
    parser.add_argument('--expect-arc', action='append', default=[], help='port that every timing view must time')
    args = parser.parse_args()
    started = time.time()

    base = os.path.join(args.views, args.design)
    views = [f'{base}.gds', f'{base}.lef', f'{base}.v']
    views += [f'{base}_{corner}.{kind}' for corner in CORNERS for kind in ('lib', 'spef')]
    views += [f'{base}_shift_{corner}.lib' for corner in CORNERS]
    views += [f'{base}_{mode}.sdc' for mode in MODES]
    views += [f'{base}_1125_{mode}.sdc' for mode in MODES]
    problems = [f'{path}: missing or empty' for path in views if not os.path.isfile(path) or not os.path.getsize(path)]
    if problems:
        for problem in problems:
            print(f'views: FAIL {problem}')
        print(f'VIEWS FAIL {args.design}')
        return 1

    print(f'views: reading {args.def_file}')
    try:
        layout = Layout(args.def_file)
    except (OSError, ValueError) as error:
        print(f'views: FAIL {error}')
        print(f'VIEWS FAIL {args.design}')
        return 1

    def judge(path, check, *values):
        before = len(problems)
        try:
            summary = check(path, *values)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            problems.append(f'{path}: {error}')
            summary = None
        state = 'ok' if len(problems) == before else 'FAIL'
        print(f'views: {state} {os.path.basename(path)}' + (f': {summary}' if summary and state == 'ok' else ''))
        for problem in problems[before:]:
            print(f'views: FAIL {problem}')

    judge(f'{base}.lef', check_lef, args.design, layout, problems)
    judge(f'{base}.v', check_netlist, args.design, layout, problems)
    for corner, tag in CORNERS.items():
        try:
            expected = kit_conditions(args.liberty_dir, tag)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            expected = {}
        judge(f'{base}_{corner}.lib', check_liberty, args.design, corner, corner, expected, layout, problems)
        judge(f'{base}_shift_{corner}.lib', check_liberty, args.design, f'shift_{corner}', corner, expected, layout,
              problems)
        judge(f'{base}_shift_{corner}.lib', check_shift_arcs, f'{base}_{corner}.lib', layout, problems)
        for name in (corner, f'shift_{corner}') if args.expect_arc else ():
            judge(f'{base}_{name}.lib', check_expected_arcs, args.expect_arc, layout, problems)
        judge(f'{base}_{corner}.spef', check_spef, args.design, layout, problems)

    kit = []
    for vt in ('RVT', 'LVT', 'SLVT'):
        for group in ('SEQ', 'INVBUF', 'SIMPLE', 'AO', 'OA'):
            found = glob.glob(os.path.join(args.liberty_dir, f'asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*'))
            if len(found) != 1:
                problems.append(f'{args.liberty_dir}: {len(found)} {group} {vt} libraries at SS, expected one')
            kit += found[:1]
    for mode in MODES:
        path = f'{base}_{mode}.sdc'
        judge(path, check_sdc, args.clock, problems)
        print(f'views: reading {os.path.basename(path)} alone with the netlist')
        judge(path, read_alone, args.design, os.path.abspath(f'{base}.v'),
              [os.path.abspath(library) for library in kit + args.macro_liberty], args.timer, problems)
        judge(f'{base}_1125_{mode}.sdc', check_grade_sdc, path, problems)

    gds = f'{base}.gds'
    before = len(problems)
    summary, empty = check_gds(gds, args.design, layout, args.empty_cells, problems)
    print(f'views: {"ok" if len(problems) == before else "FAIL"} {os.path.basename(gds)}' + (f': {summary}' if summary else ''))
    for problem in problems[before:]:
        print(f'views: FAIL {problem}')
    for name in empty:
        print(f'views: note: {name} is an empty cell in the GDS, so figures that need its layout are estimates')

    print(f'views: {len(views)} views checked in {time.time() - started:.0f} s')
    if problems:
        print(f'VIEWS FAIL {args.design} ({len(problems)} problems)')
        return 1
    print(f'VIEWS PASS {args.design}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
