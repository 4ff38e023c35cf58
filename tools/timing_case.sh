#!/bin/sh
# One case of a run that chooses its cases by +case (RUN:CASE, such as "review22:config_timing")
# in Poppy on a routed netlist with the delays of an SDF file, the synchronous inputs moved to
# the mean clock arrivals of the file given with -a, as in the stop-and-restart run. It passes
# when the run passes and no timing check fails after por_n outside the places where a signal
# is asynchronous by design (synchronizer first stages, reset synchronizers, the register
# port's flops). Exits 0 on a pass, 1 on a fail and 2 when it cannot run.
set -eu
cd "$(dirname "$0")/.."

usage="usage: $0 -d SDF -a ARRIVALS WORK THREADS RUN:CASE NETLIST"
sdf=
arrivals=
while getopts d:a: option; do
    case $option in
        d) sdf=$OPTARG ;;
        a) arrivals=$OPTARG ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
shift $((OPTIND - 1))
[ $# -eq 4 ] && [ -n "$sdf" ] && [ -n "$arrivals" ] || { echo "$usage" >&2; exit 2; }
work=$1
threads=$2
run=${3%%:*}
case_name=${3#*:}
netlist=$4
[ "$case_name" != "$3" ] || { echo "$usage" >&2; exit 2; }

command -v poppy >/dev/null 2>&1 || { echo "poppy not found" >&2; exit 2; }
for file in "$sdf" "$arrivals" "$netlist"; do
    [ -f "$file" ] || { echo "no file $file" >&2; exit 2; }
done
grep -q "review22_case == \"$case_name\"\|review22_selected(\"$case_name\")" tb/manadora_tests.sv \
    || { echo "no case $case_name in the testbench" >&2; exit 2; }
mkdir -p "$work"
log="$work/${run}_$case_name.log"
rm -f "$log" "$work/violations.tsv"

tools/kit_models.sh > "$work/files.f" || exit 2
echo "$netlist" >> "$work/files.f"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' >> "$work/files.f"
period=$(python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')

# the kit gives the scan data checks no condition on the scan enable, so a copy of the file
# goes without them, as in the stop-and-restart run
sed '/^ *(\(SETUP\|HOLD\) (\(posedge\|negedge\) SCD) /d' "$sdf" > "$work/functional.sdf"
reset_path=$(awk '$1 == "reset_to_output" && NF == 2 { print $2 }' "$arrivals")
[ -n "$reset_path" ] || { echo "no reset_to_output in $arrivals" >&2; exit 2; }
[ "$(grep -c '^clk_[a-z]* [0-9.]*$' "$arrivals")" -eq 5 ] || { echo "not five clock arrivals in $arrivals" >&2; exit 2; }
settle=$(awk -v path="$reset_path" 'BEGIN { printf "%.3f", path + 0.2 }')
margin=$(awk '/^clk_/ && $2 > latest { latest = $2 } END { printf "%.3f", latest + 1.0 }' "$arrivals")
timing="-sdf max:tb_manadora_cep.dut=$work/functional.sdf -tchk_report $work/violations.tsv"
timing="$timing +settle_ns=$settle +edge_margin_ns=$margin"
for clock in sns rxu rxd; do
    arrival=$(awk -v name="clk_$clock" '$1 == name { print $2 }' "$arrivals")
    timing="$timing +delay_${clock}_ns=$arrival"
done

status=0
# shellcheck disable=SC2086
timeout 3600 poppy sim -f "$work/files.f" --top tb_manadora_cep --timescale 1ns/1ps --threads "$threads" \
    $timing "+test=$run" "+case=$case_name" "+period_ns=$period" > "$log" 2>&1 || status=$?

annotated=$(grep -m 1 '^\[sdf\] ' "$log" || true)
case "$annotated" in
    *"(0 not found, 0 CELLTYPE mismatch)"*"parse errors 0"*) ;;
    *) echo "$run:$case_name: did not run with the whole SDF (see $log)"; exit 2 ;;
esac
released=$(sed -n 's/^\[\([0-9]*\)\] por_n released$/\1/p' "$log" | head -n 1)
[ -n "$released" ] && [ -f "$work/violations.tsv" ] || { echo "$run:$case_name: no timing check report (see $log)"; exit 2; }
awk -F '\t' -v released="$released" '
    NR == 1 { next }
    $1 < released { early++; next }
    $2 ~ /\.first_stage(\[[0-9]+\])?\$/ { crossing++; next }
    $2 ~ /\.u_rst_(core|sns|rxu|rxd|tx)\./ { resets++; next }
    $2 ~ /\.u_cfg_regs\.(we_q|addr_q\[[0-9]+\]|wdata_q\[[0-9]+\])\$/ { port++; next }
    { late++; if (late <= 40) print "timing check: " $0 }
    END {
        printf "timing checks: %d before por_n rose, %d at synchronizer first stages, ", early, crossing
        printf "%d at reset synchronizers, %d at register port flops, %d elsewhere\n", resets, port, late
    }
' "$work/violations.tsv" | tee "$work/violations.txt"
late=$(sed -n 's/.*, \([0-9]*\) elsewhere$/\1/p' "$work/violations.txt")
[ -n "$late" ] || { echo "$run:$case_name: timing check summary not read"; exit 2; }

verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1 || true)
if [ "$status" -eq 0 ] && [ "$late" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "$run:$case_name: pass"
    exit 0
fi
if [ "$verdict" = "BENCH PASS" ] || [ "$verdict" = "BENCH FAIL" ]; then
    echo "$run:$case_name: FAIL ($verdict, $late timing checks elsewhere; see $log)"
    exit 1
fi
echo "$run:$case_name: did not run to its end (see $log)"
exit 2
