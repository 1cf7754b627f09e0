# Liberty cell reader

import gzip
import re

CELL = re.compile(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
PIN = re.compile(r'(?<![\w])(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{')
LIBRARY = re.compile(r'library\s*\(\s*"?([\w$.-]+)"?\s*\)')
LEAKAGE_GROUP = re.compile(r'leakage_power\s*\(\s*\)\s*\{([^{}]*)\}')
CELL_LEAKAGE = re.compile(r'cell_leakage_power\s*:\s*([-+\d.eE]+)\s*;?')
AREA = re.compile(r'(?<![\w])area\s*:\s*([-+\d.eE]+)\s*;?')
DIRECTION = re.compile(r'(?<![\w])direction\s*:\s*"?(\w+)"?\s*;?')
FUNCTION = re.compile(r'(?<![\w])function\s*:\s*"([^"]*)"')
VALUE = re.compile(r'value\s*:\s*([-+\d.eE]+)\s*;?')
UNIT = re.compile(r'leakage_power_unit\s*:\s*"?\s*([\d.]+)\s*([munpf]?W)\s*"?')
NOMINAL = re.compile(r'nom_(voltage|temperature|process)\s*:\s*([-+\d.eE]+)\s*;?')
SCALE = {'W': 1.0, 'mW': 1e-3, 'uW': 1e-6, 'nW': 1e-9, 'pW': 1e-12, 'fW': 1e-15}


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.area = None
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        # Leakage in watts: unconditional groups, else cell_leakage_power, else None
        self.leakage = None
        self.leakage_source = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'input']

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'output']

    def follower(self):
        """Return 'buffer' or 'inverter' for a one-input cell that passes or inverts it."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], '').replace(' ', '')
        while function.startswith('(') and function.endswith(')'):
            function = function[1:-1]
        name = inputs[0]
        if function == name:
            return 'buffer'
        if function in ('!' + name, name + "'", '!(' + name + ')', '(' + name + ")'"):
            return 'inverter'
        return None


class Library:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.unit = None
        self.nominal = {}
        self.cells = {}


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    try:
        with opener(path, 'rt', errors='replace') as handle:
            return handle.read()
    except OSError as error:
        raise LibertyError(f'{path}: {error}')


def has_group(text, keyword, start, end):
    pattern = re.compile(re.escape(keyword) + r'\s*\(')
    for match in pattern.finditer(text, start, end):
        before = text[match.start() - 1] if match.start() else ' '
        if not (before.isalnum() or before == '_'):
            return True
    return False


def own_attributes(text, start, end):
    """Find direction and function at the top level of a group whose body starts at start."""
    depth = 0
    position = start
    direction = function = None
    while position < end:
        opening = text.find('{', position, end)
        closing = text.find('}', position, end)
        stop = min(point for point in (opening, closing, end) if point >= 0)
        if depth == 0:
            direction = direction or DIRECTION.search(text, position, stop)
            function = function or FUNCTION.search(text, position, stop)
        if stop == end:
            break
        depth += 1 if text[stop] == '{' else -1
        if depth < 0:
            break
        position = stop + 1
    return direction, function


def read_library(path):
    text = read_text(path)
    library = Library(path)
    starts = [(match.start(), match.end(), match.group(1)) for match in CELL.finditer(text)]
    if not starts:
        raise LibertyError(f'{path}: no cell groups')
    header = text[:starts[0][0]]
    match = LIBRARY.search(header)
    if not match:
        raise LibertyError(f'{path}: no library group')
    library.name = match.group(1)
    unit = UNIT.search(header)
    if unit:
        library.unit = float(unit.group(1)) * SCALE[unit.group(2)]
    for key, value in NOMINAL.findall(header):
        library.nominal[key] = float(value)

    for index, (start, body, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cell = Cell(name, library)
        pins = list(PIN.finditer(text, body, end))
        area = AREA.search(text, body, end)
        if area:
            cell.area = float(area.group(1))

        # Read each pin's own attributes, which come before its first nested group
        for number, pin in enumerate(pins):
            limit = pins[number + 1].start() if number + 1 < len(pins) else end
            nested = text.find('{', pin.end(), limit)
            window_end = nested if nested >= 0 else limit
            direction = DIRECTION.search(text, pin.end(), window_end)
            function = FUNCTION.search(text, pin.end(), window_end)
            if not direction:
                direction, function = own_attributes(text, pin.end(), limit)
            if not direction:
                continue
            cell.pins[pin.group(2)] = direction.group(1)
            if function:
                cell.functions[pin.group(2)] = function.group(1)

        cell.sequential = any(has_group(text, keyword, body, end) for keyword in ('ff', 'latch', 'ff_bank', 'latch_bank', 'statetable'))
        cell.clock_gate = text.find('clock_gating_integrated_cell', body, end) >= 0

        # Take leakage from the groups without a when condition
        unconditional = []
        for group in LEAKAGE_GROUP.finditer(text, body, end):
            if 'when' in group.group(1):
                continue
            value = VALUE.search(group.group(1))
            if value:
                unconditional.append(float(value.group(1)))
        single = CELL_LEAKAGE.search(text, body, end)
        if unconditional and library.unit:
            cell.leakage = sum(unconditional) * library.unit
            cell.leakage_source = 'leakage_power'
        elif single and library.unit:
            cell.leakage = float(single.group(1)) * library.unit
            cell.leakage_source = 'cell_leakage_power'
        library.cells[name] = cell
    return library


def read_libraries(paths):
    cells = {}
    libraries = []
    for path in paths:
        library = read_library(path)
        libraries.append(library)
        for name, cell in library.cells.items():
            if name in cells:
                raise LibertyError(f'cell {name} is in both {cells[name].library.path} and {path}')
            cells[name] = cell
    return libraries, cells
