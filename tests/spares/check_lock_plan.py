#!/usr/bin/env python3
"""Region lock plan against the reach limit: check_lock_plan.py PLAN LIMIT_UM"""
import re
import sys


def main():
    path, limit = sys.argv[1], float(sys.argv[2])
    farthest = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith('#') or not line.strip():
            continue
        match = re.match(r'(\d+)\s+(spare_pool\d+_\S+)\s+(\d+\.\d)\s+(\d+\.\d)\s+\S+=', line)
        if not match:
            raise SystemExit(f'FAIL {path}:{number}: unread line: {line.rstrip()}')
        region, reach = int(match.group(1)), float(match.group(3))
        farthest[region] = max(farthest.get(region, 0.0), reach)
    if not farthest:
        raise SystemExit(f'FAIL {path}: no region in the plan')
    missing = sorted(set(range(max(farthest) + 1)) - set(farthest))
    beyond = {region: reach for region, reach in farthest.items() if reach > limit}
    print(f'{len(farthest)} regions, farthest gate {max(farthest.values()):.1f} um from its clock gate, limit {limit:.0f} um')
    if missing:
        print(f'FAIL regions without gates: {missing}')
    for region, reach in sorted(beyond.items()):
        print(f'FAIL region {region}: a gate {reach:.1f} um from its clock gate')
    if missing or beyond:
        print('LOCK PLAN FAILED')
        sys.exit(1)
    print('LOCK PLAN PASSED')


main()
