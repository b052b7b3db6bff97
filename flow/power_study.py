#!/usr/bin/env python3
"""Sign-off power of a routed build by group, unit, register group and clock tree level."""
import argparse
import json
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'Z', 'GCLK', 'L_HI', 'L_LO', 'A_DOUT'}
BUFFER_CELL = re.compile(r'sg13g2_(buf|inv|dlygate\w*?)_\d+$')
REGISTER_CELL = re.compile(r'sg13g2_(s?df|dl[hl])\w*$')
GATE_CELL = re.compile(r'sg13g2_s?lgcp_\d+$')
MACRO_CELL = re.compile(r'RM_')
TIE_FILL_CELL = re.compile(r'sg13g2_(tiehi|tielo|fill|decap|antennanp)\w*$')
CLOCK_PORTS = ('clk', 'axi_clk')
REPORT_GROUPS = ['internal', 'switching', 'leakage', 'clock', 'sequential', 'combinational', 'macro']
SPARE = 'spare_pool'

# Cells that synthesis or the flow adds carry a generated name with no hierarchy (_123_, rebuffer45)
FLOW_NAME = re.compile(r'^[^.$]+$')
TREE_NAMES = re.compile(r'^(scan_en|test_mode|core_reset|axi_reset)_(tree|root)\d*$')


class StudyError(Exception):
    pass


def fail(message):
    raise StudyError(message)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f'{path}: {error.strerror}')


# Netlist

TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:])
''', re.VERBOSE | re.DOTALL)


def tokens(path):
    text = read_text(path)
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f'{path}:{line}: cannot read {text[position:position + 40]!r}')
        kind = match.lastgroup
        value = match.group()
        if kind == 'escaped':
            found.append(('name', value[1:], line))
        elif kind not in ('space', 'comment'):
            found.append((kind, value, line))
        line += value.count('\n')
        position = match.end()
    return found


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse(tokens(path))
        self.connect()

    def parse(self, stream):
        self.stream = stream
        self.index = 0
        self.expect('module')
        self.module = self.take('name')
        self.skip_header()
        while True:
            kind, value, line = self.peek()
            if value == 'endmodule':
                self.index += 1
                break
            if value in ('input', 'output', 'inout', 'wire'):
                self.declaration()
            elif value == 'assign':
                fail(f'{self.path}:{line}: assign statements are not handled')
            elif kind == 'name':
                self.instance()
            else:
                fail(f'{self.path}:{line}: unexpected {value!r}')
        if self.index != len(self.stream):
            fail(f'{self.path}:{self.peek()[2]}: text after endmodule')

    def peek(self):
        if self.index >= len(self.stream):
            fail(f'{self.path}: ends inside module {getattr(self, "module", "")}')
        return self.stream[self.index]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f'{self.path}:{token[2]}: expected {value or kind}, found {token[1]!r}')
        self.index += 1
        return token[1]

    def expect(self, value):
        self.take(value=value)

    def skip_header(self):
        self.expect('(')
        while self.take() != ')':
            pass
        self.expect(';')

    def bit_range(self):
        if self.peek()[1] != '[':
            return None
        self.expect('[')
        high = int(self.take('number'))
        self.expect(':')
        low = int(self.take('number'))
        self.expect(']')
        return high, low

    def declaration(self):
        direction = self.take()
        span = self.bit_range()
        while True:
            name = self.take('name')
            if direction != 'wire':
                if span:
                    high, low = span
                    step = 1 if high >= low else -1
                    for bit in range(low, high + step, step):
                        self.ports[f'{name}[{bit}]'] = direction
                else:
                    self.ports[name] = direction
            if self.take('punct') == ';':
                break

    def net(self):
        kind, value, line = self.peek()
        if value == '{':
            self.expect('{')
            nets = []
            while True:
                nets.extend(self.net())
                if self.take('punct') == '}':
                    return nets
        if kind == 'constant':
            self.index += 1
            return [None]
        name = self.take('name')
        if self.peek()[1] == '[':
            self.expect('[')
            name += f'[{self.take("number")}]'
            self.expect(']')
        return [name]

    def instance(self):
        cell = self.take('name')
        name = self.take('name')
        if name in self.cells:
            fail(f'{self.path}:{self.peek()[2]}: instance {name} twice')
        pins = {}
        self.expect('(')
        while self.peek()[1] != ')':
            self.expect('.')
            pin = self.take('name')
            self.expect('(')
            pins[pin] = self.net() if self.peek()[1] != ')' else []
            self.expect(')')
            if self.peek()[1] == ',':
                self.index += 1
        self.expect(')')
        self.expect(';')
        self.cells[name] = cell
        self.pins[name] = pins

    def connect(self):
        for name, pins in self.pins.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            fail(f'{self.path}: net {net} has two drivers')
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def net_of(self, name, pin):
        nets = self.pins[name].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# Placement

class Placement:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        text = read_text(path)
        header = re.search(r'^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS', text, re.MULTILINE | re.DOTALL)
        if not header:
            fail(f'{path}: no COMPONENTS section')
        first_line = text.count('\n', 0, header.start(2)) + 1
        for number, entry in enumerate(header.group(2).split(';')):
            words = entry.split()
            if not words:
                continue
            if words[0] != '-' or len(words) < 3:
                fail(f'{path}: component {number} near line {first_line} cannot be read: {entry.strip()[:60]!r}')
            self.cells[re.sub(r'\\(.)', r'\1', words[1])] = words[2]
        if len(self.cells) != int(header.group(1)):
            fail(f'{path}: COMPONENTS says {header.group(1)}, found {len(self.cells)}')


# Power and activity

POWER_COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']


def read_power(path):
    power = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split('\t') != POWER_COLUMNS:
        fail(f'{path}:1: header is not {" ".join(POWER_COLUMNS)}')
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(POWER_COLUMNS):
            fail(f'{path}:{number}: {len(fields)} fields')
        try:
            figures = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f'{path}:{number}: not a number in {line!r}')
        if fields[0] in power:
            fail(f'{path}:{number}: instance {fields[0]} twice')
        power[fields[0]] = (fields[1], *figures)
    return power


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    'foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {',
    'foreach object $objects {',
    r'set name [string map {\\ {} / .} [get_full_name $object]]',
    'if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }',
    '}',
    '}',
]


def read_activity(path):
    """Transitions per second and share of time high, by port or instance.pin."""
    activity = {}
    tail = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = ACTIVITY_LINE.match(line)
        if match and not tail:
            name = re.sub(r'\\(.)', r'\1', match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f'{path}:{number}: not a number in {line!r}')
            continue
        tail.append((number, line.strip()))
    # The annotation loop after the table is matched word for word, so a changed format stops here
    for index, (number, line) in enumerate(tail):
        if index >= len(ACTIVITY_TAIL) or line != ACTIVITY_TAIL[index]:
            fail(f'{path}:{number}: unparsed line {line!r}')
    if len(tail) != len(ACTIVITY_TAIL):
        fail(f'{path}: ends before the annotation loop is complete')
    if not activity:
        fail(f'{path}: no activity lines')
    return activity


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f'{path}: {error}')
    figures = report.get('figures')
    if not isinstance(figures, dict):
        fail(f'{path}: no figures table')
    for key in ['power_mw', 'workload_ns'] + [f'{group}_power_mw' for group in REPORT_GROUPS]:
        if not isinstance(figures.get(key), (int, float)):
            fail(f'{path}: no {key} figure')
    return report, figures


# Clock trees

class Tree:
    """Buffers, gates and sinks below one clock port, with gate subtrees apart."""

    def __init__(self, netlist, port):
        self.netlist = netlist
        self.port = port
        self.buffers = {}
        self.sinks = defaultdict(list)
        self.gates = {}
        self.root_of = {}
        self.gate_of = {}
        self.other = []
        self.walk(port, 1, None)
        self.behind = defaultdict(int)
        for name, gate in self.gate_of.items():
            if gate:
                self.behind[gate] += 1

    def walk(self, net, level, gate):
        netlist = self.netlist
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if BUFFER_CELL.match(cell) and pin == 'A':
                output = netlist.net_of(name, 'X') or netlist.net_of(name, 'Y')
                if name in self.buffers:
                    fail(f'{netlist.path}: clock buffer {name} reached twice')
                self.buffers[name] = (level, gate, net, output)
                if output:
                    self.walk(output, level + 1, gate)
            elif REGISTER_CELL.match(cell) and pin == 'CLK':
                self.sinks[net].append(('register', name))
                self.root_of[name] = self.port
                self.gate_of[name] = gate
            elif GATE_CELL.match(cell) and pin == 'CLK':
                self.sinks[net].append(('gate', name))
                if gate:
                    fail(f'{netlist.path}: clock gate {name} behind clock gate {gate}')
                self.gates[name] = net
                output = netlist.net_of(name, 'GCLK')
                if output:
                    self.walk(output, 1, name)
            elif MACRO_CELL.match(cell) and pin == 'A_CLK':
                self.sinks[net].append(('macro', name))
            else:
                self.other.append((name, pin))

    def reach(self):
        """Sinks below each buffer: registers, spare registers, gates and SRAM clock pins."""
        below = {}

        def count(net):
            total = defaultdict(int)
            for kind, name in self.sinks.get(net, []):
                total[kind] += 1
                if kind == 'register' and name.startswith(SPARE):
                    total['spare'] += 1
                if kind == 'gate':
                    total['behind'] += self.behind[name]
            for name, _ in self.netlist.loads.get(net, []):
                if name in self.buffers and self.buffers[name][2] == net:
                    for kind, number in visit(name).items():
                        total[kind] += number
            return total

        def visit(name):
            if name not in below:
                below[name] = count(self.buffers[name][3]) if self.buffers[name][3] else defaultdict(int)
            return below[name]

        for name in self.buffers:
            visit(name)
        return below


# Units and classes

def used_spare(netlist, name):
    """A spare cell that a metal fix has wired in; the pool's tie cells always drive the spare inputs."""
    if not name.startswith(SPARE) or name not in netlist.pins or TIE_FILL_CELL.match(netlist.cells[name]):
        return False
    return any(netlist.loads.get(net) for pin, nets in netlist.pins[name].items() if pin in OUTPUT_PINS
               for net in nets)


def unit_by_name(netlist, name, cell, clock_buffers):
    if used_spare(netlist, name):
        return None
    if name.startswith(SPARE):
        return 'spare_pool*'
    if name in clock_buffers or name.startswith('clkbuf'):
        return 'clock tree'
    if TREE_NAMES.match(name):
        return 'reset and scan-enable trees'
    if re.match(r'^(input|output)\d+$', name):
        return 'port buffers'
    if TIE_FILL_CELL.match(cell) and re.match(r'^(FILLER|DECAP|ANTENNA)', name):
        return 'fill and decap'
    if FLOW_NAME.match(name):
        return None
    return re.split(r'[.$]', name, maxsplit=1)[0]


def cell_class(netlist, name, cell, clock_buffers):
    if name.startswith(SPARE) and not used_spare(netlist, name):
        return 'spares'
    if MACRO_CELL.match(cell):
        return 'SRAM macros'
    if GATE_CELL.match(cell):
        return 'clock gates'
    if REGISTER_CELL.match(cell):
        return 'registers'
    if name in clock_buffers:
        return 'clock buffers'
    if TIE_FILL_CELL.match(cell):
        return 'tie, fill, decap'
    return 'logic'


CLASSES = ['registers', 'clock buffers', 'clock gates', 'SRAM macros', 'logic', 'spares', 'tie, fill, decap']


def attribute_units(netlist, named):
    """Give each unnamed cell the unit that most of its loads belong to, through other unnamed cells."""
    units = dict(named)
    busy = set()
    sys.setrecursionlimit(max(10000, 4 * len(netlist.cells)))

    def unit_of(name):
        if units.get(name):
            return units[name]
        if name in busy:
            return None
        busy.add(name)
        votes = defaultdict(int)
        for pin, nets in netlist.pins[name].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                if net in netlist.ports:
                    votes['port buffers'] += 1
                for load, _ in netlist.loads.get(net, []):
                    found = unit_of(load)
                    if found:
                        votes[found] += 1
        busy.discard(name)
        units[name] = max(sorted(votes), key=lambda unit: votes[unit]) if votes else 'unloaded'
        return units[name]

    for name in netlist.cells:
        unit_of(name)
    return units


def stem(name):
    base = name.split('$', 1)[0]
    return re.sub(r'\[\d+\]$', '', base)


def rtl_enable(name):
    match = re.search(r'\$_([A-Z]*DFF[A-Z]*)_', name)
    if not match:
        return None
    return match.group(1).endswith('E')


# Tables

def table(title, header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = '   ' + ' '.join('=' * width for width in widths)
    lines = [f'.. table:: {title}', '']
    lines.append(rule)
    lines.append('   ' + ' '.join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append('   ' + ' '.join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print('\n'.join(lines))
    print()


def heading(text, mark='-'):
    print(text)
    print(mark * len(text))
    print()


def mw(watts):
    return f'{watts * 1e3:.3f}'


def uw(watts):
    return f'{watts * 1e6:.2f}'


def percent(share):
    return 'no activity' if share is None else f'{100 * share:.1f}%'


def count(number):
    return f'{number:,}'


# Study

OPEN_SHARE = 0.5
LARGEST = 25
BIG_UNIT = 64
GROUPS_PER_UNIT = 8


def share(activity, pin, reference):
    """Transitions on pin against the reference clock port's, or None where either is missing."""
    if pin not in activity or reference not in activity or activity[reference][0] <= 0:
        return None
    return activity[pin][0] / activity[reference][0]


def power_groups(report, figures, power):
    heading('Power by sign-off group')
    total = figures['power_mw']
    sums = {
        'internal': sum(entry[1] for entry in power.values()),
        'switching': sum(entry[2] for entry in power.values()),
        'leakage': sum(entry[3] for entry in power.values()),
    }
    rows = []
    for group in REPORT_GROUPS:
        value = figures[f'{group}_power_mw']
        summed = mw(sums[group]) if group in sums else '-'
        rows.append([group, f'{value:.3f}', f'{100 * value / total:.1f}%', summed])
    rows.append(['total (power_mw)', f'{total:.3f}', '100.0%',
                 mw(sum(entry[4] for entry in power.values()))])
    table('Sign-off power groups, mW (the three first add to the total, as do the four last)',
          ['Group', 'mW', 'Share', 'Sum of instances, mW'], rows)
    check = report.get('checks', {}).get('power')
    if not isinstance(check, dict):
        fail('report: no power check')
    print(f'The power check: {check.get("status", "no status")}.')
    print()
    for item in check.get('items', []):
        print(f'* {item.get("name")}: {item.get("text")}')
    for note in check.get('notes', []):
        print(f'* note: {note}')
    print()


def power_units(figures, power, units, named, classes):
    heading('Power by unit and cell class')
    by_unit = defaultdict(lambda: [0, 0, 0.0, 0.0])
    by_class = defaultdict(lambda: [0, 0.0])
    matrix = defaultdict(float)
    for name, entry in power.items():
        unit = units[name]
        watts = entry[4]
        by_unit[unit][0] += 1
        by_unit[unit][2] += watts
        if named.get(name) is None:
            by_unit[unit][1] += 1
            by_unit[unit][3] += watts
        by_class[classes[name]][0] += 1
        by_class[classes[name]][1] += watts
        matrix[unit, classes[name]] += watts
    total = sum(entry[4] for entry in power.values())
    order = sorted(by_unit, key=lambda unit: -by_unit[unit][2])
    rows = [[unit, count(cells), count(attributed), mw(watts), mw(attributed_watts), f'{100 * watts / total:.1f}%']
            for unit, (cells, attributed, watts, attributed_watts) in ((unit, by_unit[unit]) for unit in order)]
    rows.append(['total', count(len(power)), count(sum(value[1] for value in by_unit.values())), mw(total),
                 mw(sum(value[3] for value in by_unit.values())), '100.0%'])
    table('Power by unit (cells without a hierarchical name are given the unit of most of their loads)',
          ['Unit', 'Cells', 'Of which by loads', 'mW', 'Of which by loads, mW', 'Share'], rows)

    rows = [[name, count(by_class[name][0]), mw(by_class[name][1]), f'{100 * by_class[name][1] / total:.1f}%']
            for name in CLASSES]
    table('Power by cell class', ['Class', 'Cells', 'mW', 'Share'], rows)
    spare_flops = sum(entry[4] for name, entry in power.items()
                      if name.startswith(SPARE) and REGISTER_CELL.match(entry[0]))
    print(f'Clock buffers and gates give {mw(by_class["clock buffers"][1] + by_class["clock gates"][1])} mW '
          f'(sign-off\'s clock group {figures["clock_power_mw"]:.3f} mW), and registers with the spare flops '
          f'{mw(by_class["registers"][1] + spare_flops)} mW (sequential {figures["sequential_power_mw"]:.3f} mW).')
    print()

    rows = [[unit] + [mw(matrix[unit, name]) if (unit, name) in matrix else '-' for name in CLASSES] for unit in order]
    table('Power by unit and class, mW', ['Unit'] + CLASSES, rows)


def register_records(netlist, power, activity, trees, units):
    records = []
    for name, cell in netlist.cells.items():
        if not REGISTER_CELL.match(cell):
            continue
        tree = next((tree for tree in trees if name in tree.root_of), None)
        if tree is None:
            fail(f'{netlist.path}: the CLK pin of {name} traces back to neither {" nor ".join(CLOCK_PORTS)}')
        port = tree.port
        gate = tree.gate_of[name]
        new = share(activity, f'{name}.Q', port)
        clock = share(activity, f'{name}.CLK', port)
        records.append({
            'name': name,
            'unit': units[name],
            'stem': name if name.startswith(SPARE) else stem(name),
            'port': port,
            'gate': gate,
            'cell': cell,
            'watts': power[name][4],
            'internal': power[name][1],
            # Q moves once for each new value, and the clock port twice a cycle
            'new': None if new is None else 2 * new,
            'clock': clock,
            'cycles': activity[port][0] / 2,
            'enable': rtl_enable(name),
        })
    return records


def pulse_energy(records):
    """Internal energy of one clock pulse by register cell, from registers that are clocked but seldom change."""
    samples = defaultdict(list)
    for record in records:
        if record['clock'] is None or record['new'] is None:
            continue
        if record['clock'] >= 0.1 and record['new'] <= 0.02 * record['clock']:
            samples[record['cell']].append(record['internal'] / (record['clock'] * record['cycles']))
    energy = {cell: sorted(values)[len(values) // 2] for cell, values in samples.items()}
    rows = [[cell, count(len(samples[cell])), f'{energy[cell] * 1e15:.1f}'] for cell in sorted(energy)]
    table('Internal energy of a clock pulse, the median over registers clocked in at least 10% of cycles '
          'that take a new value in at most 2% of their pulses', ['Cell', 'Registers', 'fJ'], rows)
    for record in records:
        if record['cell'] not in energy:
            fail(f'no {record["cell"]} register is clocked without changing, so its pulse energy is unknown')
        if record['clock'] is not None and record['new'] is not None:
            # A register's own internal power per pulse bounds the median, since pin slews and loads differ
            pulses = record['clock'] * record['cycles']
            each = min(energy[record['cell']], record['internal'] / pulses) if pulses else 0.0
            record['held'] = each * record['cycles'] * max(0.0, record['clock'] - record['new'])
        else:
            record['held'] = None


def clocked(record):
    """Ungated, or behind a gate that is open in at least OPEN_SHARE of the cycles."""
    return record['gate'] is None or (record['clock'] is not None and record['clock'] >= OPEN_SHARE)


def summary(records):
    known = [record for record in records if record['held'] is not None]
    pulsed = [record for record in known if clocked(record)]
    watts = sum(record['watts'] for record in records)
    result = {
        'count': len(records),
        'gated': sum(1 for record in records if record['gate']),
        'missing': len(records) - len(known),
        'never': sum(1 for record in known if record['clock'] == 0),
        'watts': watts,
        'each': watts / len(records),
        'new': sum(record['new'] for record in known) / len(known) if known else None,
        'clock': sum(record['clock'] for record in known) / len(known) if known else None,
        'busiest': max(record['new'] for record in known) if known else None,
        'pulsed': len(pulsed),
        'held': sum(record['held'] for record in known) if known else None,
        'held_open': sum(record['held'] for record in pulsed) if known else None,
        'shared': None,
    }
    if known:
        # One gate for the whole group must open at least as often as its busiest bit changes
        busiest = result['busiest']
        result['shared'] = sum(record['held'] * max(0.0, record['clock'] - busiest)
                               / (record['clock'] - record['new'])
                               for record in known if record['clock'] > record['new'])
    enables = {record['enable'] for record in records}
    result['enable'] = ('n/a' if enables == {None} else 'yes' if enables == {True}
                        else 'no' if enables == {False} else 'mixed')
    return result


def held_power(result, key='held'):
    return 'no activity' if result[key] is None else uw(result[key])


def missing(value):
    return count(value) if value else 'none'


def unit_row(label, result):
    return [label, count(result['count']), count(result['gated']), missing(result['never']),
            missing(result['missing']), mw(result['watts']), uw(result['each']), percent(result['new']),
            percent(result['clock']), held_power(result), count(result['pulsed']), held_power(result, 'held_open')]


def registers(result):
    if result['missing']:
        return f'{count(result["count"])} ({count(result["missing"])} without activity)'
    return count(result['count'])


def group_row(label, result):
    return [label, registers(result), count(result['gated']), result['enable'], uw(result['each']),
            uw(result['watts']), percent(result['new']), percent(result['clock']), held_power(result)]


def register_tables(records):
    heading('Registers')
    print('New value is the share of its clock\'s cycles in which a register takes a new value (Q '
          'transitions per cycle), and clocked the share in which its CLK pin is pulsed, both as means '
          'over the registers. Held power is the internal power of the clock pulses that leave a register '
          'as it was: the pulse energy below, or the register\'s own internal power per pulse where that is '
          'less, times the pulses in excess of new values.')
    print()
    pulse_energy(records)
    by_unit = defaultdict(list)
    for record in records:
        by_unit[record['unit']].append(record)
    order = sorted(by_unit, key=lambda unit: -sum(record['watts'] for record in by_unit[unit]))
    rows = [unit_row(unit, summary(by_unit[unit])) for unit in order]
    rows.append(unit_row('total', summary(records)))
    table(f'Registers by unit, with the held power of all and of those ungated or behind a gate open in at '
          f'least {100 * OPEN_SHARE:.0f}% of cycles',
          ['Unit', 'Registers', 'Gated', 'Never clocked', 'Without activity', 'mW', 'uW each', 'New value',
           'Clocked', 'Held power, uW', 'Ungated or open', 'Their held power, uW'], rows)

    groups = defaultdict(list)
    for record in records:
        groups[record['unit'], record['stem']].append(record)
    rows = []
    for unit in order:
        if len(by_unit[unit]) < BIG_UNIT:
            continue
        stems = sorted((key for key in groups if key[0] == unit),
                       key=lambda key: (-(summary(groups[key])['held'] or 0), key[1]))
        for key in stems[:GROUPS_PER_UNIT]:
            rows.append(group_row(f'{key[1]}*', summary(groups[key])))
        rest = [record for key in stems[GROUPS_PER_UNIT:] for record in groups[key]]
        if rest:
            rows.append(group_row(f'{unit}, {len(stems) - GROUPS_PER_UNIT} other groups', summary(rest)))
    table(f'Register groups of the units with {BIG_UNIT} or more registers, the {GROUPS_PER_UNIT} '
          f'with the most held power in each',
          ['Group', 'Registers', 'Gated', 'RTL enable', 'uW each', 'uW', 'New value', 'Clocked',
           'Held power, uW'], rows)

    candidates = defaultdict(list)
    for record in records:
        if clocked(record):
            candidates[record['unit'], record['stem']].append(record)
    unknown = sum(1 for record in records if record['gate'] and record['clock'] is None)
    ranked = sorted(candidates, key=lambda key: (-sum(record['watts'] for record in candidates[key]), key[1]))
    rows = []
    for key in ranked[:LARGEST]:
        result = summary(candidates[key])
        rows.append([f'{key[1]}*', registers(result), count(result['gated']), result['enable'],
                     uw(result['each']), uw(result['watts']), percent(result['new']), percent(result['busiest']),
                     percent(result['clock']), held_power(result), held_power(result, 'shared')])
    table(f'The {LARGEST} largest groups of ungated registers, or of gated ones clocked in at least '
          f'{100 * OPEN_SHARE:.0f}% of cycles, by power; held power per bit, and for one gate on the group '
          f'that opens as often as its busiest bit changes'
          + (f' ({unknown} gated registers without clock activity are left out)' if unknown else ''),
          ['Group', 'Registers', 'Gated', 'RTL enable', 'uW each', 'uW', 'New value', 'Busiest bit', 'Clocked',
           'Held, per bit, uW', 'Held, one gate, uW'], rows)


def level_rows(tree, below, power, gated):
    levels = defaultdict(lambda: defaultdict(float))
    for name, (level, gate, _, output) in tree.buffers.items():
        if (gate is not None) != gated:
            continue
        reach = below[name]
        sinks = reach['register'] + reach['gate'] + reach['macro']
        row = levels[level]
        row['buffers'] += 1
        row['watts'] += power[name][4]
        row['sinks'] += sinks
        row['registers'] += reach['register'] + reach['behind']
        row['direct'] += len(tree.sinks.get(output, []))
        if reach['spare'] and reach['spare'] == sinks:
            row['only'] += 1
            row['only_watts'] += power[name][4]
        elif reach['spare'] > sinks / 2:
            row['mainly'] += 1
            row['mainly_watts'] += power[name][4]
    rows = []
    for level in sorted(levels):
        row = levels[level]
        rows.append([str(level), count(int(row['buffers'])), mw(row['watts']), count(int(row['sinks'])),
                     count(int(row['registers'])), count(int(row['direct'])), count(int(row['only'])),
                     mw(row['only_watts']), count(int(row['mainly'])), mw(row['mainly_watts'])])
    if rows:
        rows.append(['all', count(sum(int(row['buffers']) for row in levels.values())),
                     mw(sum(row['watts'] for row in levels.values())), '-', '-',
                     count(sum(int(row['direct']) for row in levels.values())),
                     count(sum(int(row['only']) for row in levels.values())),
                     mw(sum(row['only_watts'] for row in levels.values())),
                     count(sum(int(row['mainly']) for row in levels.values())),
                     mw(sum(row['mainly_watts'] for row in levels.values()))])
    return rows


LEVEL_HEADER = ['Level', 'Buffers', 'mW', 'Sinks below', 'Registers below', 'Sinks driven', 'Spare only',
                'Spare only, mW', 'Mainly spare', 'Mainly spare, mW']


def tree_owners(tree, units):
    reached = {}

    def visit(name):
        if name not in reached:
            output = tree.buffers[name][3]
            found = {units[sink] for _, sink in tree.sinks.get(output, [])}
            for load, _ in tree.netlist.loads.get(output, []):
                if load in tree.buffers and tree.buffers[load][2] == output:
                    found |= visit(load)
            reached[name] = found
        return reached[name]

    owners = defaultdict(list)
    for name, entry in tree.buffers.items():
        if entry[1] is None:
            found = visit(name)
            owners[found.pop() if len(found) == 1 else 'more than one unit'].append(name)
    return owners


def tree_tables(trees, power, activity, records, units):
    heading('Clock trees')
    for tree in trees:
        below = tree.reach()
        direct = tree.sinks.get(tree.port, [])
        table(f'{tree.port} tree from the port, by level (sinks are register and clock gate CLK pins and SRAM '
              f'clock pins; {len(direct)} sinks sit on the port net itself)',
              LEVEL_HEADER, level_rows(tree, below, power, False))
        rows = level_rows(tree, below, power, True)
        if rows:
            table(f'{tree.port} clock gate subtrees by level from the gate output', LEVEL_HEADER, rows)
        if tree.other:
            table(f'{tree.port} tree: loads that are no buffer, register, gate or SRAM clock pin',
                  ['Instance', 'Pin'], [[name, pin] for name, pin in tree.other])

        gates = defaultdict(list)
        for name in tree.gates:
            gates[re.sub(r'\[\d+\]', '[*]', name)].append(name)
        rows = []
        for key in sorted(gates, key=lambda key: -sum(power[name][4] for name in gates[key])):
            names = gates[key]
            opens = [share(activity, f'{name}.GCLK', tree.port) for name in names]
            known = [value for value in opens if value is not None]
            buffers = [buffer for buffer, entry in tree.buffers.items() if entry[1] in names]
            registers = [record for record in records if record['gate'] in names]
            rows.append([key, count(len(names)),
                         percent(sum(known) / len(known)) if known else 'no activity',
                         count(len(buffers)), mw(sum(power[buffer][4] for buffer in buffers)),
                         mw(sum(power[name][4] for name in names)), count(len(registers)),
                         mw(sum(record['watts'] for record in registers))])
        if rows:
            table(f'{tree.port} clock gates by name, open share as GCLK pulses per clock cycle',
                  ['Gates', 'Count', 'Open', 'Buffers', 'Buffers, mW', 'Gates, mW', 'Registers',
                   'Registers, mW'], rows)

        owners = tree_owners(tree, units)
        rows = []
        for owner in sorted(owners, key=lambda owner: -sum(power[name][4] for name in owners[owner])):
            names = owners[owner]
            rows.append([owner, count(len(names)), mw(sum(power[name][4] for name in names))])
        table(f'{tree.port} buffers before the clock gates, by the unit of the sinks they reach '
              f'(a gate counts as a sink of its own unit)', ['Sinks in', 'Buffers', 'mW'], rows)

        spares = [record for record in records if record['port'] == tree.port and record['name'].startswith(SPARE)]
        if not spares:
            continue
        only = [name for name in tree.buffers
                if below[name]['spare'] and below[name]['spare'] == below[name]['register'] + below[name]['gate']
                + below[name]['macro']]
        mainly = [name for name in tree.buffers if name not in only
                  and below[name]['spare'] > (below[name]['register'] + below[name]['gate'] + below[name]['macro']) / 2]
        pins = 0.0
        registers = 0.0
        for name in tree.buffers:
            reach = below[name]
            sinks = reach['register'] + reach['gate'] + reach['macro']
            if sinks:
                pins += power[name][4] * reach['spare'] / sinks
            if reach['register'] + reach['behind']:
                registers += power[name][4] * reach['spare'] / (reach['register'] + reach['behind'])
        rows = [
            ['Spare flops', count(len(spares)), mw(sum(record['watts'] for record in spares))],
            ['Buffers reaching spare flops only', count(len(only)), mw(sum(power[name][4] for name in only))],
            ['Buffers reaching mainly spare flops', count(len(mainly)), mw(sum(power[name][4] for name in mainly))],
            [f'Each {tree.port} buffer\'s power shared out by the sink pins it reaches', count(len(tree.buffers)),
             mw(pins)],
            [f'Each {tree.port} buffer\'s power shared out by the registers it reaches, gated ones too',
             count(len(tree.buffers)), mw(registers)],
        ]
        table(f'What the spare flops cost on {tree.port}', ['Part', 'Cells', 'mW'], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', required=True, help="sign-off's report.json")
    parser.add_argument('--instances', required=True, help="sign-off's power/instances.tsv")
    parser.add_argument('--activity', required=True, help='the activity that the power check annotated')
    parser.add_argument('--netlist', required=True, help='final netlist')
    parser.add_argument('--def', dest='def_path', required=True, help='final DEF')
    options = parser.parse_args()

    report, figures = read_report(options.report)
    power = read_power(options.instances)
    activity = read_activity(options.activity)
    netlist = Netlist(options.netlist)
    placement = Placement(options.def_path)

    # The three views must be of one database
    for name, cell in netlist.cells.items():
        if placement.cells.get(name) != cell:
            fail(f'{options.def_path}: {name} is {placement.cells.get(name)}, the netlist has {cell}')
        if name not in power:
            fail(f'{options.instances}: no power for {name}')
    for name, entry in power.items():
        if placement.cells.get(name) != entry[0]:
            fail(f'{options.def_path}: {name} is {placement.cells.get(name)}, the power table has {entry[0]}')
        if name not in netlist.cells and not TIE_FILL_CELL.match(entry[0]):
            fail(f'{options.netlist}: no instance {name} ({entry[0]})')
    for port in CLOCK_PORTS:
        if port not in netlist.ports:
            fail(f'{options.netlist}: no port {port}')
        if port not in activity:
            fail(f'{options.activity}: no activity on port {port}')

    trees = [Tree(netlist, port) for port in CLOCK_PORTS]
    clock_buffers = {name for tree in trees for name in tree.buffers}
    named = {name: unit_by_name(netlist, name, entry[0], clock_buffers) for name, entry in power.items()}
    units = attribute_units(netlist, named)
    for name in power:
        units.setdefault(name, named[name] or 'unloaded')
    classes = {name: cell_class(netlist, name, entry[0], clock_buffers) for name, entry in power.items()}

    window = figures['workload_ns']
    cycles = activity['clk'][0] / 2 * window * 1e-9
    print(f'Sign-off of {report.get("name", "no name")}, verdict {report.get("verdict", "not given")}: '
          f'{figures["power_mw"]:.3f} mW over a window of {window:.1f} ns, {cycles:,.0f} cycles of clk at '
          f'{activity["clk"][0] / 2e6:.2f} MHz.')
    print()

    power_groups(report, figures, power)
    power_units(figures, power, units, named, classes)
    records = register_records(netlist, power, activity, trees, units)
    register_tables(records)
    tree_tables(trees, power, activity, records, units)


if __name__ == '__main__':
    try:
        main()
    except StudyError as error:
        print(f'power_study: {error}', file=sys.stderr)
        sys.exit(1)
