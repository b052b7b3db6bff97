#!/bin/sh
# Equivalence of a netlist with the RTL reference, by eqcheck
#   tools/equiv.sh WORK NETLIST REFERENCE STAGES [scan]
# EQUIV, THREADS and LIBERTY come from tools.mk. With scan, the netlist holds stitched
# chains: scan_en is held at 0 and the scan outputs are taken off the netlist, and the
# reference must have been written without them.
set -eu

work=$1
netlist=$2
reference=$3
stages=$4
kind=${5:-plain}

# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in
# the real folder of WORK with every input copied one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"
cp -r "$stages" "$work/in/stages"

if [ "$kind" = scan ]; then
  # The scan outputs leave the port list and stay as plain wires
  perl -0pe 's/(module\s+mmu\s*\([^;]*?)\bscan_out\s*,\s*/$1/s; s/(module\s+mmu\s*\([^;]*?),\s*scan_out\s*\)/$1)/s; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;/$1wire$2 scan_out;/m' \
    "$netlist" > "$work/in/netlist.v"
  if grep -q "output.*scan_out" "$work/in/netlist.v"; then
    echo "equiv: scan_out is still an output of the netlist copy" >&2
    exit 1
  fi
  constants="constants: {scan_en: 0}"
else
  cp "$netlist" "$work/in/netlist.v"
  constants=""
fi

libraries=""
for library in $LIBERTY; do
  libraries="$libraries${libraries:+, }'$library'"
done

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'mmu'
verilog_design2_top: 'mmu'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
$constants
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 3600
threads: $THREADS
EOF

cd "$work"
$EQUIV --config job.yaml
