#!/bin/bash
# Equivalence of a placed netlist with the RTL
# The scan chains are held off by scan_en = 0, and the scan outputs, which the RTL ties low, leave both
# sides. eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below.
set -euo pipefail

design=$1
netlist=$2
work=$(realpath -m "$3")
stages=$4
libs=$5
sources=$6

rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Reference without the scan outputs
gatesyn ref --top "$design" $(for lib in $libs; do echo --lib "$lib"; done) --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources

# Netlist without the scan outputs: the port becomes a plain wire
sed -e '/^module /,/);/ s/\bscan_out\b, *//; /^module /,/);/ s/, *\bscan_out\b//' \
    -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
    "$netlist" > "$work/in/net.v"

liberty_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
constants: {scan_en: 0}
budget_wall_s: 900
JOB

cd "$work"
eqcheck --config job.yaml
