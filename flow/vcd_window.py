#!/usr/bin/env python3
"""VCD cut at the end of a window: vcd_window.py IN OUT END_NS"""
import re
import sys

UNITS = {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0, 'ps': 1e-3, 'fs': 1e-6}


def main():
    source, target, end_ns = sys.argv[1], sys.argv[2], float(sys.argv[3])
    header = ''
    with open(source) as dump, open(target, 'w') as out:
        for line in dump:
            out.write(line)
            header += line
            if '$enddefinitions' in line:
                break
        else:
            raise SystemExit(f'{source}: no end of the definitions')
        scale = re.search(r'\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end', header)
        if not scale:
            raise SystemExit(f'{source}: no timescale in the header')
        end_step = end_ns / (int(scale.group(1)) * UNITS[scale.group(2)])
        reached = False
        for line in dump:
            if line.startswith('#'):
                if float(line[1:]) > end_step:
                    reached = True
                    break
            out.write(line)
        if not reached:
            raise SystemExit(f'{source}: the dump ends before {end_ns} ns')


main()
