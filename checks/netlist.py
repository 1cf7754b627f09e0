# Structural Verilog reader

import bisect
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.X | re.S)

DIRECTIONS = ('input', 'output', 'inout')


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins, line):
        self.cell = cell
        self.name = name
        # Pin name to its connected bits, most significant first
        self.pins = pins
        self.line = line


class Module:
    def __init__(self, name, path, line):
        self.name = name
        self.path = path
        self.line = line
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self._connections = None

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        result = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result

    def connections(self):
        """Map each net bit to the (instance, pin, bit position) that touch it."""
        if self._connections is None:
            table = {}
            for instance in self.instances:
                for pin, bits in instance.pins.items():
                    for position, bit in enumerate(bits):
                        table.setdefault(bit, []).append((instance, pin, position))
            self._connections = table
        return self._connections


def is_constant(bit):
    return bit in ("1'b0", "1'b1", "1'bx", "1'bz")


def display(name):
    return name[1:] if name.startswith('\\') else name


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise NetlistError(f'{path}: {error}')
        self.newlines = [match.start() for match in re.finditer('\n', self.text)]
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail_at(position, 'text that is not structural Verilog')
            position = match.end()
            kind = match.lastgroup
            if kind in ('space', 'comment'):
                continue
            self.tokens.append((kind, match.group(), match.start()))
        if position != len(self.text):
            self.fail_at(position, 'text that is not structural Verilog')
        self.index = 0

    def line_of(self, position):
        return bisect.bisect_left(self.newlines, position) + 1

    def fail_at(self, position, message):
        line = self.line_of(position)
        excerpt = self.text[position:position + 60].split('\n')[0]
        raise NetlistError(f'{self.path}:{line}: {message}: {excerpt!r}')

    def fail(self, message):
        if self.index < len(self.tokens):
            self.fail_at(self.tokens[self.index][2], message)
        raise NetlistError(f'{self.path}: {message} at the end of the file')

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail(f'expected {expected or "more text"}')
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f'expected {expected!r}')
        self.index += 1
        return value

    def identifier(self):
        if self.index >= len(self.tokens) or self.tokens[self.index][0] not in ('name', 'escaped'):
            self.fail('expected a name')
        return self.take()

    def integer(self):
        if self.index >= len(self.tokens) or self.tokens[self.index][0] != 'number':
            self.fail('expected a number')
        return int(self.take())

    def modules(self):
        result = []
        while self.peek() is not None:
            if self.peek() != 'module':
                self.fail('expected a module')
            result.append(self.module())
        return result

    def module(self):
        line = self.line_of(self.tokens[self.index][2])
        self.take('module')
        module = Module(display(self.identifier()), self.path, line)
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                if self.peek() in DIRECTIONS:
                    self.fail('port declarations in the header are not read')
                module.ports.append(self.identifier())
                if self.peek() == ',':
                    self.take(',')
            self.take(')')
        self.take(';')

        while True:
            word = self.peek()
            if word is None:
                self.fail('expected endmodule')
            if word == 'endmodule':
                self.take()
                break
            if word in DIRECTIONS or word in ('wire', 'supply0', 'supply1', 'tri'):
                self.declaration(module)
            elif word == 'assign':
                self.assign(module)
            elif self.tokens[self.index][0] in ('name', 'escaped'):
                self.instance(module)
            else:
                self.fail('unexpected text in a module')
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f'{self.path}: port {port} of {module.name} has no direction')
        return module

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek() == '[':
            self.take('[')
            high = self.integer()
            self.take(':')
            low = self.integer()
            self.take(']')
            bounds = (high, low)
        while True:
            name = self.identifier()
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if bounds is not None:
                module.ranges[name] = bounds
            if self.peek() == ',':
                self.take(',')
                continue
            self.take(';')
            break

    def expression(self, module):
        """Return the bits of an expression, most significant first."""
        if self.peek() == '{':
            self.take('{')
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ',':
                    self.take(',')
                    continue
                self.take('}')
                return bits
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == 'constant':
            return constant_bits(self.take(), self)
        name = self.identifier()
        if self.peek() != '[':
            return module.bits(name)
        self.take('[')
        high = self.integer()
        if self.peek() == ':':
            self.take(':')
            low = self.integer()
            self.take(']')
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        self.take(']')
        return [f'{name}[{high}]']

    def assign(self, module):
        self.take('assign')
        left = self.expression(module)
        self.take('=')
        right = self.expression(module)
        self.take(';')
        if len(left) != len(right):
            self.fail('an assign with sides of different widths')
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        line = self.line_of(self.tokens[self.index][2])
        cell = display(self.identifier())
        if self.peek() == '#':
            self.fail('parameters are not read')
        name = self.identifier()
        self.take('(')
        pins = {}
        while self.peek() != ')':
            if self.peek() != '.':
                self.fail('only named connections are read')
            self.take('.')
            pin = display(self.identifier())
            self.take('(')
            bits = [] if self.peek() == ')' else self.expression(module)
            self.take(')')
            if pin in pins:
                self.fail(f'pin {pin} is connected twice')
            pins[pin] = bits
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        module.instances.append(Instance(cell, name, pins, line))


def constant_bits(text, reader):
    width, _, rest = text.partition("'")
    base = rest.lstrip('sS')[0].lower()
    digits = rest.lstrip('sS')[1:].replace('_', '').lower()
    if base != 'b':
        if any(character in 'xz?' for character in digits):
            reader.fail('only binary constants may hold x or z')
        value = int(digits, {'h': 16, 'd': 10, 'o': 8}[base])
        size = int(width) if width else 32
        digits = format(value, f'0{size}b')
    size = int(width) if width else len(digits)
    digits = digits.rjust(size, '0')[-size:]
    return [f"1'b{digit.replace('?', 'z')}" for digit in digits]


def read_netlists(paths):
    modules = {}
    for path in paths:
        for module in Reader(path).modules():
            if module.name in modules:
                raise NetlistError(f'module {module.name} is in both {modules[module.name].path} and {path}')
            modules[module.name] = module
    return modules
