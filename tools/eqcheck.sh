#!/bin/bash
# usage: tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR [scan]
set -euo pipefail

netlist=$1
stages=$2
work=$(realpath -m "$3")
scan=${4:-}

# the checker refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/inputs"

libraries=()
for library in $SLOW_LIB_FILES; do
    libraries+=(--lib "$library")
done

# a layout's netlist has scan: its scan outputs leave both sides, and the scan data
# pins that no chain reaches yet are tied low in the copy, as the checker refuses
# open inputs
remove=()
if [ "$scan" = scan ]; then
    remove=(--remove-port scan_out)
    perl -0pe 's/^(\s*)scan_out,\n//m; s/^(\s*)output(\s+\[7:0\])?\s+scan_out;/$1wire$2 scan_out;/m;
               s/(sg13g2_sdfrbpq_\d+\s+\S+\s+\()((?:(?!\);).)*?\);)/index($2, ".SCD(") < 0 ? "$1.SCD(1\x27b0),$2" : "$1$2"/gse' \
        "$netlist" > "$work/inputs/net.v"
else
    cp "$netlist" "$work/inputs/net.v"
fi
cp -r "$(realpath "$stages")" "$work/inputs/stages"

gatesyn ref --top "$DESIGN_NAME" --threads "$NUM_CORES" "${libraries[@]}" "${remove[@]}" \
    --findings "$work/inputs/findings.txt" -o "$work/inputs/ref.v" $VERILOG_FILES > "$work/ref.log" 2>&1

liberty=$(printf "'%s', " $SLOW_LIB_FILES)

# where the RTL leaves a value open (x, reads past an array's end, undriven nets),
# the netlist may take any value there
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/inputs/findings.txt"; then
    golden_x=dont_care
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk_core, clk_sns, clk_rxu, clk_rxd, clk_tx]
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $NUM_CORES
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
