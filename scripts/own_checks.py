"""Netlist, Liberty, simulation and verdict helpers of the project's own checks"""

import fnmatch
import gzip
import os
import re
import shlex
import subprocess
import sys
import time


class CheckError(Exception):
    """The check cannot run: a missing file, an unparsed line, a crash or a time-out."""


# Liberty

LIBERTY_LINE = re.compile(
    r'^\s*(cell|pin|bus|ff|latch|test_cell|direction|function|clocked_on|next_state|enable|'
    r'clock_gating_integrated_cell|clock_gate_clock_pin|clock_gate_enable_pin|'
    r'clock_gate_test_pin|clock_gate_out_pin)\s*([(:])\s*(.*?)\s*$', re.M)


class LibCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.kind = 'logic'
        self.clock_pin = None
        self.state_names = []
        self.next_state = None
        self.gate_roles = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'input']

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'output']


def _unquote(value):
    value = value.rstrip(';').strip()
    if value.startswith('(') and value.endswith(')') and value.count('(') == 1:
        value = value[1:-1]
    return value.strip().strip('"').strip()


def _bare_function(text):
    text = text.replace(' ', '')
    while text.startswith('(') and text.endswith(')'):
        text = text[1:-1]
    return text


def read_liberty(paths):
    """Cells of the Liberty files by name, each with its pin directions and a kind:
    flop, latch, icg, buffer, inverter, tie_high, tie_low or logic."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f'no Liberty file {path}')
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt', errors='replace') as stream:
            text = stream.read()
        cell = None
        pin = None
        in_test_cell = False
        sequential = None
        for match in LIBERTY_LINE.finditer(text):
            key, mark, value = match.groups()
            if key == 'cell' and mark == '(':
                cell = LibCell(_unquote(value.split(')')[0]))
                cells[cell.name] = cell
                pin = None
                sequential = None
                in_test_cell = False
                continue
            if cell is None:
                continue
            if key == 'test_cell':
                in_test_cell = True
                pin = None
                continue
            if in_test_cell:
                continue
            if key in ('pin', 'bus') and mark == '(':
                pin = _unquote(value.split(')')[0])
                sequential = None
            elif key in ('ff', 'latch') and mark == '(':
                sequential = key
                pin = None
                if cell.kind == 'logic':
                    cell.kind = 'flop' if key == 'ff' else 'latch'
                    cell.state_names = [name.strip() for name in value.split(')')[0].split(',')]
            elif key == 'clocked_on' and sequential == 'ff':
                cell.clock_pin = _bare_function(_unquote(value))
            elif key == 'next_state' and sequential == 'ff':
                cell.next_state = _unquote(value)
            elif key == 'direction' and pin is not None:
                cell.pins[pin] = _unquote(value)
            elif key == 'function' and pin is not None:
                cell.functions[pin] = _bare_function(_unquote(value))
            elif key == 'clock_gating_integrated_cell':
                cell.kind = 'icg'
            elif key.startswith('clock_gate_') and pin is not None and _unquote(value) == 'true':
                cell.gate_roles[key[len('clock_gate_'):-len('_pin')]] = pin
    for cell in cells.values():
        if cell.kind != 'logic':
            continue
        inputs = cell.inputs()
        outputs = cell.outputs()
        if len(outputs) != 1:
            continue
        function = cell.functions.get(outputs[0], '')
        if not inputs and function in ('1', '0'):
            cell.kind = 'tie_high' if function == '1' else 'tie_low'
        elif len(inputs) == 1 and function == inputs[0]:
            cell.kind = 'buffer'
        elif len(inputs) == 1 and function in ('!' + inputs[0], inputs[0] + "'"):
            cell.kind = 'inverter'
    return cells


def evaluate(function, values):
    """The value of a Liberty function for the given pin and state values"""
    words = []
    for token in re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[()!*+&|]|\S', function):
        if token in values:
            words.append('True' if values[token] else 'False')
        elif token in ('!', '(', ')'):
            words.append({'!': ' not ', '(': '(', ')': ')'}[token])
        elif token in ('*', '&'):
            words.append(' and ')
        elif token in ('+', '|'):
            words.append(' or ')
        else:
            raise CheckError(f'unparsed Liberty function "{function}"')
    return bool(eval(''.join(words), {'__builtins__': {}}))


# Verilog netlists

TOKEN = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>\S))""", re.X | re.S)

COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/|\(\*.*?\*\)', re.S)


class Instance:
    __slots__ = ('cell', 'name', 'pins')

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        return expand(name, self.ranges)


def display(name):
    """A net or instance name as the layout tools print it, without the Verilog escape."""
    return name[1:] if name.startswith('\\') else name


def expand(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        value = int(token)
        return [f"1'b{bit}" for bit in format(value, 'b')]
    width, base, digits = match.groups()
    digits = digits.replace('_', '')
    if base in 'bB':
        bits = list(digits)
    else:
        bits_per = {'o': 3, 'O': 3, 'h': 4, 'H': 4}.get(base)
        if bits_per is None:
            bits = list(format(int(digits), 'b'))
        else:
            bits = []
            for digit in digits:
                if digit in 'xXzZ?':
                    bits += [digit.lower()] * bits_per
                else:
                    bits += list(format(int(digit, 16), f'0{bits_per}b'))
    if width:
        width = int(width)
        bits = (['0'] * width + bits)[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class _Parser:
    def __init__(self, path):
        self.path = path
        with open(path, errors='replace') as stream:
            text = COMMENT.sub(' ', stream.read())
        self.tokens = [match.group(match.lastgroup) for match in TOKEN.finditer(text)]
        self.position = 0

    def fail(self, message):
        context = ' '.join(self.tokens[max(0, self.position - 6):self.position + 6])
        raise CheckError(f'{self.path}: {message} near "{context}"')

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail('unexpected end of file')
        if expected is not None and token != expected:
            self.fail(f'expected "{expected}"')
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if not (token[0] == '\\' or token[0].isalpha() or token[0] == '_'):
            self.fail('expected a name')
        return token

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() == 'module':
                module = self.module()
                modules[module.name] = module
            else:
                self.fail('unparsed text outside a module')
        return modules

    def number(self):
        token = self.take()
        sign = 1
        if token == '-':
            sign = -1
            token = self.take()
        if not token.isdigit():
            self.fail('expected a number')
        return sign * int(token)

    def range(self):
        if self.peek() != '[':
            return None
        self.take('[')
        msb = self.number()
        self.take(':')
        lsb = self.number()
        self.take(']')
        return msb, lsb

    def module(self):
        self.take('module')
        module = Module(self.identifier())
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                module.port_order.append(self.identifier())
                if self.peek() == ',':
                    self.take(',')
            self.take(')')
        self.take(';')
        while True:
            token = self.peek()
            if token == 'endmodule':
                self.take()
                return module
            if token in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'tri'):
                self.declaration(module)
            elif token == 'assign':
                self.take()
                target = self.expression(module)
                self.take('=')
                source = self.expression(module)
                self.take(';')
                if len(target) != len(source):
                    self.fail('assignment of unequal widths')
                module.assigns.extend(zip(target, source))
            elif token is None:
                self.fail('module without endmodule')
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() == 'wire':
            self.take()
        span = self.range()
        while True:
            name = self.identifier()
            if span is not None:
                module.ranges[name] = span
            if kind in ('input', 'output', 'inout'):
                module.ports[name] = kind
            if self.peek() == ',':
                self.take(',')
                continue
            self.take(';')
            return

    def expression(self, module):
        token = self.peek()
        if token == '{':
            self.take('{')
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ',':
                    self.take(',')
                    continue
                self.take('}')
                return bits
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() == '[':
            self.take('[')
            first = self.number()
            if self.peek() == ':':
                self.take(':')
                last = self.number()
                self.take(']')
                step = -1 if first >= last else 1
                return [f'{name}[{index}]' for index in range(first, last + step, step)]
            self.take(']')
            return [f'{name}[{first}]']
        return expand(name, module.ranges)

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == '#':
            self.fail('parameterized instances are not expected in a netlist')
        instance = Instance(cell, self.identifier())
        self.take('(')
        while self.peek() != ')':
            self.take('.')
            pin = self.identifier()
            self.take('(')
            if self.peek() == ')':
                bits = []
            else:
                bits = self.expression(module)
            self.take(')')
            instance.pins[pin] = bits
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        module.instances.append(instance)


def read_netlist(path, top=None):
    """The top module of a structural Verilog netlist (the named one, or the only one)."""
    if not os.path.isfile(path):
        raise CheckError(f'no netlist {path}')
    modules = _Parser(path).modules()
    if top is None:
        if len(modules) != 1:
            raise CheckError(f'{path} holds {len(modules)} modules; name the top')
        return next(iter(modules.values()))
    if top not in modules:
        raise CheckError(f'{path} has no module {top}')
    return modules[top]


def unit_of(name):
    """The first level of an instance path in a flat netlist, or (top) for the block's own cells."""
    name = display(name)
    return name.split('.', 1)[0] if '.' in name else '(top)'


def physical_only(cell):
    return re.match(r'(FILLER|DECAP|TAPCELL)', cell) is not None


class Connectivity:
    """Drivers and loads of every net bit of one module, by Liberty pin directions."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.driver = {}
        self.blackbox_nets = set()
        self.blackboxes = {}
        for port, direction in module.ports.items():
            if direction == 'input':
                for bit in module.port_bits(port):
                    self.driver[bit] = ('port', port)
        for target, source in module.assigns:
            self.driver[target] = ('assign', source)
        for instance in module.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                if physical_only(instance.cell):
                    continue
                self.blackboxes.setdefault(instance.cell, 0)
                self.blackboxes[instance.cell] += 1
                for bits in instance.pins.values():
                    self.blackbox_nets.update(bits)
                continue
            for pin in cell.outputs():
                for bit in instance.pins.get(pin, []):
                    self.driver[bit] = ('cell', instance, pin)


class ClockTrace:
    """Follows a clock net back to its root through buffers, inverters and clock gates."""

    def __init__(self, connectivity):
        self.connectivity = connectivity
        self.cells = connectivity.cells
        self.memo = {}
        self.dead_gates = set()
        self.open_gates = set()

    def constant(self, bit):
        if bit.startswith("1'b"):
            return bit[3:]
        driver = self.connectivity.driver.get(bit)
        if driver and driver[0] == 'cell':
            kind = self.cells[driver[1].cell].kind
            if kind in ('tie_high', 'tie_low'):
                return '1' if kind == 'tie_high' else '0'
        if driver and driver[0] == 'assign':
            return self.constant(driver[1])
        return None

    def gate_works(self, instance, cell):
        roles = cell.gate_roles
        for role in ('enable', 'test'):
            pin = roles.get(role)
            bits = instance.pins.get(pin, []) if pin else []
            if bits and self.constant(bits[0]) == '1':
                self.open_gates.add(display(instance.name))
                return False
        pin = roles.get('enable')
        bits = instance.pins.get(pin, []) if pin else []
        if not bits or self.constant(bits[0]) == '0':
            self.dead_gates.add(display(instance.name))
        return True

    def root(self, bit, depth=0):
        """(root kind, root name, gates passed) of a net bit"""
        if bit in self.memo:
            return self.memo[bit]
        if depth > 500:
            raise CheckError(f'clock path through {display(bit)} is over 500 stages long or loops')
        driver = self.connectivity.driver.get(bit)
        if bit.startswith("1'b"):
            result = ('constant', bit, 0)
        elif driver is None:
            kind = 'blackbox' if bit in self.connectivity.blackbox_nets else 'undriven'
            result = (kind, display(bit), 0)
        elif driver[0] == 'port':
            result = ('port', driver[1], 0)
        elif driver[0] == 'assign':
            result = self.root(driver[1], depth + 1)
        else:
            instance, pin = driver[1], driver[2]
            cell = self.cells[instance.cell]
            if cell.kind in ('buffer', 'inverter'):
                source = instance.pins.get(cell.inputs()[0], [])
                result = self.root(source[0], depth + 1) if source else ('undriven', display(instance.name), 0)
            elif cell.kind == 'icg':
                clock_pin = cell.gate_roles.get('clock')
                source = instance.pins.get(clock_pin, []) if clock_pin else []
                if not source:
                    raise CheckError(f'clock gate {display(instance.name)} has no clock input')
                kind, name, gates = self.root(source[0], depth + 1)
                result = (kind, name, gates + (1 if self.gate_works(instance, cell) else 0))
            else:
                result = ('logic', f'{display(instance.name)} ({instance.cell})', 0)
        self.memo[bit] = result
        return result


# Verdicts

class Verdict:
    """Results of one check: each item passes, fails, or is open when the pending list names it."""

    def __init__(self, check):
        self.check = check
        self.items = []

    def item(self, key, passed, text):
        self.items.append((key, bool(passed), text))

    def finish(self):
        pending = read_pending()
        failed = 0
        opened = 0
        for key, passed, text in self.items:
            if passed:
                print(f'pass {key}: {text}')
            elif any(fnmatch.fnmatchcase(key, pattern) for pattern in pending):
                print(f'open {key}: {text}')
                opened += 1
            else:
                print(f'FAIL {key}: {text}')
                failed += 1
        label = self.check.upper().replace('_', ' ')
        if not self.items:
            print(f'{label} FAIL: no result')
            return 1
        if failed:
            print(f'{label} FAIL: {failed} failed, {opened} open')
            return 1
        print(f'{label} OPEN: {opened} open' if opened else f'{label} PASS')
        return 0


def read_pending():
    keys = []
    for path in ('signoff/pending', 'tb/pending'):
        if os.path.isfile(path):
            with open(path) as stream:
                for line in stream:
                    fields = line.split()
                    if fields and '/' in fields[0] and ':' not in fields[0]:
                        keys.append(fields[0])
    return keys


def run_check(check, body):
    """Runs a check's body, which returns its verdict's exit code; a check that cannot run fails."""
    try:
        code = body()
    except CheckError as error:
        print(f'{check.upper().replace("_", " ")} FAIL: cannot run: {error}')
        code = 1
    sys.stdout.flush()
    sys.exit(code)


# Simulation

def simulator_settings():
    """The simulator's command lines, which the tool settings export."""
    names = ('OWN_SIM_RUN', 'OWN_SIM_LIBRARY', 'OWN_SIM_GATES', 'OWN_SIM_INCLUDE')
    settings = {}
    for name in names:
        value = os.environ.get(name, '').strip()
        if not value:
            raise CheckError(f'{name} is not set (run the check through make, which reads the tool settings)')
        settings[name] = value
    settings['OWN_SIM_RANDOM_INIT'] = os.environ.get('OWN_SIM_RANDOM_INIT', '').strip()
    return settings


def cell_models(folder):
    """Run-time copies of the kit's cell models for every threshold voltage.

    The kit ships behavioural models for its RVT cells only. The LVT and SLVT
    cells have the same functions, so each model is copied under their names,
    and the physical-only cells get empty modules."""
    source = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/verilog/stdcell')
    models = sorted(name for name in os.listdir(source) if name.startswith('asap7sc7p5t_') and name.endswith('.v')) \
        if os.path.isdir(source) else []
    if not models:
        raise CheckError(f'no cell models in {source}')
    os.makedirs(folder, exist_ok=True)
    written = []
    for name in models + ['empty.v']:
        with open(os.path.join(source, name)) as stream:
            text = stream.read()
        for tag in ('R', 'L', 'SL'):
            path = os.path.join(folder, f'{name[:-2]}_{tag}.v')
            if not os.path.isfile(path):
                with open(path + '.part', 'w') as stream:
                    stream.write(re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{tag}', text))
                os.replace(path + '.part', path)
            written.append(path)
    return written


def write_file_list(path, sources, libraries, settings):
    with open(path, 'w') as stream:
        for source in sources:
            if not os.path.isfile(source):
                raise CheckError(f'no source {source}')
            stream.write(source + '\n')
        for library in libraries:
            stream.write(settings['OWN_SIM_LIBRARY'].format(file=library) + '\n')


def simulate(settings, file_list, top, plusargs, log, timeout, extra=(), seed=1):
    """Runs one simulation; returns its exit code and its printed lines."""
    command = settings['OWN_SIM_RUN'].format(files=file_list, top=top, seed=seed)
    words = shlex.split(command) + list(extra) + list(plusargs)
    started = time.time()
    with open(log, 'w') as stream:
        stream.write(' '.join(shlex.quote(word) for word in words) + '\n')
        stream.flush()
        try:
            result = subprocess.run(words, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f'the simulation of {top} ran past {timeout} s (log {log})')
        except OSError as error:
            raise CheckError(f'the simulator did not start: {error}')
    with open(log, errors='replace') as stream:
        lines = stream.read().splitlines()[1:]
    print(f'simulated {top} {" ".join(plusargs)} in {time.time() - started:.0f} s, log {log}')
    return code, lines


def figures(lines):
    """FIGURE lines of a testbench run, by name."""
    found = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == 'FIGURE':
            try:
                found[fields[1]] = int(fields[2])
            except ValueError:
                raise CheckError(f'unparsed figure line "{line}"')
    return found


def file_summary(path):
    """A short name for a run record: the file, its size and its date."""
    info = os.stat(path)
    return f'{path} ({info.st_size} bytes, {time.strftime("%Y-%m-%d %H:%M", time.gmtime(info.st_mtime))} UTC)'
