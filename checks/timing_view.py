# Timing view tables

import re

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == '':
                return
            raise ViewError(f'unreadable text at character {position}: {text[position:position + 40]!r}')
        position = match.end()
        comment, string, continuation, punctuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ('string', string[1:-1])
        elif punctuation is not None:
            yield ('punct', punctuation)
        elif word is not None:
            yield ('word', word)


def parse(text):
    """Read Liberty text into nested groups and return the library group."""
    stream = list(tokens(text))
    index = 0
    root = Group('root', [])
    stack = [root]
    while index < len(stream):
        kind, value = stream[index]
        if kind == 'punct' and value == '}':
            stack.pop()
            if not stack:
                raise ViewError('unbalanced braces')
            index += 1
            continue
        if kind == 'punct' and value == ';':
            index += 1
            continue
        name = value
        following = stream[index + 1] if index + 1 < len(stream) else ('', '')
        if following == ('punct', ':'):
            values = []
            index += 2
            while index < len(stream) and stream[index] != ('punct', ';') and stream[index] != ('punct', '}'):
                values.append(stream[index][1])
                index += 1
            stack[-1].attributes[name] = ' '.join(values)
            continue
        if following == ('punct', '('):
            arguments = []
            index += 2
            while stream[index] != ('punct', ')'):
                if stream[index] != ('punct', ','):
                    arguments.append(stream[index][1])
                index += 1
            index += 1
            if index < len(stream) and stream[index] == ('punct', '{'):
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.setdefault(name, []).append(arguments)
            continue
        raise ViewError(f'unexpected {value!r} at token {index}')
    if len(stack) != 1:
        raise ViewError('unclosed group at the end of the file')
    libraries = root.find('library')
    if len(libraries) != 1:
        raise ViewError(f'{len(libraries)} library groups')
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(',', ' ').split()]


class Table:
    """One NLDM table with its own axes, read as Liberty reads it."""

    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values

    def at(self, **point):
        if len(self.axes) == 0:
            return self.values[0][0]
        keys = [point[variable] for variable in self.variables]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], [row[0] for row in self.values], keys[0])
        first, second = self.axes
        column = [interpolate(second, row, keys[1]) for row in self.values]
        return interpolate(first, column, keys[0])


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0
    for number in range(len(axis) - 1):
        if value <= axis[number + 1]:
            return number, number + 1
    return len(axis) - 2, len(axis) - 1


def interpolate(axis, values, value):
    """Interpolate linearly between the two nearest index points, and extrapolate past the ends."""
    low, high = bracket(axis, value)
    if low == high:
        return values[low]
    weight = (value - axis[low]) / (axis[high] - axis[low])
    return values[low] + weight * (values[high] - values[low])


def read_table(group, templates):
    template = group.arguments[0] if group.arguments else 'scalar'
    values = [numbers(row) for row in group.complex.get('values', [[]])[0]]
    if template == 'scalar':
        return Table([], [], values)
    if template not in templates:
        raise ViewError(f'table template {template} is not defined')
    variables, axes = templates[template]
    axes = list(axes)
    for number in range(len(axes)):
        own = group.complex.get(f'index_{number + 1}')
        if own:
            axes[number] = numbers(own[0][0])
    if len(axes) == 1 and len(values) == 1 and len(values[0]) == len(axes[0]):
        values = [[value] for value in values[0]]
    if len(values) != len(axes[0]) or any(len(row) != (len(axes[1]) if len(axes) > 1 else 1) for row in values):
        raise ViewError(f'table of template {template} does not match its axes')
    return Table(variables, axes, values)


class Arc:
    def __init__(self, pin, related, kind, early, tables):
        self.pin = pin
        self.related = related
        self.kind = kind
        self.early = early
        self.tables = tables


def read_view(path):
    """Return the cell name, the pins' directions and capacitances, and every timing arc of a timing view."""
    try:
        with open(path) as handle:
            library = parse(handle.read())
    except OSError as error:
        raise ViewError(f'{path}: {error}')
    except ViewError as error:
        raise ViewError(f'{path}: {error}')
    templates = {}
    for group in library.find('lu_table_template'):
        variables = []
        axes = []
        for number in (1, 2, 3):
            variable = group.attributes.get(f'variable_{number}')
            if variable is None:
                break
            variables.append(variable)
            axes.append(numbers(group.complex[f'index_{number}'][0][0]))
        templates[group.arguments[0]] = (variables, axes)
    cells = library.find('cell')
    if len(cells) != 1:
        raise ViewError(f'{path}: {len(cells)} cells, expected one')
    cell = cells[0]
    directions = {}
    capacitances = {}
    arcs = []
    pins = list(cell.find('pin'))
    for bus in cell.find('bus'):
        pins += bus.find('pin')
    for pin in pins:
        name = pin.arguments[0]
        directions[name] = pin.attributes.get('direction')
        capacitances[name] = float(pin.attributes.get('capacitance', 0))
        for timing in pin.find('timing'):
            tables = {}
            for table in timing.groups:
                try:
                    tables[table.kind] = read_table(table, templates)
                except ViewError as error:
                    raise ViewError(f'{path}: pin {name}: {error}')
            arcs.append(Arc(name, timing.attributes.get('related_pin'), timing.attributes.get('timing_type'),
                            'sdf_cond' in timing.attributes, tables))
    return cell.arguments[0], directions, capacitances, arcs
