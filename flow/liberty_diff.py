#!/usr/bin/env python3
"""Arc changes between two Liberty views of the block, read at one transition and load."""
import re
import sys
from bisect import bisect_right

SLEW_NS = 0.1
LOAD_PF = 0.010


def parse(path):
    text = open(path).read()
    templates = {'scalar': ([], [])}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        variables = re.findall(r'variable_\d\s*:\s*(\w+)', body)
        indices = [[float(v) for v in i.split(',')] for i in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[match.group(1)] = (variables, indices)
    arcs = {}
    pins = {}
    # pin blocks, one level of timing groups inside
    for pin_match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = pin_match.group(1)
        start = pin_match.end()
        depth = 1
        i = start
        while depth:
            c = text[i]
            if c == '{':
                depth += 1
            elif c == '}':
                depth -= 1
            i += 1
        body = text[start:i - 1]
        cap = re.search(r'^\s*capacitance\s*:\s*([\d.]+)', body, re.M)
        pins[name] = float(cap.group(1)) if cap else 0.0
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r'timing_type\s*:\s*(\w+)', group).group(1)
            early = 'sdf_cond' in group
            for table in re.finditer(r'(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);', group, re.S):
                rows = [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]*)"', table.group(3))]
                key = (name, related.group(1) if related else '-', kind, 'early' if early else 'late', table.group(1))
                arcs[key] = (templates[table.group(2)], rows)
    return arcs, pins


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    k = min(max(bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[k], axis[k + 1]
    return values[k] + (values[k + 1] - values[k]) * (x - x0) / (x1 - x0)


def point(table, pin_cap):
    (variables, indices), rows = table
    if not variables:
        return rows[0][0]
    def coordinate(variable):
        if 'capacitance' in variable:
            return pin_cap + LOAD_PF
        return SLEW_NS
    if len(variables) == 1:
        return interpolate(indices[0], rows[0], coordinate(variables[0]))
    column = [interpolate(indices[1], row, coordinate(variables[1])) for row in rows]
    return interpolate(indices[0], column, coordinate(variables[0]))


def main():
    old_path, new_path = sys.argv[1], sys.argv[2]
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 10
    old, old_pins = parse(old_path)
    new, new_pins = parse(new_path)
    if not old or not new:
        sys.exit('no arcs read')
    missing = sorted(set(old) ^ set(new))
    changes = []
    for key in sorted(set(old) & set(new)):
        if 'transition' in key[4]:
            continue
        before = point(old[key], old_pins[key[0]])
        after = point(new[key], new_pins[key[0]])
        changes.append((after - before, before, after, key))
    print(f'{old_path} -> {new_path}: {len(changes)} tables compared at {SLEW_NS} ns transition and pin capacitance plus {LOAD_PF * 1000:.0f} fF, {len(missing)} only in one view')
    for key in missing[:10]:
        print('  only in one:', key)
    print('clock tree paths')
    for delta, before, after, key in changes:
        if 'clock_tree_path' in key[2]:
            print(f'  {key[0]:10s} {key[2]:20s} {key[4]:10s} {before:8.4f} {after:8.4f} {delta * 1000:+8.1f} ps')
    print('largest changes, clock tree paths aside')
    rest = [c for c in changes if 'clock_tree_path' not in c[3][2] and 'pulse' not in c[3][2] and 'period' not in c[3][2]]
    rest.sort(key=lambda c: -abs(c[0]))
    for delta, before, after, key in rest[:count]:
        print(f'  {key[0]:22s} {key[1]:8s} {key[2]:13s} {key[3]:5s} {key[4]:16s} {before:8.4f} {after:8.4f} {delta * 1000:+8.1f} ps')
    by_kind = {}
    for delta, before, after, key in rest:
        kind = 'output' if key[2] == 'rising_edge' else key[2]
        worst = by_kind.get(kind)
        if worst is None or abs(delta) > abs(worst[0]):
            by_kind[kind] = (delta, key)
    print('largest change by arc type')
    for kind, (delta, key) in sorted(by_kind.items()):
        print(f'  {kind:14s} {delta * 1000:+8.1f} ps  {key[0]} {key[3]} {key[4]}')
    by_bus = {}
    for delta, before, after, key in rest:
        bus = re.sub(r'\[\d+\]$', '', key[0])
        kind = 'output' if key[2] == 'rising_edge' else key[2].replace('_rising', '')
        worst = by_bus.get((bus, kind))
        if worst is None or abs(delta) > abs(worst[0]):
            by_bus[(bus, kind)] = (delta, before, after, key)
    print('largest change by port and arc type')
    for (bus, kind), (delta, before, after, key) in sorted(by_bus.items()):
        print(f'  {bus:16s} {kind:7s} {before:8.4f} {after:8.4f} {delta * 1000:+8.1f} ps  {key[0]} {key[3]} {key[4]}')
    shifts = [c[0] for c in rest]
    print(f'all arcs: mean change {sum(shifts) / len(shifts) * 1000:+.1f} ps, range {min(shifts) * 1000:+.1f} to {max(shifts) * 1000:+.1f} ps')


main()
