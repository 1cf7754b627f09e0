#!/usr/bin/env python3
# Scan shift check

import argparse
import fnmatch
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import liberty
import netlist


class ChainBreak(Exception):
    pass


class Scope:
    def __init__(self, module, prefix='', parent=None, instance=None):
        self.module = module
        self.prefix = prefix
        self.parent = parent
        self.instance = instance
        self.assigns = dict(module.assigns)
        self.inputs = set(module.port_bits('input'))

    def name(self, instance):
        return self.prefix + netlist.display(instance.name)


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.children = {}
        self.sources = {}

    def direction(self, instance, pin):
        if instance.cell in self.modules:
            return self.modules[instance.cell].directions.get(pin)
        cell = self.cells.get(instance.cell)
        return cell.pins.get(pin) if cell else None

    def child(self, scope, instance):
        key = (scope.prefix, instance.name)
        if key not in self.children:
            self.children[key] = Scope(self.modules[instance.cell], scope.name(instance) + '/', scope, instance)
        return self.children[key]

    def driver(self, scope, bit):
        """Return what drives a net bit: ('port',), ('constant',), ('alias', bit) or ('pin', instance, pin, position)."""
        if netlist.is_constant(bit):
            return ('constant',)
        if bit in scope.inputs:
            return ('port',)
        if bit in scope.assigns:
            return ('alias', scope.assigns[bit])
        drivers = []
        unknown = []
        for instance, pin, position in scope.module.connections().get(bit, []):
            direction = self.direction(instance, pin)
            if direction in ('output', 'inout'):
                drivers.append((instance, pin, position))
            elif direction is None:
                unknown.append(f'{instance.cell} {scope.name(instance)} pin {pin}')
        if len(drivers) > 1:
            names = ', '.join(f'{scope.name(instance)}/{pin}' for instance, pin, _ in drivers)
            raise ChainBreak(f'net {scope.prefix}{netlist.display(bit)} has several drivers: {names}')
        if drivers:
            return ('pin',) + drivers[0]
        if unknown:
            raise ChainBreak(f'net {scope.prefix}{netlist.display(bit)} touches pins of unknown direction: {unknown[0]}')
        raise ChainBreak(f'net {scope.prefix}{netlist.display(bit)} has no driver')

    def pin_bit(self, instance, pin, position=0):
        bits = instance.pins.get(pin)
        if not bits:
            raise ChainBreak(f'{instance.cell} {netlist.display(instance.name)} has nothing on pin {pin}')
        return bits[position]

    def port_of(self, module, pin, position):
        bits = module.bits(pin)
        return bits[position]

    def position_in(self, module, port_bit):
        for port in module.ports:
            bits = module.bits(port)
            if port_bit in bits:
                return port, bits.index(port_bit)
        raise ChainBreak(f'{port_bit} is no port of {module.name}')

    def trace(self, scope, bit, seen):
        """Walk back from a net bit to an input port of the scope, through scan flops and followers."""
        flops = []
        inversions = 0
        while True:
            found = self.driver(scope, bit)
            kind = found[0]
            if kind == 'port':
                return bit, flops[::-1], inversions
            if kind == 'constant':
                raise ChainBreak(f'the chain is tied to a constant at {scope.prefix}{netlist.display(bit)}')
            if kind == 'alias':
                bit = found[1]
                continue
            instance, pin, position = found[1:]
            if instance.cell in self.modules:
                child = self.child(scope, instance)
                if len(instance.pins[pin]) != len(child.module.bits(pin)):
                    raise ChainBreak(f'pin {pin} of {scope.name(instance)} is not connected at its full width')
                start, inner, inner_inversions = self.trace(child, self.port_of(child.module, pin, position), seen)
                flops.extend(inner[::-1])
                inversions += inner_inversions
                port, index = self.position_in(child.module, start)
                bit = self.pin_bit(instance, port, index)
                continue
            cell = self.cells.get(instance.cell)
            role = cell.follower() if cell else None
            if role:
                inversions += role == 'inverter'
                bit = self.pin_bit(instance, cell.inputs()[0])
                continue
            if cell and cell.sequential and not cell.clock_gate and 'SI' in cell.pins:
                name = scope.name(instance)
                if name in seen:
                    raise ChainBreak(f'the chain passes {name} twice')
                seen.add(name)
                if pin not in ('Q', 'QN'):
                    raise ChainBreak(f'the chain leaves {name} from pin {pin}')
                flops.append((scope, instance))
                inversions += pin == 'QN'
                bit = self.pin_bit(instance, 'SI')
                continue
            raise ChainBreak(f'the chain reaches {instance.cell} {scope.name(instance)} pin {pin}')

    def source(self, scope, bit, gates=False):
        """Follow a net through buffers and levels up to a top port; return (port, inversions) or (None, reason).

        With gates set, a clock gate is passed from its output to its clock input.
        """
        key = (scope.prefix, bit, gates)
        if key in self.sources:
            return self.sources[key]
        start = (scope, bit)
        inversions = 0
        result = None
        while result is None:
            try:
                found = self.driver(scope, bit)
            except ChainBreak as error:
                result = (None, str(error))
                break
            kind = found[0]
            if kind == 'port':
                if scope.parent is None:
                    result = (netlist.display(bit), inversions)
                    break
                port, index = self.position_in(scope.module, bit)
                bit = self.pin_bit(scope.instance, port, index)
                scope = scope.parent
            elif kind == 'alias':
                bit = found[1]
            elif kind == 'constant':
                result = (None, 'a constant')
            else:
                instance, pin, _ = found[1:]
                cell = self.cells.get(instance.cell)
                role = cell.follower() if cell else None
                if gates and cell and cell.clock_gate and 'CLK' in cell.pins:
                    bit = self.pin_bit(instance, 'CLK')
                    continue
                if not role:
                    result = (None, f'{instance.cell} {scope.name(instance)}')
                    break
                inversions += role == 'inverter'
                bit = self.pin_bit(instance, cell.inputs()[0])
        self.sources[(start[0].prefix, start[1], gates)] = result
        return result

    def registers(self, scope, found, problems):
        for instance in scope.module.instances:
            if instance.cell in self.modules:
                self.registers(self.child(scope, instance), found, problems)
                continue
            cell = self.cells.get(instance.cell)
            if cell is None:
                if any(instance.pins.values()):
                    problems.append(f'no Liberty view of {instance.cell} ({scope.name(instance)})')
                continue
            if cell.sequential and not cell.clock_gate:
                found.append((scope, instance, cell))


def chain_index(bit, port):
    match = re.fullmatch(re.escape(port) + r'\[(\d+)\]', bit)
    if match:
        return int(match.group(1))
    return 0 if bit == port else None


def flavour_models(model_dir, work):
    """Give the simulator the kit's cell models once for each threshold flavour."""
    # The kit ships RVT models alone, and the LVT and SLVT cells differ only in timing, so their
    # models are renamed copies. dff.v is left out because it defines three flops a second time.
    if not os.path.isdir(model_dir):
        raise ValueError(f'no cell model folder {model_dir}')
    names = sorted(name for name in os.listdir(model_dir) if name.endswith('.v') and name != 'dff.v')
    if not any(name.startswith('asap7sc7p5t_SEQ') for name in names):
        raise ValueError(f'no sequential cell models in {model_dir}')
    folder = os.path.join(work, 'cells')
    os.makedirs(folder, exist_ok=True)
    files = []
    for name in names:
        source = os.path.join(model_dir, name)
        files.append(source)
        with open(source) as handle:
            text = handle.read()
        for flavour in ('L', 'SL'):
            target = os.path.join(folder, name.replace('.v', f'_{flavour}.v'))
            with open(target, 'w') as handle:
                handle.write(re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{flavour}', text))
            files.append(target)
    return files


def write_harness(path, top, clocks, holds, scan_in, scan_out, width, cycles, period, stable, settle):
    half = period / 2
    lines = ['`timescale 1ns/1ps', '', 'module scan_shift_harness;', '',
             '  reg clock;', f'  reg [{width - 1}:0] scan_in_bits;', f'  wire [{width - 1}:0] scan_out_bits;',
             f'  reg [{width - 1}:0] stimulus [0:{cycles - 1}];', '  integer cycle;', '  integer response;',
             '  integer edges_checked;', '  integer unsettled;', '']

    # The mode ports start in functional mode and take their shift value settle ns before the
    # first edge, so that the harness can hold them to the multicycle of the shift constraints.
    start = max(settle, period)
    for name in stable:
        lines += [f'  reg mode_{name};', f'  realtime mode_{name}_changed;']
    lines.append('')
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        size = len(top.bits(port))
        name = netlist.display(port)
        if direction == 'inout':
            raise ValueError(f'inout port {name} is not driven by the harness')
        if name == scan_in:
            value = 'scan_in_bits'
        elif name == scan_out:
            value = 'scan_out_bits'
        elif direction == 'output':
            value = ''
        elif name in clocks:
            value = 'clock'
        elif name in stable:
            value = f'mode_{name}'
        elif name in holds:
            value = f"{{{size}{{1'b{holds[name]}}}}}"
        else:
            value = f"{{{size}{{1'b0}}}}"
        connections.append(f'    .{name} ({value})')
    lines.append(f'  {top.name} dut (')
    lines.append(',\n'.join(connections))
    lines.append('  );')
    lines += ['', '  // Check that each mode port has held its shift value for a shift period at every edge',
              '  initial edges_checked = 0;', '  initial unsettled = 0;']
    for name in stable:
        lines.append(f'  always @(mode_{name}) mode_{name}_changed = $realtime;')
    if stable:
        lines += ['', '  always @(posedge clock) begin', '    edges_checked = edges_checked + 1;']
        for name in stable:
            lines += [f"    if (mode_{name} !== 1'b{holds[name]} || $realtime - mode_{name}_changed < {period - 0.0005}) begin",
                      '      unsettled = unsettled + 1;',
                      '      if (unsettled <= 5)',
                      f'        $display("shift: ERROR {name} is %b at the edge at %0.3f ns, %0.3f ns after it changed, '
                      f'less than the {period} ns shift period", mode_{name}, $realtime, $realtime - mode_{name}_changed);',
                      '    end']
        lines.append('  end')

        # Leave functional mode settle ns before the first edge
        lines += ['', '  initial begin']
        lines += [f"    mode_{name} = 1'b{1 - int(holds[name])};" for name in stable]
        lines.append(f'    #{start + half - settle};')
        lines += [f"    mode_{name} = 1'b{holds[name]};" for name in stable]
        lines.append('  end')
    lines += ['',
              '  // Shift one stimulus word a cycle and record the outputs after each edge',
              '  initial begin',
              "    clock = 1'b0;",
              f"    scan_in_bits = {{{width}{{1'b0}}}};"]
    if stable:
        lines.append(f'    #{start};')
    lines += ['    $readmemb("stimulus.txt", stimulus);',
              '    response = $fopen("response.txt", "w");',
              f'    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin',
              '      scan_in_bits = stimulus[cycle];',
              f"      #{half} clock = 1'b1;",
              f"      #{half} clock = 1'b0;",
              '      $fdisplay(response, "%b", scan_out_bits);',
              '    end',
              '    $fclose(response);',
              '    $display("shift: mode ports checked at %0d edges, %0d unsettled", edges_checked, unsettled);',
              f'    $display("shift: {cycles} cycles simulated");',
              '    $finish;',
              '  end', '', 'endmodule', '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


def matching_delay(response, stimulus):
    """Find the shortest delay and inversion under which the response repeats the stimulus."""
    complement = stimulus.translate(str.maketrans('01', '10'))
    for delay in range(1, len(response) - 16):
        window = response[delay - 1:]
        if window == stimulus[:len(window)]:
            return delay, 0
        if window == complement[:len(window)]:
            return delay, 1
    return None


def main():
    parser = argparse.ArgumentParser(description='Shift a pseudo-random pattern through every scan chain of a netlist.')
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--cell-models', required=True, help='folder of the kit cell models (RVT)')
    parser.add_argument('--model', action='append', default=[], help='further simulation models, such as SRAMs')
    parser.add_argument('--chains', type=int, required=True, help='expected number of chains')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--clock', action='append', required=True)
    parser.add_argument('--hold', action='append', default=[], help='PORT=0 or PORT=1')
    parser.add_argument('--off-chain', action='append', default=[], help='CELL_PATTERN=COUNT of registers that must be off the chains')
    parser.add_argument('--spare', default=None,
                        help='instance name pattern of spare registers, whose clock and scan inputs are tied off')
    parser.add_argument('--spares-on-chain', type=int, default=0,
                        help='spare registers that a metal fix has joined to the chains')
    parser.add_argument('--chain', action='append', default=[], metavar='INDEX=LENGTH:inverting|not-inverting',
                        help='expected length and inversion of one chain')
    parser.add_argument('--period-ns', type=float, default=5.0)
    parser.add_argument('--stable', action='append', default=[],
                        help='held port that must keep its shift value for a shift period before every edge')
    parser.add_argument('--settle-ns', type=float, default=None,
                        help='time from the stable ports reaching their shift value to the first edge (default: one '
                             'shift period; shorter values are for the check\'s own tests)')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--work', required=True)
    parser.add_argument('--simulate', default=os.environ.get('CHECK_SIMULATE_GATES', ''))
    parser.add_argument('--timeout', type=int, default=900)
    parser.add_argument('--trace-only', action='store_true')
    args = parser.parse_args()

    started = time.time()
    failures = []
    os.makedirs(args.work, exist_ok=True)

    # Read the cells and the netlists
    print(f'shift: reading {len(args.liberty)} Liberty files')
    try:
        _, cells = liberty.read_libraries(args.liberty)
    except liberty.LibertyError as error:
        print(f'shift: FAIL {error}')
        return 1
    print(f'shift: reading {", ".join(args.netlist)}')
    try:
        modules = netlist.read_netlists(args.netlist)
    except netlist.NetlistError as error:
        print(f'shift: FAIL {error}')
        return 1
    if args.top not in modules:
        print(f'shift: FAIL no module {args.top} in the netlists')
        return 1
    top = modules[args.top]
    design = Design(modules, cells)
    root = Scope(top)

    # Read the expected shapes
    shapes = {}
    for entry in args.chain:
        found = re.fullmatch(r'(\d+)=(\d+):(inverting|not-inverting)', entry)
        if not found:
            print(f'shift: FAIL --chain takes INDEX=LENGTH:inverting or INDEX=LENGTH:not-inverting, not {entry}')
            return 1
        shapes[int(found.group(1))] = (int(found.group(2)), int(found.group(3) == 'inverting'))

    # Trace every chain back from its output
    outputs = [bit for bit in top.port_bits('output') if chain_index(bit, args.scan_out) is not None]
    if len(outputs) != args.chains:
        failures.append(f'{len(outputs)} chain outputs, {args.chains} expected')
    chains = {}
    seen = set()
    for bit in sorted(outputs, key=lambda item: chain_index(item, args.scan_out)):
        index = chain_index(bit, args.scan_out)
        try:
            start, flops, inversions = design.trace(root, bit, seen)
        except ChainBreak as error:
            failures.append(f'chain {index} is broken: {error}')
            print(f'shift: chain {index} broken: {error}')
            continue
        start_index = chain_index(start, args.scan_in)
        if start_index != index:
            failures.append(f'chain {index} starts at input {start}')
            print(f'shift: chain {index} starts at {start}')
            continue
        if not flops:
            failures.append(f'chain {index} holds no flop')
            continue
        chains[index] = (flops, inversions % 2)
        print(f'shift: chain {index}: {len(flops)} flops, {"inverting" if inversions % 2 else "not inverting"}')

    # Compare the chains that were given a shape
    for index, (length, inversion) in sorted(shapes.items()):
        wanted = f'{length} flops, {"inverting" if inversion else "not inverting"}'
        if index not in chains:
            failures.append(f'chain {index} should have {wanted}, and was not traced')
            continue
        flops, found = chains[index]
        if (len(flops), found) != (length, inversion):
            failures.append(f'chain {index} has {len(flops)} flops, {"inverting" if found else "not inverting"}; '
                            f'{wanted} expected')
        else:
            print(f'shift: chain {index} has the expected {wanted}')

    # Check the scan enable of every chained flop, and that no chain crosses a clock or a level
    wrong_enable = []
    for index, (flops, _) in chains.items():
        clocks = set()
        levels = set()
        for scope, instance in flops:
            try:
                clock = design.source(scope, design.pin_bit(instance, 'CLK'), gates=True)
            except ChainBreak as error:
                clock = (None, str(error))
            if clock[0] is None or clock[1] % 2:
                failures.append(f'chain {index}: the clock of {scope.name(instance)} comes from {clock[1] if clock[0] is None else "an inverter"}')
                break
            clocks.add(clock[0])
            levels.add(scope.prefix)
            try:
                enable = design.source(scope, design.pin_bit(instance, 'SE'))
            except ChainBreak as error:
                enable = (None, str(error))
            if enable[0] != args.scan_enable or enable[1] % 2:
                source = enable[1] if enable[0] is None else f'{enable[0]} through {enable[1]} inverters'
                wrong_enable.append(f'{scope.name(instance)} (SE from {source})')
        if len(clocks) > 1:
            failures.append(f'chain {index} is clocked from {", ".join(sorted(clocks))}')
        if len(levels) != 1:
            failures.append(f'chain {index} spans {len(levels)} levels')
        level = next(iter(levels)).rstrip('/') or top.name
        print(f'shift: chain {index} clocked by {", ".join(sorted(clocks))} in {level}')
    if wrong_enable:
        failures.append(f'{len(wrong_enable)} chained flops whose SE is not {args.scan_enable}: ' + ', '.join(wrong_enable[:10]))
    print(f'shift: scan enable and clock traced on {sum(len(flops) for flops, _ in chains.values())} flops, {len(wrong_enable)} enables wrong')

    # List the registers on no chain
    registers = []
    problems = []
    design.registers(root, registers, problems)
    failures.extend(problems)
    chained = set(scope.name(instance) for flops, _ in chains.values() for scope, instance in flops)
    allowed = {}
    for entry in args.off_chain:
        pattern, _, count = entry.partition('=')
        allowed[pattern] = int(count)
    off_chain = [(scope.name(instance), cell.name) for scope, instance, cell in registers if scope.name(instance) not in chained]
    places = {scope.name(instance): (scope, instance) for scope, instance, _ in registers}
    print(f'shift: {len(registers)} registers, {len(chained)} on chains, {len(off_chain)} on none')
    counts = dict.fromkeys(allowed, 0)
    unchained = []
    spares = 0
    on_chain = []
    if args.spare:
        for index, (flops, _) in sorted(chains.items()):
            for position, (scope, instance) in enumerate(flops, 1):
                if fnmatch.fnmatchcase(scope.name(instance), args.spare):
                    on_chain.append(scope.name(instance))
                    print(f'shift:   on chain {index}: {scope.name(instance)} ({instance.cell}, spare register in use, '
                          f'flop {position} of {len(flops)})')
    if len(on_chain) != args.spares_on_chain:
        failures.append(f'{len(on_chain)} spare registers on the chains, {args.spares_on_chain} expected')
    for name, cell in off_chain:
        if args.spare and fnmatch.fnmatchcase(name, args.spare):
            # A spare register that a fix has clocked must be on a chain, or scan is no longer full
            scope, instance = places[name]
            clock = design.source(scope, design.pin_bit(instance, 'CLK'), gates=True) if instance.pins.get('CLK') else (None,)
            if clock[0] is not None:
                print(f'shift:   off chain: {name} ({cell}, spare register clocked from {clock[0]})')
                unchained.append(f'spare register {name} ({cell}), clocked from {clock[0]}')
                continue
            print(f'shift:   off chain: {name} ({cell}, spare register: clock and scan inputs tied off)')
            spares += 1
            continue
        pattern = next((pattern for pattern in allowed if fnmatch.fnmatchcase(cell, pattern)), None)
        print(f'shift:   off chain: {name} ({cell}{", allowed" if pattern else ""})')
        if pattern is None:
            unchained.append(f'register {name} ({cell})')
        else:
            counts[pattern] += 1
    if args.spare:
        if args.spares_on_chain or on_chain:
            print(f'shift: {len(on_chain)} spare registers on the chains, {args.spares_on_chain} expected')
        print(f'shift: {spares} spare registers off the chains')
    if unchained:
        more = f' and {len(unchained) - 5} more listed above' if len(unchained) > 5 else ''
        failures.append(f'{len(unchained)} registers on no chain: ' + ', '.join(unchained[:5]) + more)
    for pattern, count in allowed.items():
        if counts[pattern] != count:
            failures.append(f'{counts[pattern]} registers of {pattern} are off the chains, {count} expected')

    if not chains:
        failures.append('no chain to shift')
    if args.trace_only or not chains:
        return finish(failures, started, 'trace only')

    # Write the stimulus, the harness and the file list
    width = len(top.bits(args.scan_in))
    for port in (args.scan_in, args.scan_out):
        high, low = top.ranges.get(port, (0, 0))
        if high - low + 1 != width or low != 0:
            failures.append(f'{port} must be declared [{width - 1}:0] like {args.scan_in}')
            return finish(failures, started)
    longest = max(len(flops) for flops, _ in chains.values())
    cycles = 2 * longest + 16
    generator = random.Random(args.seed)
    streams = [''.join(generator.choice('01') for _ in range(cycles)) for _ in range(width)]
    with open(os.path.join(args.work, 'stimulus.txt'), 'w') as handle:
        for cycle in range(cycles):
            handle.write(''.join(streams[index][cycle] for index in reversed(range(width))) + '\n')
    holds = {}
    for entry in args.hold:
        name, _, value = entry.partition('=')
        if value not in ('0', '1') or name not in [netlist.display(port) for port in top.ports]:
            failures.append(f'bad hold {entry}')
            return finish(failures, started)
        holds[name] = value
    for name in args.stable:
        if name not in holds or len(top.bits(name)) != 1:
            failures.append(f'stable port {name} must be a one-bit port with a hold')
            return finish(failures, started)
    settle = args.period_ns if args.settle_ns is None else args.settle_ns
    if not 0 <= settle <= 4 * args.period_ns:
        failures.append(f'settle time {settle} ns out of range')
        return finish(failures, started)
    for clock in args.clock:
        if clock not in top.directions:
            failures.append(f'no clock port {clock}')
            return finish(failures, started)
    harness = os.path.join(args.work, 'scan_shift_harness.v')
    try:
        write_harness(harness, top, set(args.clock), holds, args.scan_in, args.scan_out, width, cycles, args.period_ns,
                      args.stable, settle)
        models = flavour_models(args.cell_models, args.work)
    except (ValueError, OSError) as error:
        failures.append(str(error))
        return finish(failures, started)
    files = [os.path.abspath(path) for path in args.model + models + args.netlist]
    files.append(os.path.abspath(harness))
    file_list = os.path.abspath(os.path.join(args.work, 'files.f'))
    with open(file_list, 'w') as handle:
        handle.write('\n'.join(files) + '\n')

    # Simulate the shift
    if not args.simulate:
        failures.append('no simulator command (CHECK_SIMULATE_GATES or --simulate)')
        return finish(failures, started)
    response_path = os.path.join(args.work, 'response.txt')
    if os.path.exists(response_path):
        os.remove(response_path)
    command = shlex.split(args.simulate) + ['-f', file_list, '--top', 'scan_shift_harness']
    print(f'shift: simulating {cycles} cycles of {width} chains')
    log_path = os.path.join(args.work, 'simulation.log')
    simulated = time.time()
    try:
        with open(log_path, 'w') as log:
            result = subprocess.run(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        failures.append(f'the simulation took over {args.timeout} s')
        return finish(failures, started)
    except OSError as error:
        failures.append(f'the simulator did not start: {error}')
        return finish(failures, started)
    print(f'shift: simulation ended with {result.returncode} after {time.time() - simulated:.0f} s, log {log_path}')
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0 or f'shift: {cycles} cycles simulated' not in text:
        tail = text.strip().splitlines()[-5:]
        failures.append('the simulation did not finish: ' + ' | '.join(tail))
        return finish(failures, started)

    # Read the harness's check of the mode ports
    if args.stable:
        settled = re.search(r'shift: mode ports checked at (\d+) edges, (\d+) unsettled', text)
        if not settled or int(settled.group(1)) != cycles:
            failures.append(f'the mode ports were not checked at all {cycles} edges')
        elif int(settled.group(2)):
            errors = re.findall(r'shift: ERROR (.*)', text)
            failures.append(f'{settled.group(2)} edges with a mode port unsettled, first: {errors[0] if errors else "not printed"}')
        else:
            print(f'shift: {", ".join(args.stable)} settled a shift period before all {cycles} edges ({settle} ns before the first)')

    # Compare every chain's output with its input, delayed by its length
    with open(response_path) as handle:
        rows = [line.strip().lower() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != width for row in rows):
        failures.append(f'the response has {len(rows)} rows, {cycles} expected')
        return finish(failures, started, 'traced and shifted')
    for index in range(width):
        response = ''.join(row[width - 1 - index] for row in rows)
        stimulus = streams[index]
        if index not in chains:
            found = matching_delay(response, stimulus)
            if found:
                print(f'shift: chain {index} shifts as {found[0]} flops in simulation')
            continue
        flops, inversion = chains[index]
        length = len(flops)
        expected = stimulus[:cycles - length + 1]
        if inversion:
            expected = expected.translate(str.maketrans('01', '10'))
        observed = response[length - 1:]
        if observed == expected:
            print(f'shift: chain {index} passes {len(expected)} bits after {length} cycles')
            continue
        wrong = [cycle for cycle, (seen_bit, wanted) in enumerate(zip(observed, expected)) if seen_bit != wanted]
        unknown = sum(1 for bit in observed if bit not in '01')
        message = f'chain {index}: {len(wrong)} of {len(expected)} bits wrong from cycle {wrong[0] + length - 1}, {unknown} unknown'
        found = matching_delay(response, stimulus)
        if found:
            message += f'; it shifts as {found[0]} flops{" inverting" if found[1] else ""}, the netlist has {length}'
        failures.append(message)
        print(f'shift: {message}')
    return finish(failures, started, 'traced and shifted')


def finish(failures, started, stage=''):
    elapsed = time.time() - started
    if failures:
        for failure in failures:
            print(f'shift: FAIL {failure}')
        print(f'SCAN FAIL ({len(failures)} faults, {elapsed:.0f} s)')
        return 1
    print(f'SCAN PASS ({stage}, {elapsed:.0f} s)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
