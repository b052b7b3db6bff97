#!/usr/bin/env python3
"""Spare cells for the region lock: lock_plan.py DEF SPARE_SCRIPT LEF... > PLAN"""
import re
import sys

CLOCK_GATE = r'region_unit.g_region[{}].u_gate.u_cell'
LOCK_FLOP = r'region_unit.g_region[{}].attributes[3]$_DFFE_PP0P_'

# Each region needs its write enable ANDed with the inverted lock bit, from one pool.
# A mux2 with A1 left on its tie does it alone. Otherwise an inverting cell gives the
# inverted enable and a NOR-type cell joins it with the lock bit. Tying the inputs of a
# NAND or an AOI together makes an inverter or a NOR of it.
SLOTS = [
    [('mux2_1_0', 'A0=enable S=lock X=gated')],
    [('inv_2_0', 'A=enable Y=enable_n'), ('nor2_2_0', 'A=enable_n B=lock Y=gated')],
    [('inv_2_1', 'A=enable Y=enable_n'), ('nor2_2_1', 'A=enable_n B=lock Y=gated')],
    [('nand2_2_0', 'A=enable B=enable Y=enable_n'), ('a21oi_1_0', 'A1=enable_n A2=enable_n B1=lock Y=gated')],
    [('nand2_2_1', 'A=enable B=enable Y=enable_n'), ('a22oi_1_0', 'A1=enable_n A2=enable_n B1=lock B2=lock Y=gated')],
]


# Added to the wire of a slot beyond the reach limit from its region's clock gate, in um
BEYOND_REACH = 1.0e6


def unescape(name):
    return name.replace('\\', '')


def read_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ['MACRO']:
            macro = words[1]
        elif words[:1] == ['SIZE'] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    places = {}
    boxes = {}
    drivers = {}
    section = None
    units = 1000.0
    net_text = ''
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'UNITS':
            units = float(words[3])
        elif words[0] in ('COMPONENTS', 'NETS') and section is None:
            section = words[0]
        elif words[0] == 'END' and words[1:2] == [section]:
            section = None
        elif section == 'COMPONENTS' and words[0] == '-':
            name, master = unescape(words[1]), words[2]
            match = re.search(r'\( (-?\d+) (-?\d+) \) (\S+)', line)
            if match:
                if master not in sizes:
                    raise SystemExit(f'{path}: no size for {master}')
                width, height = sizes[master]
                left = int(match.group(1)) / units
                bottom = int(match.group(2)) / units
                if match.group(3) in ('E', 'W', 'FE', 'FW'):
                    width, height = height, width
                places[name] = (left + width / 2, bottom + height / 2, master)
                boxes[name] = (left, bottom, left + width, bottom + height)
        elif section == 'NETS':
            net_text += line
            if ';' in line:
                head = net_text.split('+')[0]
                pins = re.findall(r'\( (\S+) (\S+) \)', head)
                for instance, pin in pins:
                    drivers.setdefault(unescape(head.split()[1]), []).append((unescape(instance), pin))
                net_text = ''
    return places, boxes, drivers


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def hungarian(cost):
    rows, columns = len(cost), len(cost[0])
    infinity = float('inf')
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current = owner[column]
            delta = infinity
            next_column = 0
            for j in range(1, columns + 1):
                if not used[j]:
                    reduced = cost[current - 1][j - 1] - u[current] - v[j]
                    if reduced < least[j]:
                        least[j] = reduced
                        way[j] = column
                    if least[j] < delta:
                        delta = least[j]
                        next_column = j
            for j in range(columns + 1):
                if used[j]:
                    u[owner[j]] += delta
                    v[j] -= delta
                else:
                    least[j] -= delta
            column = next_column
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    return {owner[j] - 1: j - 1 for j in range(1, columns + 1) if owner[j]}


def read_pool_plan(path):
    text = open(path).read()
    content = re.search(r'set spare_pool_content \{([^}]*)\}', text)
    limit = re.search(r'set spare_reach_limit_um (\S+)', text)
    if not content or not limit:
        raise SystemExit(f'{path}: no pool content or reach limit')
    words = content.group(1).split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}, float(limit.group(1))


def worst_reach(cells, centres):
    worst = 0.0
    for x, y in cells:
        worst = max(worst, min(abs(x - cx) + abs(y - cy) for cx, cy in centres))
    return worst


def main():
    def_path, pool_plan = sys.argv[1:3]
    lef_paths = sys.argv[3:]
    sizes = {}
    for lef_path in lef_paths:
        sizes.update(read_sizes(lef_path))
    content, limit = read_pool_plan(pool_plan)
    places, boxes, nets = read_def(def_path, sizes)
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net

    # Clock gate, enable driver and lock flop of each region
    regions = []
    count = len([name for name in places if re.fullmatch(r'region_unit\.g_region\[\d+\]\.u_gate\.u_cell', name)])
    if not count:
        raise SystemExit(f'{def_path}: no region clock gates')
    for region in range(count):
        gate = CLOCK_GATE.format(region)
        enable = pin_net[(gate, 'GATE')]
        driver = [i for i, p in nets[enable] if i != gate]
        if len(driver) != 1:
            raise SystemExit(f'region {region}: enable {enable} has loads other than the clock gate')
        regions.append({'gate': places[gate], 'driver': places[driver[0]],
                        'lock': places[LOCK_FLOP.format(region)]})

    pools = sorted({re.match(r'(spare_pool\d+)_', name).group(1) for name in places if name.startswith('spare_pool')})
    slots = [[(f'{pool}_{cell}', pins) for cell, pins in slot] for pool in pools for slot in SLOTS]

    # Estimated wire of a region on a slot: enable from its driver, lock bit from its flop,
    # the inverted enable between the two cells and the result to the clock gate. A slot with a
    # cell beyond the reach limit from the clock gate costs so much more that it is taken only
    # where no other is left: where the enable's driver stands far from the gate, wire alone
    # would as soon take spares beside the driver.
    def wire(region, slot):
        cells = [places[name] for name, pins in slot]
        total = distance(region['driver'], cells[0]) + distance(cells[-1], region['gate'])
        total += distance(region['lock'], cells[-1]) + distance(cells[0], cells[-1])
        if max(distance(cell, region['gate']) for cell in cells) > limit:
            total += BEYOND_REACH
        return total

    # Logic cells and pool centres, as the spare check measures reach
    cells = [(x, y) for name, (x, y, master) in places.items()
             if not name.startswith('spare_pool') and not master.startswith('RM_IHPSG13')
             and not re.match(r'sg13g2_(fill|decap)_', master)]
    centres = {}
    for pool in pools:
        members = [box for name, box in boxes.items() if name.startswith(pool + '_')]
        centres[pool] = ((min(b[0] for b in members) + max(b[2] for b in members)) / 2,
                         (min(b[1] for b in members) + max(b[3] for b in members)) / 2)

    # Least wire, with the spares left still within the reach limit for every type. Where a
    # type's reach breaks, the pool whose last cell of it would mend the reach most keeps that
    # cell, and the choice is made again.
    kept = set()
    while True:
        allowed = [slot for slot in slots if not any(name in kept for name, pins in slot)]
        cost = [[wire(region, slot) for slot in allowed] for region in regions]
        chosen = hungarian(cost)
        if len(chosen) < len(regions):
            raise SystemExit('the pools cannot give every region its gate')
        taken = {name for index in chosen.values() for name, pins in allowed[index]}
        broken = []
        for cell, count in content.items():
            kind = cell.replace('sg13g2_', '')
            if not any(name.startswith(kind + '_') for slot in SLOTS for name, pins in slot):
                continue
            holding = [pool for pool in pools
                       if any(f'{pool}_{kind}_{n}' not in taken for n in range(count))]
            worst = worst_reach(cells, [centres[pool] for pool in holding])
            if worst > limit:
                broken.append((worst, kind, count, [pool for pool in pools if pool not in holding]))
        if not broken:
            break
        worst, kind, count, emptied = max(broken)
        if not emptied:
            raise SystemExit(f'FAIL {kind} is beyond the reach limit with no spare taken: {worst:.1f} um')
        mend = min(emptied, key=lambda pool: worst_reach(
            cells, [centres[p] for p in pools if p not in emptied or p == pool]))
        kept.add(f'{mend}_{kind}_{count - 1}')
    slots = allowed

    print('# Spare cells that a fix of the region enables would take, as in the region lock of release 1.2.')
    print(f'# Generated by flow/lock_plan.py from {def_path}, with the least wire that leaves every')
    print(f'# cell type within the {limit:.0f} um reach limit')
    if kept:
        print(f'# Kept for reach: {", ".join(sorted(kept))}')
    print('# Nets: enable is the net on the region clock gate\'s GATE pin, lock its ATTR.L flop output,')
    print('# enable_n (new) the enable inverted, gated (new) the region\'s clock gate enable.')
    print('# Pins not named stay on their tie cell.')
    print('# region  spare                      to gate (um)  estimated wire (um)  pins')
    for index, region in enumerate(regions):
        slot = slots[chosen[index]]
        for name, pins in slot:
            reach = distance(places[name], region['gate'])
            print(f'{index:<9d} {name:<26s} {reach:12.1f}  {cost[index][chosen[index]]:19.1f}  {pins}')


main()
