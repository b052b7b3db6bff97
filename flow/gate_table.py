#!/usr/bin/env python3
"""Clock gate table: gate_table.py NETLIST VCD LOG RUN > TABLE.rst"""
import re
import sys
from collections import defaultdict

import power_study as study

GATE_CELL = 'sg13g2_slgcp_1'
REGISTER_CELL = re.compile(r'sg13g2_s?df\w*$')
BENCH_SCOPE = ('mmu_tb', 'dut')

# Gates of one generate loop are alike and share a row
GROUPED_LOOPS = re.compile(r'\b(g_region|g_entry|buffer_entry)\[\d+\]')

UNITS = {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0, 'ps': 1e-3, 'fs': 1e-6}


def fail(message):
    sys.exit(f'gate_table: {message}')


def read_text(path):
    try:
        return study.read_text(path)
    except study.StudyError as error:
        fail(str(error))


# Netlist, read by the power study's reader

def gates_and_registers(path):
    try:
        netlist = study.Netlist(path)
    except study.StudyError as error:
        fail(str(error))
    inputs = {port for port, direction in netlist.ports.items() if direction == 'input'}

    gates = {}
    for instance, cell in netlist.cells.items():
        if cell != GATE_CELL:
            continue
        if not instance.endswith('.u_cell'):
            fail(f'{path}: clock gate {instance} sits in no clock gate wrapper')
        for pin in ('CLK', 'GCLK', 'GATE'):
            if netlist.net_of(instance, pin) is None:
                fail(f'{path}: clock gate {instance} has no net on {pin}')
        clock = netlist.net_of(instance, 'CLK')
        if clock not in inputs:
            fail(f'{path}: clock gate {instance} takes its clock from {clock}, not a clock port')
        gates[netlist.net_of(instance, 'GCLK')] = {'path': instance[:-len('.u_cell')], 'clock': clock, 'registers': 0}

    # every load of a gated clock must be the clock pin of a register
    ungated = defaultdict(int)
    for instance, cell in netlist.cells.items():
        pins = netlist.pins[instance]
        for pin, nets in pins.items():
            if not any(bit in gates for bit in nets):
                continue
            if cell == GATE_CELL and pin == 'GCLK':
                continue
            if pin != 'CLK' or not REGISTER_CELL.match(cell):
                fail(f'{path}: gated clock {nets} reaches {cell} {instance} pin {pin}')
        if cell == GATE_CELL or 'CLK' not in pins:
            continue
        if not REGISTER_CELL.match(cell):
            fail(f'{path}: {cell} {instance} has a clock pin but is not a known register')
        clock = netlist.net_of(instance, 'CLK')
        if clock in gates:
            gates[clock]['registers'] += 1
        elif clock in inputs:
            ungated[clock] += 1
        else:
            fail(f'{path}: register {instance} is clocked by {clock}, neither a port nor a gated clock')

    if not gates:
        fail(f'{path}: no {GATE_CELL} instances')
    for gate in gates.values():
        if gate['registers'] == 0:
            fail(f'{path}: clock gate {gate["path"]} drives no register')
    return sorted(gates.values(), key=lambda gate: gate['path']), ungated


# Run log and dump

def window_end(path):
    text = read_text(path)
    ends = re.findall(r'^FIGURE mix_end_ns (\S+)$', text, re.MULTILINE)
    if len(ends) != 1:
        fail(f'{path}: expected one FIGURE mix_end_ns line, found {len(ends)}')
    if not re.search(r'^BENCH PASS$', text, re.MULTILINE):
        fail(f'{path}: the run did not pass')
    return float(ends[0])


VALUE_LINE = re.compile(r'([01xXzZ])(\S+)$|[bB]([01xXzZ]+) (\S+)$|[rR](\S+) (\S+)$')
DUMP_COMMANDS = {'$dumpvars', '$dumpall', '$dumpon', '$dumpoff', '$end'}


def read_header(path, dump):
    """Signals by scope path and name, and the length of one time step in ns."""
    signals = {}
    widths = {}
    scope = []
    step_ns = None
    words = []
    for line_number, line in enumerate(dump, 1):
        words += line.split()
        while words:
            if words[0] not in ('$date', '$version', '$comment', '$timescale', '$scope', '$upscope', '$var',
                                '$enddefinitions'):
                fail(f'{path}:{line_number}: unparsed header text {words[0]!r}')
            if '$end' not in words:
                break
            end = words.index('$end')
            keyword, fields = words[0], words[1:end]
            words = words[end + 1:]
            if keyword == '$timescale':
                scale = re.fullmatch(r'(1|10|100)\s*(s|ms|us|ns|ps|fs)', ' '.join(fields))
                if not scale:
                    fail(f'{path}:{line_number}: unparsed timescale {" ".join(fields)!r}')
                step_ns = int(scale.group(1)) * UNITS[scale.group(2)]
            elif keyword == '$scope':
                if len(fields) != 2:
                    fail(f'{path}:{line_number}: unparsed scope')
                scope.append(fields[1])
            elif keyword == '$upscope':
                if not scope:
                    fail(f'{path}:{line_number}: upscope at the top')
                scope.pop()
            elif keyword == '$var':
                if len(fields) not in (4, 5) or not fields[1].isdigit():
                    fail(f'{path}:{line_number}: unparsed var')
                signals[tuple(scope) + (fields[3],)] = fields[2]
                widths[fields[2]] = int(fields[1])
            elif keyword == '$enddefinitions':
                if step_ns is None:
                    fail(f'{path}: no timescale in the header')
                return signals, widths, step_ns, line_number
    fail(f'{path}: the dump ends in its header')


def count_open(path, gates, end_ns):
    try:
        dump = open(path)
    except OSError as error:
        fail(f'{path}: {error.strerror}')
    with dump:
        signals, widths, step_ns, line_number = read_header(path, dump)

        # each gate's enable, sampled on its own clock input
        watched = {}
        clocks = {}
        for gate in gates:
            scope = BENCH_SCOPE + tuple(gate['path'].split('.'))
            for name in ('enable', 'clk'):
                if scope + (name,) not in signals:
                    fail(f'{path}: no {name} of clock gate {gate["path"]} in the dump')
            enable = signals[scope + ('enable',)]
            clock = signals[scope + ('clk',)]
            if widths[enable] != 1 or widths[clock] != 1:
                fail(f'{path}: enable or clock of {gate["path"]} is not one bit')
            gate['enable_id'] = enable
            clocks.setdefault(clock, []).append(gate)
            watched[enable] = watched[clock] = 'x'
            gate['open'] = 0
            gate['unknown'] = 0
        port_edges = {}
        for gate in gates:
            port = signals.get(BENCH_SCOPE + (gate['clock'],))
            if port is None:
                fail(f'{path}: no clock port {gate["clock"]} in the dump')
            port_edges[port] = 0
            watched[port] = 'x'
        edges = dict.fromkeys(clocks, 0)

        # A gate opens on a rising edge if its enable was high before any change at that
        # time step, since the changes in the step follow the edge in zero-delay simulation.
        end_step = end_ns / step_ns
        before = dict(watched)
        reached = False
        for line_number, line in enumerate(dump, line_number + 1):
            line = line.strip()
            if not line:
                continue
            if line[0] == '#':
                if not line[1:].isdigit():
                    fail(f'{path}:{line_number}: unparsed time {line!r}')
                for clock, clock_gates in clocks.items():
                    if before[clock] == '0' and watched[clock] == '1':
                        edges[clock] += 1
                        for gate in clock_gates:
                            level = before[gate['enable_id']]
                            gate['open'] += level == '1'
                            gate['unknown'] += level not in '01'
                for port in port_edges:
                    port_edges[port] += before[port] == '0' and watched[port] == '1'
                if int(line[1:]) > end_step:
                    reached = True
                    break
                before = dict(watched)
                continue
            if line.split()[0] in DUMP_COMMANDS:
                continue
            value = VALUE_LINE.match(line)
            if not value:
                fail(f'{path}:{line_number}: unparsed line {line[:40]!r}')
            scalar, scalar_id, vector, vector_id = value.group(1, 2, 3, 4)
            if scalar_id in watched:
                watched[scalar_id] = scalar.lower()
            elif vector_id in watched:
                watched[vector_id] = vector[-1].lower()
        if not reached:
            fail(f'{path}: the dump ends before {end_ns} ns')

    for clock, clock_gates in clocks.items():
        for gate in clock_gates:
            gate['edges'] = edges[clock]
            port = signals[BENCH_SCOPE + (gate['clock'],)]
            if port_edges[port] != edges[clock]:
                fail(f'{path}: clock of {gate["path"]} rose {edges[clock]} times, '
                     f'port {gate["clock"]} {port_edges[port]} times')
            if edges[clock] == 0:
                fail(f'{path}: clock of {gate["path"]} never rose')
    return {gate['clock']: gate['edges'] for gate in gates}


# Table

def percent(value):
    return f'{100 * value:.2f} %'


def spread(values, text):
    low, high = text(min(values)), text(max(values))
    if len(values) == 1:
        return low
    if low == high:
        return f'{low} each'
    return f'{low} to {high}'


def list_table(title, header, rows, widths):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1', f'   :widths: {" ".join(map(str, widths))}', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines += [f'     - {cell}' for cell in row[1:]]
    return '\n'.join(lines)


def main():
    if len(sys.argv) != 5:
        fail('usage: gate_table.py NETLIST VCD LOG RUN')
    netlist, dump, log, run = sys.argv[1:]
    end_ns = window_end(log)
    gates, ungated = gates_and_registers(netlist)
    edges = count_open(dump, gates, end_ns)

    groups = {}
    for gate in gates:
        groups.setdefault(GROUPED_LOOPS.sub(r'\1[*]', gate['path']), []).append(gate)

    rows = []
    for name, members in groups.items():
        clocks = {gate['clock'] for gate in members}
        if len(clocks) != 1:
            fail(f'gates of {name} are on more than one clock')
        shares = [gate['open'] / gate['edges'] for gate in members]
        share_text = spread(shares, percent)
        if len(members) > 1 and not share_text.endswith('each'):
            share_text = f'{percent(sum(shares) / len(shares))} mean, {share_text}'
        rows.append([f'``{name}``', clocks.pop(), str(len(members)),
                     spread([gate['registers'] for gate in members], str),
                     spread([gate['open'] for gate in members], str), share_text])

    unknown = sum(gate['unknown'] for gate in gates)
    print('.. Generated by flow/gate_table.py (make gate-table), not edited by hand.')
    print()
    print(f'Each gate of the synthesized netlist is listed with the registers on its gated clock, and with '
          f'the rising edges of its clock at which its enable was high in the RTL bench run {run}, '
          f'counted from 0 to the mix end at {end_ns} ns. In that window '
          + ' and '.join(f'{clock} rose {count} times' for clock, count in sorted(edges.items()))
          + (f', and an enable was unknown at {unknown} sampled edges.' if unknown
             else ', and no enable was unknown at a sampled edge.'))
    print()
    print(list_table('Clock gates', ['Gate', 'Clock', 'Gates', 'Registers per gate', 'Edges open', 'Enable high'],
                     rows, [40, 8, 6, 10, 12, 24]))
    print()

    totals = []
    for clock in sorted(set(ungated) | {gate['clock'] for gate in gates}):
        on_clock = [gate for gate in gates if gate['clock'] == clock]
        totals.append([clock, str(len(on_clock)), str(sum(gate['registers'] for gate in on_clock)),
                       str(ungated.get(clock, 0))])
    totals.append(['all', str(len(gates)), str(sum(gate['registers'] for gate in gates)),
                   str(sum(ungated.values()))])
    print(list_table('Registers by clock', ['Clock', 'Gates', 'Registers behind a gate', 'Registers on no gate'],
                     totals, [20, 20, 30, 30]))


main()
