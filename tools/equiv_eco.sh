#!/bin/sh
# Equivalence of an ECO round's netlist with the frozen layout netlist, by eqcheck
#   tools/equiv_eco.sh WORK GOLDEN CANDIDATE
# EQUIV, THREADS and LIBERTY come from tools.mk. Both netlists hold the same stitched scan
# chains, so nothing is held and every port, scan_out included, is compared. A timing ECO
# keeps every register, so registers are paired one to one by name (strict mode).
set -eu

work=$1
golden=$2
candidate=$3

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

libraries=""
for library in $LIBERTY; do
  libraries="$libraries${libraries:+, }'$library'"
done

cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'mmu'
verilog_design2_top: 'mmu'
liberty_files: [$libraries]
registers: paired
clock: ['clk', 'axi_clk']
control_rule: off
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 3600
threads: $THREADS
JOB

cd "$work"
$EQUIV --config job.yaml
