#!/bin/bash
# usage: tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR [scan]
# exit 0 proved, 1 a difference, 2 no answer, 3 the check could not run
set -euo pipefail

# any stop short of a verdict, a missing input or variable among them, is exit 3
outcome=
trap '[ -n "$outcome" ] || { echo "equivalence: FAIL, the check could not run"; exit 3; }' EXIT

[ $# -ge 3 ] || { echo "usage: $0 NETLIST STAGES_DIR WORK_DIR [scan]" >&2; exit 3; }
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
seconds=${EQUIVALENCE_SECONDS:-1800}

# an x of the reference is no don't care: the netlist must agree whatever it holds
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_sns, clk_rxu, clk_rxd, clk_tx]
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $NUM_CORES
budget_wall_s: $seconds
report_json: report.json
log_file: eqcheck.log
JOB

# a proof that ends without an answer fails as a difference does
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
read -r verdict why < <(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print(report["verdict"], report["why"])' report.json)

case "$status $verdict" in
    "0 EQUIVALENT")
        outcome=0
        echo "equivalence: pass, $netlist" ;;
    "1 NOT-EQUIVALENT")
        outcome=1
        echo "equivalence: FAIL, the netlist differs from the RTL: $why" ;;
    "2 INCONCLUSIVE")
        outcome=2
        echo "equivalence: FAIL, no answer: $why" ;;
    *)
        outcome=3
        echo "equivalence: FAIL, the check could not run (exit $status, $verdict)" ;;
esac
exit "$outcome"
