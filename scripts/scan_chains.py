#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py : scan chain tracing and shift bench generation
# ----------------------------------------------------------------------------

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r'^SDFHx\d+_ASAP7_75t_(L|R|SL)$')
PLAIN_FLOP = re.compile(r'^DFFHQNx\d+_ASAP7_75t_(L|R|SL)$')
CLOCK_GATE = re.compile(r'^ICGx\w+_ASAP7_75t_(L|R|SL)$')
BUFFER = re.compile(r'^(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|R|SL)$')
INVERTER = re.compile(r'^(INVx\w+|INVxp\d+|CKINVDCx\w+)_ASAP7_75t_(L|R|SL)$')
TIE = {'TIEHIx1': 1, 'TIELOx1': 0}
LOW = "1'b0"


class TraceError(Exception):
    pass


# ============================================================================
# Verilog netlist reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise TraceError(f'unparsed text at offset {position}: {text[position:position + 40]!r}')
        kind = match.lastgroup
        if kind != 'space':
            value = match.group()
            # An escaped name keeps its backslash, so that \a[0] and bit 0 of a stay apart
            if kind == 'escaped' and re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', value[1:]):
                value = value[1:]
                kind = 'name'
            tokens.append((kind, value, match.start(), match.end()))
        position = match.end()
    return tokens


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip('sS')
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0].lower()]
    digits = value[1:].replace('_', '')
    if re.search(r'[xXzZ]', digits):
        raise TraceError(f'constant {text} holds x or z')
    number = int(digits, base)
    width = int(size) if size else 32
    return [f"1'b{(number >> index) & 1}" for index in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.assign_statements = []
        self.text = ''

    def bits(self, name):
        """Bits of a declared name, most significant first"""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        return [name]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}
        self.span = None


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ('end', '', len(self.text), len(self.text))

    def take(self, value=None):
        token = self.peek()
        if token[0] == 'end':
            raise TraceError('unexpected end of netlist')
        if value is not None and token[1] != value:
            line = self.text.count('\n', 0, token[2]) + 1
            raise TraceError(f'line {line}: expected {value!r}, found {token[1]!r}')
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token[0] not in ('name', 'escaped'):
            line = self.text.count('\n', 0, token[2]) + 1
            raise TraceError(f'line {line}: expected a name, found {token[1]!r}')
        return token[1]

    def range(self):
        self.take('[')
        high = int(self.take()[1])
        self.take(':')
        low = int(self.take()[1])
        self.take(']')
        return high, low

    def modules(self):
        found = {}
        while self.peek()[0] != 'end':
            token = self.take()
            if token[1] != 'module':
                line = self.text.count('\n', 0, token[2]) + 1
                raise TraceError(f'line {line}: unexpected {token[1]!r} outside a module')
            start = token[2]
            module = self.module()
            module.text = self.text
            module.span = (start, self.tokens[self.index - 1][3])
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == '(':
            self.take('(')
            while self.peek()[1] != ')':
                module.ports.append(self.identifier())
                if self.peek()[1] == ',':
                    self.take(',')
            self.take(')')
        self.take(';')
        while True:
            keyword = self.peek()[1]
            if keyword == 'endmodule':
                self.take()
                return module
            if keyword in ('input', 'output', 'inout', 'wire'):
                self.declaration(module)
            elif keyword == 'assign':
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()[1]
        bounds = self.range() if self.peek()[1] == '[' else None
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if kind != 'wire':
                module.directions[name] = kind
            if self.take()[1] == ';':
                return

    def assign(self, module):
        start = self.take('assign')[2]
        left = self.expression(module)
        self.take('=')
        right = self.expression(module)
        end = self.take(';')[3]
        if len(left) != len(right):
            raise TraceError(f'assign of {len(right)} bits to {len(left)} bits')
        module.assigns.extend(zip(left, right))
        module.assign_statements.append((start, end, left))

    def instance(self, module):
        statement_start = self.peek()[2]
        instance = Instance(self.identifier(), None)
        if self.peek()[1] == '#':
            raise TraceError(f'parameters on an instance of {instance.master} are not expected in a gate netlist')
        instance.name = self.identifier()
        self.take('(')
        while self.peek()[1] != ')':
            self.take('.')
            pin = self.identifier()
            self.take('(')
            start = self.peek()[2]
            bits = [] if self.peek()[1] == ')' else self.expression(module)
            end = self.peek()[2]
            self.take(')')
            instance.pins[pin] = bits
            instance.spans[pin] = (start, end)
            if self.peek()[1] == ',':
                self.take(',')
        self.take(')')
        instance.span = (statement_start, self.take(';')[3])
        if instance.name in module.instances:
            raise TraceError(f'instance {instance.name} appears twice in {module.name}')
        module.instances[instance.name] = instance

    def expression(self, module):
        """Bits of a net expression, most significant first"""
        token = self.peek()
        if token[1] == '{':
            self.take('{')
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == '}':
                    return bits
        if token[0] == 'constant':
            self.take()
            return constant_bits(token[1])
        name = self.identifier()
        if self.peek()[1] == '[':
            self.take('[')
            high = int(self.take()[1])
            if self.peek()[1] == ':':
                self.take(':')
                low = int(self.take()[1])
                self.take(']')
                step = -1 if high >= low else 1
                return [f'{name}[{index}]' for index in range(high, low + step, step)]
            self.take(']')
            return [f'{name}[{high}]']
        return module.bits(name)


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(text).modules()


# ============================================================================
# Pin directions of cells, macros and blocks
# ============================================================================

PORT_DECLARATION = re.compile(
    r'\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?'
    r'((?!(?:input|output|inout)\b)[A-Za-z_][\w$]*(?:\s*,\s*(?!(?:input|output|inout)\b)[A-Za-z_][\w$]*)*)')
MODULE_HEADER = re.compile(r'^\s*module\s+([A-Za-z_][\w$]*)', re.MULTILINE)


def read_pin_library(paths):
    """Direction and width of every pin of every module in the model files"""
    library = {}
    for path in paths:
        text = Path(path).read_text()
        headers = list(MODULE_HEADER.finditer(text))
        for number, header in enumerate(headers):
            end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
            body = text[header.end():end]
            pins = {}
            for match in PORT_DECLARATION.finditer(body):
                direction, high, low, names = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                bounds = (int(high), int(low)) if high is not None else None
                for name in re.split(r'\s*,\s*', names.strip()):
                    if name in ('logic', 'wire', 'reg'):
                        continue
                    pins[name] = (direction, width, bounds)
            library[header.group(1)] = pins
    return library


def block_pins(module):
    pins = {}
    for name, direction in module.directions.items():
        bounds = module.ranges.get(name)
        width = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
        pins[name] = (direction, width, bounds)
    return pins


def pin_bit_names(pin, entry):
    """Names of the bits of a pin, most significant first"""
    direction, width, bounds = entry
    if bounds is None:
        return [pin]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f'{pin}[{index}]' for index in range(high, low + step, step)]


# ============================================================================
# Connectivity of one module
# ============================================================================

class Design:
    """Net drivers and instance inputs of one module"""

    def __init__(self, module, library):
        self.module = module
        self.driver = {}
        self.input_pins = {}
        self.problems = []

        for name, direction in module.directions.items():
            if direction == 'input':
                for bit in module.bits(name):
                    self.driver[bit] = ('port', bit)

        for left, right in module.assigns:
            self.driver[left] = ('assign', right)
        self.assign_of = {}
        for number, (start, end, left) in enumerate(module.assign_statements):
            for bit in left:
                self.assign_of[bit] = number

        for instance in module.instances.values():
            pins = library.get(instance.master)
            if pins is None:
                self.problems.append(f'no model for {instance.master} ({instance.name})')
                continue
            connections = {}
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    self.problems.append(f'{instance.master} has no pin {pin} ({instance.name})')
                    continue
                names = pin_bit_names(pin, pins[pin])
                if bits and len(bits) != len(names):
                    self.problems.append(f'{instance.name}/{pin} connects {len(bits)} bits to {len(names)}')
                    continue
                for pin_bit, net in zip(names, bits):
                    connections[pin_bit] = net
                    if pins[pin][0] == 'output':
                        if net.startswith("1'b"):
                            continue
                        if net in self.driver:
                            self.problems.append(f'net {net} has two drivers')
                        self.driver[net] = ('cell', instance.name, pin_bit)
            self.input_pins[instance.name] = connections

    def pin_net(self, instance, pin):
        return self.input_pins[instance].get(pin)

    def trace_back(self, net, through_clock_gates=False):
        """Walk from a net back through buffers and inverters to its source.

        Returns (kind, detail, inversions): kind is port, constant, cell or
        open, detail is the port bit, constant value or (instance, pin)."""
        inversions = 0
        for _ in range(100000):
            if net is None:
                return ('open', None, inversions)
            if net.startswith("1'b"):
                return ('constant', int(net[-1]), inversions)
            source = self.driver.get(net)
            if source is None:
                return ('open', net, inversions)
            if source[0] == 'port':
                return ('port', source[1], inversions)
            if source[0] == 'assign':
                net = source[1]
                continue
            instance = self.module.instances[source[1]]
            master = instance.master
            if BUFFER.match(master):
                net = self.pin_net(instance.name, 'A')
                continue
            if INVERTER.match(master):
                inversions += 1
                net = self.pin_net(instance.name, 'A')
                continue
            if through_clock_gates and CLOCK_GATE.match(master):
                net = self.pin_net(instance.name, 'CLK')
                continue
            tie = TIE.get(master.split('_ASAP7')[0])
            if tie is not None:
                return ('constant', tie, inversions)
            return ('cell', (instance.name, source[2]), inversions)
        raise TraceError(f'loop of buffers behind {net}')


# ============================================================================
# Chain tracing
# ============================================================================

def enabled_in_shift(design, net):
    kind, detail, inversions = design.trace_back(net)
    return kind == 'port' and detail == 'scan_en' and inversions % 2 == 0


class Tracer:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = dict(library)
        for name, module in modules.items():
            self.library[name] = block_pins(module)
        self.designs = {}
        self.memo = {}

    def design(self, name):
        if name not in self.designs:
            self.designs[name] = Design(self.modules[name], self.library)
        return self.designs[name]

    def chain(self, module_name, out_bit):
        """Trace a scan output port bit back to an input port bit.

        Returns dict with start, length, parity, flops (own flops of this
        module, from the input side), blocks crossed and clock sources."""
        key = (module_name, out_bit)
        if key in self.memo:
            return self.memo[key]
        design = self.design(module_name)
        module = design.module
        flops = []
        crossings = []
        clocks = set()
        enables = {'scan_en': 0, 'other': []}
        length = 0
        parity = 0
        net = out_bit
        seen = set()
        while True:
            kind, detail, inversions = design.trace_back(net)
            parity ^= inversions & 1
            if kind == 'port':
                start = detail
                break
            if kind != 'cell':
                raise TraceError(f'{module_name}: chain to {out_bit} ends at '
                                 f'{"a constant" if kind == "constant" else "an undriven net " + str(detail)}'
                                 f' after {length} flops')
            name, pin = detail
            if name in seen:
                raise TraceError(f'{module_name}: chain to {out_bit} loops at {name}')
            seen.add(name)
            instance = module.instances[name]
            if SCAN_FLOP.match(instance.master) and pin == 'QN':
                flops.append(name)
                length += 1
                parity ^= 1
                clock = design.trace_back(design.pin_net(name, 'CLK'), through_clock_gates=True)
                clocks.add(self.clock_label(clock))
                if enabled_in_shift(design, design.pin_net(name, 'SE')):
                    enables['scan_en'] += 1
                else:
                    enables['other'].append(name)
                net = design.pin_net(name, 'SI')
                continue
            if instance.master in self.modules:
                inner = self.chain(instance.master, pin)
                length += inner['length']
                parity ^= inner['parity']
                crossings.append({'instance': name, 'out': pin, 'in': inner['start'],
                                  'length': inner['length']})
                for clock in inner['clocks']:
                    clocks.add(self.outer_clock(design, name, clock))
                enables['scan_en'] += inner['enables']['scan_en']
                enables['other'].extend(f'{name}/{flop}' for flop in inner['enables']['other'])
                net = design.pin_net(name, inner['start'])
                continue
            raise TraceError(f'{module_name}: chain to {out_bit} meets {instance.master} '
                             f'{name}/{pin} after {length} flops')
        flops.reverse()
        result = {'start': start, 'length': length, 'parity': parity, 'flops': flops,
                  'crossings': list(reversed(crossings)), 'clocks': sorted(clocks),
                  'enables': enables}
        self.memo[key] = result
        return result

    @staticmethod
    def clock_label(trace):
        kind, detail, inversions = trace
        if kind == 'port':
            return detail + ('~' if inversions % 2 else '')
        return f'{kind}:{detail}'

    def outer_clock(self, design, instance, label):
        if label.startswith(('cell:', 'open:', 'constant:')):
            return f'{instance}/{label}'
        inverted = label.endswith('~')
        port = label.rstrip('~')
        outer = design.trace_back(design.pin_net(instance, port), through_clock_gates=True)
        if inverted:
            outer = (outer[0], outer[1], outer[2] + 1)
        return self.clock_label(outer)

    def clock_gates(self, module_name):
        """Clock gates of a module by the source of their SE pin"""
        design = self.design(module_name)
        groups = {}
        for instance in design.module.instances.values():
            if not CLOCK_GATE.match(instance.master):
                continue
            kind, detail, inversions = design.trace_back(design.pin_net(instance.name, 'SE'))
            if kind == 'port' and detail == 'scan_en' and inversions % 2 == 0:
                label = 'scan_en'
            elif kind == 'constant':
                label = f'tied {detail ^ (inversions & 1)}'
            elif kind == 'port':
                label = f'port {detail}' + (' inverted' if inversions % 2 else '')
            else:
                label = f'{kind} {detail}'
            groups.setdefault(label, []).append(instance.name)
        return groups

    def flop_counts(self, module_name):
        module = self.design(module_name).module
        scan = [name for name, instance in module.instances.items() if SCAN_FLOP.match(instance.master)]
        plain = [name for name, instance in module.instances.items() if PLAIN_FLOP.match(instance.master)]
        return scan, plain


# ============================================================================
# Shift cone
# ============================================================================

class ShiftCone:
    """Cells that can reach a scan output while scan_en is 1.

    A scan flop whose SE is on scan_en through buffers takes SI whatever D
    is, and a clock gate with SE on scan_en passes its clock whatever ENA
    is, so the logic behind those D and ENA pins is left out of the shift
    simulation and the pins are tied low. Every other pin is followed."""

    def __init__(self, tracer, level):
        self.tracer = tracer
        self.level = level
        self.outputs = {level: {bit for name in tracer.modules[level].ports if name == 'scan_out'
                                for bit in tracer.modules[level].bits(name)}}
        self.inputs = {}
        self.cells = {}
        self.assigns = {}
        self.cuts = {}
        self.problems = []
        for _ in range(10):
            before = self.signature()
            for name in list(self.outputs):
                self.cone(name)
            if self.signature() == before:
                break
        else:
            raise TraceError('the shift cone does not settle across the hierarchy')
        self.check_block_enables()

    def signature(self):
        return (tuple(sorted((name, len(bits)) for name, bits in self.outputs.items())),
                tuple(sorted((name, len(bits)) for name, bits in self.inputs.items())))

    def cone(self, name):
        design = self.tracer.design(name)
        module = design.module
        modules = self.tracer.modules
        cells = set()
        assigns = set()
        cuts = []
        inputs = set()
        blocks = set()
        work = list(self.outputs[name])
        seen = set()
        while work:
            net = work.pop()
            if net in seen or net is None or net.startswith("1'b"):
                continue
            seen.add(net)
            source = design.driver.get(net)
            if source is None:
                continue
            if source[0] == 'port':
                inputs.add(source[1])
                continue
            if source[0] == 'assign':
                assigns.add(design.assign_of[net])
                work.append(source[1])
                continue
            instance = module.instances[source[1]]
            master = instance.master
            if master in modules:
                self.outputs.setdefault(master, set()).add(source[2])
                if instance.name not in blocks:
                    blocks.add(instance.name)
                    cells.add(instance.name)
                for bit in self.inputs.get(master, ()):
                    work.append(design.input_pins[instance.name].get(bit))
                continue
            if instance.name in cells:
                continue
            cells.add(instance.name)
            skip = set()
            if SCAN_FLOP.match(master) and enabled_in_shift(design, design.pin_net(instance.name, 'SE')):
                skip.add('D')
            if CLOCK_GATE.match(master) and enabled_in_shift(design, design.pin_net(instance.name, 'SE')):
                skip.add('ENA')
            for pin in skip:
                if pin in instance.spans:
                    cuts.append((instance.name, pin))
            pins = self.tracer.library[master]
            for pin, entry in pins.items():
                if entry[0] != 'input' or pin in skip:
                    continue
                for bit in pin_bit_names(pin, entry):
                    work.append(design.input_pins[instance.name].get(bit))
        self.cells[name] = cells
        self.assigns[name] = assigns
        self.cuts[name] = cuts
        self.inputs[name] = inputs

    def check_block_enables(self):
        """A block's cut holds only if its scan_en pin follows scan_en"""
        for name, cells in self.cells.items():
            design = self.tracer.design(name)
            for instance_name in cells:
                instance = design.module.instances[instance_name]
                if instance.master not in self.tracer.modules:
                    continue
                if not enabled_in_shift(design, design.pin_net(instance_name, 'scan_en')):
                    self.problems.append(f'{name}: scan_en of {instance_name} does not follow scan_en')

    def netlist(self):
        """The kept cells of every module, as Verilog"""
        text = []
        for name in sorted(self.cells, key=lambda module: module == self.level):
            module = self.tracer.modules[name]
            start, end = module.span
            edits = []
            for instance in module.instances.values():
                if instance.name not in self.cells[name]:
                    edits.append((instance.span[0], instance.span[1], ''))
            for number, (first, last, left) in enumerate(module.assign_statements):
                if number not in self.assigns[name]:
                    edits.append((first, last, ''))
            for instance_name, pin in self.cuts[name]:
                first, last = module.instances[instance_name].spans[pin]
                edits.append((first, last, LOW))
            edits.sort()
            pieces = []
            position = start
            for first, last, replacement in edits:
                pieces.append(module.text[position:first])
                pieces.append(replacement)
                position = last
            pieces.append(module.text[position:end])
            body = ''.join(pieces)
            text.append(re.sub(r'\n[ \t]*\n(?:[ \t]*\n)+', '\n\n', body))
        return '\n\n'.join(text) + '\n'

    def summary(self):
        return {name: {'cells': len(cells), 'of': len(self.tracer.modules[name].instances),
                       'cut': len(self.cuts[name])}
                for name, cells in self.cells.items()}


# ============================================================================
# Netlist edits of the failure cases
# ============================================================================

def read_case(path):
    edits = []
    expect = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == 'expect':
            expect.update(words[1:])
        elif words[0] in ('swap-si', 'bypass', 'connect'):
            edits.append((number, words))
        else:
            raise TraceError(f'{path}:{number}: unknown edit {words[0]}')
    if not edits or not expect:
        raise TraceError(f'{path}: a case needs at least one edit and one expect line')
    unknown = expect - {'structure', 'simulation'}
    if unknown:
        raise TraceError(f'{path}: unknown expectation {" ".join(sorted(unknown))}')
    return edits, expect


def apply_case(path, netlist_path, level, output_path, library):
    """Write the level's netlist with the case's edits applied"""
    edits, expect = read_case(path)
    text = Path(netlist_path).read_text()
    modules = Parser(text).modules()
    if level not in modules:
        raise TraceError(f'{netlist_path} holds no module {level}')
    module = modules[level]
    tracer = Tracer(modules, library)
    replacements = []

    def flop_at(out_bit, position):
        flops = tracer.chain(level, out_bit)['flops']
        index = int(position) - 1
        if not 0 <= index < len(flops):
            raise TraceError(f'{path}: {out_bit} has no own flop {position} (it has {len(flops)})')
        return module.instances[flops[index]]

    def replace(instance, pin, expression):
        if pin not in instance.spans:
            raise TraceError(f'{path}: {instance.name} has no connection on {pin}')
        start, end = instance.spans[pin]
        replacements.append((start, end, expression))

    for number, words in edits:
        if words[0] == 'swap-si' and len(words) == 5:
            first = flop_at(words[1], words[2])
            second = flop_at(words[3], words[4])
            first_span = instance_text(text, first, 'SI')
            second_span = instance_text(text, second, 'SI')
            replace(first, 'SI', second_span)
            replace(second, 'SI', first_span)
        elif words[0] == 'bypass' and len(words) == 3:
            skipped = flop_at(words[1], words[2])
            following = flop_at(words[1], int(words[2]) + 1)
            replace(following, 'SI', instance_text(text, skipped, 'SI'))
        elif words[0] == 'connect' and len(words) == 4:
            name = words[1]
            if name not in module.instances:
                raise TraceError(f'{path}:{number}: no instance {name} in {level}')
            replace(module.instances[name], words[2], words[3])
        else:
            raise TraceError(f'{path}:{number}: malformed edit: {" ".join(words)}')

    replacements.sort(reverse=True)
    for start, end, expression in replacements:
        text = text[:start] + expression + text[end:]
    Path(output_path).write_text(text)
    return expect


def instance_text(text, instance, pin):
    start, end = instance.spans[pin]
    return text[start:end]


# ============================================================================
# Shift bench
# ============================================================================

def bench_include(top, ports, chains, clocks, resets, cycles):
    """Chain table, port signals and the netlist instance for tests/scan/scan_shift_tb.sv"""
    count = len(chains)
    lines = [f'localparam int CHAINS = {count};',
             f'localparam int CYCLES = {cycles};',
             'localparam int LENGTH [CHAINS] = \'{' + ', '.join(str(chain['length']) for chain in chains) + '};',
             'localparam bit PARITY [CHAINS] = \'{' + ', '.join(str(chain['parity']) for chain in chains) + '};',
             '',
             'logic [CHAINS-1:0] chain_in;',
             'wire  [CHAINS-1:0] chain_out;',
             '']
    for name, (direction, width, bounds) in sorted(ports.items()):
        vector = f'[{bounds[0]}:{bounds[1]}] ' if bounds else ''
        kind = 'logic' if direction == 'input' else 'wire '
        lines.append(f'{kind} {vector}port_{name};')
    lines.append('')
    lines.append(f'{top} dut (')
    lines.append(',\n'.join(f'    .{name}(port_{name})' for name in sorted(ports)))
    lines.append(');')
    lines.append('')

    driven = {}
    for index, chain in enumerate(chains):
        driven[chain['in_port']] = f'chain_in[{index}]'
        lines.append(f'assign chain_out[{index}] = port_{chain["out_port"]};')
    for name, (direction, width, bounds) in sorted(ports.items()):
        if direction != 'input':
            continue
        if name in clocks:
            lines.append(f'assign port_{name} = clock;')
        elif name == 'scan_en':
            lines.append(f'assign port_{name} = shift_enable;')
        elif name == 'scan_in':
            for bit in pin_bit_names(name, (direction, width, bounds)):
                lines.append(f'assign port_{bit} = {driven.get(bit, LOW)};')
        else:
            lines.append(f'assign port_{name} = \'{1 if name in resets else 0};')
    return '\n'.join(lines) + '\n'


# ============================================================================
# Cell models
# ============================================================================

def liberty_expression(text):
    """A Liberty function as a Verilog expression"""
    if re.search(r"[^A-Za-z0-9_!*+|&^() ]", text) or re.search(r'[\w)]\s+[\w(!]', text):
        raise TraceError(f'Liberty function {text!r} is not in the expected form')
    return text.replace('!', '~').replace('*', '&').replace('+', '|')


def read_flops(paths):
    """Edge-triggered cells of the Liberty files: pins, state and next state"""
    flops = {}
    for path in paths:
        cell = None
        group = None
        opener = gzip.open if str(path).endswith('.gz') else open
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)', line)
                if match:
                    kind, name = match.groups()
                    name = name.strip().strip('"')
                    if kind == 'cell':
                        cell = {'pins': {}, 'ff': None, 'other': False}
                        flops[name] = cell
                    elif kind == 'pin' and cell is not None:
                        group = cell['pins'].setdefault(name, {})
                    elif kind == 'ff' and cell is not None:
                        states = [state.strip() for state in name.split(',')]
                        group = cell['ff'] = {'states': states}
                    elif cell is not None:
                        cell['other'] = True
                        group = None
                    continue
                match = re.match(r'\s*(direction|function|clocked_on|next_state|clear|preset)\s*:\s*"?([^";]*)"?\s*;', line)
                if match and group is not None:
                    group.setdefault(match.group(1), match.group(2).strip())
    return {name: cell for name, cell in flops.items()
            if cell['ff'] and not cell['other'] and 'clear' not in cell['ff'] and 'preset' not in cell['ff']}


def flop_model(name, cell):
    """One always block for the state and one assign for each output"""
    states = cell['ff']['states']
    clock = cell['ff']['clocked_on']
    edge = 'negedge' if clock.startswith('!') else 'posedge'
    lines = [f'module {name} (']
    ports = []
    for pin, attributes in cell['pins'].items():
        direction = attributes.get('direction')
        if direction in ('input', 'output'):
            ports.append(f'    {direction} {pin}')
    lines.append(',\n'.join(ports))
    lines.append(');')
    lines.append(f'    reg {states[0]};')
    lines.append(f'    wire {states[1]} = ~{states[0]};')
    lines.append(f'    always @({edge} {clock.lstrip("!")}) {states[0]} <= '
                 f'{liberty_expression(cell["ff"]["next_state"])};')
    for pin, attributes in cell['pins'].items():
        if attributes.get('direction') == 'output':
            lines.append(f'    assign {pin} = {liberty_expression(attributes["function"])};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def command_models(arguments):
    """Cell models: Yosys's Liberty models with the flops and clock gates replaced"""
    flops = read_flops(arguments.liberty)
    text = Path(arguments.cells).read_text()
    kept = []
    gates = set()
    for body in re.split(r'(?m)^(?=module )', text):
        match = re.match(r'module\s+(\S+?)\s*\(', body)
        if match and (match.group(1) in flops or CLOCK_GATE.match(match.group(1))):
            continue
        kept.append(body)
    for path in arguments.liberty:
        opener = gzip.open if str(path).endswith('.gz') else open
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(ICGx\w+_ASAP7_75t_\w+?)"?\s*\)', line)
                if match:
                    gates.add(match.group(1))
    models = ''.join(kept)
    models += '\n' + '\n'.join(flop_model(name, cell) for name, cell in sorted(flops.items()))
    models += '\n' + clock_gate_models(gates)
    Path(arguments.output).write_text(models)
    print(f'{len(flops)} flops and {len(gates)} clock gates modelled from Liberty')
    return 0


def clock_gate_models(names):
    """Clock gate models: the latch is open while CLK is low and holds ENA | SE"""
    text = []
    for name in sorted(names):
        text.append(f'module {name} (input CLK, input ENA, input SE, output GCLK);\n'
                    '    reg enable_latched;\n'
                    '    always @* if (!CLK) enable_latched = ENA | SE;\n'
                    '    assign GCLK = CLK & enable_latched;\n'
                    'endmodule\n')
    return '\n'.join(text)


# ============================================================================
# Commands
# ============================================================================

def port_index(bit):
    match = re.fullmatch(r'(\w+)\[(\d+)\]', bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def command_trace(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    library = read_pin_library(arguments.models)
    modules = {}
    for path in arguments.netlists:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise TraceError(f'module {name} is defined twice')
            modules[name] = module
    if arguments.level not in modules:
        raise TraceError(f'no module {arguments.level} in the netlists')

    missing = {instance.master for module in modules.values() for instance in module.instances.values()
               if instance.master not in library and instance.master not in modules}

    tracer = Tracer(modules, library)
    top = modules[arguments.level]
    problems = [f'no model for {name}' for name in sorted(missing)]
    for name in modules:
        problems.extend(f'{name}: {problem}' for problem in tracer.design(name).problems
                        if not problem.startswith('no model'))

    # Every scan output bit is the end of one chain
    chains = []
    outputs = [bit for name in top.ports if name == 'scan_out' for bit in top.bits(name)]
    if not outputs:
        problems.append(f'{arguments.level} has no scan_out port')
    for out_bit in sorted(outputs, key=lambda bit: port_index(bit)[1]):
        in_bit = out_bit.replace('scan_out', 'scan_in')
        chain = {'name': out_bit, 'in_port': in_bit, 'out_port': out_bit, 'problems': []}
        try:
            result = tracer.chain(arguments.level, out_bit)
        except TraceError as error:
            chain['problems'].append(str(error))
            chain['length'] = None
            chains.append(chain)
            continue
        chain.update(length=result['length'], parity=result['parity'], start=result['start'],
                     own=len(result['flops']), clocks=result['clocks'],
                     crossings=result['crossings'], enables=result['enables']['scan_en'],
                     other_enables=result['enables']['other'])
        if result['start'] != in_bit:
            chain['problems'].append(f'starts at {result["start"]}, not at {in_bit}')
        if result['length'] == 0:
            chain['problems'].append('holds no flop')
        if len(result['clocks']) != 1 or result['clocks'][0].endswith('~') or ':' in result['clocks'][0]:
            chain['problems'].append(f'clocked by {", ".join(result["clocks"])}')
        if result['enables']['other']:
            shown = ', '.join(result['enables']['other'][:4])
            chain['problems'].append(f'{len(result["enables"]["other"])} flops with SE not on scan_en ({shown})')
        chains.append(chain)

    # Every scan flop of every module sits on exactly one chain
    coverage = {}
    for name in modules:
        scan, plain = tracer.flop_counts(name)
        owners = {}
        for (module_name, out_bit), result in tracer.memo.items():
            if module_name != name:
                continue
            for flop in result['flops']:
                owners.setdefault(flop, []).append(out_bit)
        off_chain = sorted(set(scan) - set(owners))
        shared = sorted(flop for flop, bits in owners.items() if len(bits) > 1)
        coverage[name] = {'scan': len(scan), 'plain': len(plain), 'off_chain': off_chain[:20],
                          'off_chain_count': len(off_chain), 'shared': shared[:20]}
        if off_chain:
            problems.append(f'{name}: {len(off_chain)} scan flops on no chain ({", ".join(off_chain[:4])})')
        if shared:
            problems.append(f'{name}: {len(shared)} scan flops on more than one chain')

    gates = {name: tracer.clock_gates(name) for name in modules}

    cone = ShiftCone(tracer, arguments.level)
    problems.extend(cone.problems)
    (out / 'shift_netlist.v').write_text(cone.netlist())

    # Every traced chain is simulated, the others fail on the trace alone
    traced = [chain for chain in chains if chain['length']]
    for index, chain in enumerate(traced):
        chain['bench_index'] = index
    longest = max((chain['length'] for chain in traced), default=0)
    cycles = longest + max(longest, 256)
    ports = block_pins(top)
    clocks = [name for name in arguments.clocks.split(',') if name in ports]
    resets = [name for name in arguments.resets.split(',') if name in ports]
    if not clocks:
        problems.append('no clock port found')
    include = out / 'scan_shift_dut.svh'
    include.unlink(missing_ok=True)
    if traced:
        include.write_text(bench_include(arguments.level, ports, traced, clocks, resets, cycles))

    record = {'level': arguments.level, 'chains': chains, 'coverage': coverage,
              'clock_gates': {name: {label: len(members) for label, members in groups.items()}
                              for name, groups in gates.items()},
              'clock_gate_names': gates, 'problems': problems, 'cycles': cycles, 'clocks': clocks,
              'cone': cone.summary()}
    (out / 'chains.json').write_text(json.dumps(record, indent=1))

    print(f'{arguments.level}: {len(chains)} chains traced, bench of {cycles} cycles on {", ".join(clocks)}')
    return 0


def command_report(arguments):
    record = json.loads(Path(arguments.chains).read_text())
    results = {}
    simulated = False
    status = None
    if arguments.log and Path(arguments.log).exists():
        for line in Path(arguments.log).read_text().splitlines():
            match = re.match(r'^SHIFT (\d+) length (\d+) parity (\d) compared (\d+) mismatches (\d+) '
                             r'first (-?\d+) measured (-?\d+) (\d)$', line)
            if match:
                results[int(match.group(1))] = match.groups()[1:]
            elif line.startswith('SIMULATION DONE'):
                simulated = True
            elif line.startswith('EXIT STATUS') and line.split()[-1] != '0':
                status = line.split()[-1]

    failures = {'structure': 0, 'simulation': 0}
    print(f'Scan shift of {record["level"]}')
    print()
    for module, figures in record['coverage'].items():
        print(f'  {module:<10} scan flops {figures["scan"]:>6}   plain flops {figures["plain"]:>4}   '
              f'off chain {figures["off_chain_count"]:>4}')
    for module, groups in record['clock_gates'].items():
        summary = ', '.join(f'{count} SE {label}' for label, count in sorted(groups.items())) or 'none'
        print(f'  {module:<10} clock gates: {summary}')
    print()
    print(f'  {"chain":<12} {"from":<12} {"length":>7} {"parity":>6} {"clock":<10} {"compared":>8} '
          f'{"errors":>7}  result')
    for chain in record['chains']:
        notes = list(chain['problems'])
        structure_ok = not notes
        simulation_ok = False
        compared = errors = '-'
        if arguments.no_simulation:
            simulation_ok = True
            compared = errors = 'skipped'
        elif chain['length']:
            outcome = results.get(chain['bench_index'])
            if outcome is None:
                notes.append('no simulation result')
            else:
                length, parity, compared, errors, first, measured, measured_parity = outcome
                if int(length) != chain['length'] or int(parity) != chain['parity']:
                    notes.append('simulated length or parity differs from the trace')
                elif int(errors) == 0 and int(compared) > 0:
                    simulation_ok = True
                else:
                    delay = (f'measured delay {measured} parity {measured_parity}' if int(measured) > 0
                             else 'no delay matches')
                    notes.append(f'{errors} of {compared} bits wrong from cycle {first}, {delay}')
        else:
            notes.append('not simulated')
        if not structure_ok:
            failures['structure'] += 1
        if not simulation_ok:
            failures['simulation'] += 1
        verdict = 'PASS' if structure_ok and simulation_ok else 'FAIL'
        if arguments.no_simulation and structure_ok:
            verdict = 'TRACED'
        length = chain['length'] if chain['length'] is not None else '-'
        parity = chain.get('parity', '-')
        clock = ','.join(chain.get('clocks', [])) or '-'
        print(f'  {chain["name"]:<12} {chain.get("start", "-"):<12} {length:>7} {parity:>6} {clock:<10} '
              f'{compared:>8} {errors:>7}  {verdict}')
        for note in notes:
            print(f'      {note}')
    for problem in record['problems']:
        print(f'  FAIL {problem}')
        failures['structure'] += 1
    if record['chains'] and not simulated and not arguments.no_simulation:
        print('  FAIL the simulation did not finish')
        failures['simulation'] += 1
    if status is not None:
        print(f'  FAIL the simulation exited with status {status}')
        failures['simulation'] += 1
    print()

    failed = sorted(kind for kind, count in failures.items() if count)
    if arguments.expect is not None:
        expect = set(arguments.expect.split(',')) if arguments.expect else set()
        print(f'Failed checks: {", ".join(failed) or "none"}; the case expects: {", ".join(sorted(expect))}')
        if set(failed) != expect:
            print('SELFTEST FAIL: the failed checks differ from the case')
            return 1
        print('SCAN FAIL')
        print('SELFTEST PASS')
        return 0
    if failed:
        print('SCAN FAIL')
        return 1
    print('SCAN PASS')
    return 0


def command_case(arguments):
    library = read_pin_library(arguments.models)
    expect = apply_case(arguments.case, arguments.netlist, arguments.level, arguments.output, library)
    print(','.join(sorted(expect)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    trace = commands.add_parser('trace')
    trace.add_argument('--level', required=True)
    trace.add_argument('--out', required=True)
    trace.add_argument('--models', nargs='+', required=True)
    trace.add_argument('--clocks', default='core_clk,reg_clk')
    trace.add_argument('--resets', default='core_rst_n,reg_rst_n')
    trace.add_argument('netlists', nargs='+')

    report = commands.add_parser('report')
    report.add_argument('--chains', required=True)
    report.add_argument('--log')
    report.add_argument('--expect')
    report.add_argument('--no-simulation', action='store_true')

    case = commands.add_parser('case')
    case.add_argument('--level', required=True)
    case.add_argument('--models', nargs='+', required=True)
    case.add_argument('--case', required=True)
    case.add_argument('--netlist', required=True)
    case.add_argument('--output', required=True)

    models = commands.add_parser('models')
    models.add_argument('--cells', required=True)
    models.add_argument('--output', required=True)
    models.add_argument('liberty', nargs='+')

    arguments = parser.parse_args()
    try:
        return {'trace': command_trace, 'report': command_report, 'case': command_case,
                'models': command_models}[arguments.command](arguments)
    except TraceError as error:
        print(f'FAIL {error}')
        print('SCAN FAIL')
        return 1


if __name__ == '__main__':
    sys.exit(main())
