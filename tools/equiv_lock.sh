#!/bin/sh
# Difference of a netlist from the one it was changed from, by eqcheck
#   tools/equiv_lock.sh WORK BEFORE AFTER POINTS
# EQUIV, THREADS and LIBERTY come from tools.mk.
# The change must show as a difference at exactly the compare points listed in POINTS, one name
# a line as eqcheck prints them, each seen with the old value 1 and the new value 0, and
# nowhere else. An equal pair of netlists, an undecided point or any other difference fails.
set -eu

work=$1
before=$2
after=$3
points=$4

# The ECO job, with room to report every differing point (the checker's default is 16)
status=0
EQUIV_JOB_EXTRA="max_reported_differences: 1000" tools/equiv_eco.sh "$work" "$before" "$after" \
  > "$work.log" 2>&1 || status=$?
if [ "$status" -ne 1 ]; then
  echo "equivalence run ended with exit $status, not with a difference; see $work.log"
  exit 1
fi

python3 - "$work/report.json" "$points" <<'CHECK'
import json
import sys

report = json.load(open(sys.argv[1]))
expected = [line.strip() for line in open(sys.argv[2]) if line.strip() and not line.startswith('#')]
diagnosis = report.get('diagnosis') or {}
failing = diagnosis.get('failing')
faults = []
if report.get('verdict') != 'NOT-EQUIVALENT':
    faults.append(f'verdict {report.get("verdict")}')
if failing is None:
    faults.append('the report has no list of differing points')
    failing = []
if diagnosis.get('undecided'):
    faults.append(f'{diagnosis["undecided"]} points undecided')
if diagnosis.get('failing_found') != len(failing):
    faults.append(f'{diagnosis.get("failing_found")} points differ, {len(failing)} of them reported')
found = {}
for point in failing:
    found[point['golden']] = point
    if point['golden'] != point['candidate']:
        faults.append(f'{point["golden"]} paired with {point["candidate"]}')
    if point.get('values') != [1, 0]:
        faults.append(f'{point["golden"]}: values {point.get("values")}, not 1 before and 0 after')
missing = [name for name in expected if name not in found]
extra = [name for name in found if name not in expected]
if missing:
    faults.append(f'{len(missing)} listed points do not differ, first {missing[0]}')
if extra:
    faults.append(f'{len(extra)} points differ that are not listed, first {extra[0]}')
print(f'{len(found)} points differ, {len(expected)} listed')
for name in sorted(found):
    leaves = found[name].get('leaves', {})
    print(f'  {name}: ' + ', '.join(f'{leaf}={value}' for leaf, value in sorted(leaves.items())))
for fault in faults:
    print(f'FAIL {fault}')
print('DIFFERENCE CHECK FAILED' if faults else 'DIFFERENCE CHECK PASSED')
sys.exit(1 if faults else 0)
CHECK
