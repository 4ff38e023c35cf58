#!/bin/sh
# The stop-and-restart run (+test=stops) in Poppy, on the RTL or on a netlist. With -d the
# netlist takes the delays of an SDF file, and the inputs of each domain move to the mean
# clock arrival listed in the file given with -a. With -u every second core stop goes
# without a drain.
set -eu
cd "$(dirname "$0")/.."

usage="usage: $0 [-u] [-d SDF -a ARRIVALS] WORK THREADS SEED STOPS SOURCE..."
sdf=
arrivals=
undrained=
while getopts ud:a: option; do
    case $option in
        u) undrained=+undrained ;;
        d) sdf=$OPTARG ;;
        a) arrivals=$OPTARG ;;
        *) echo "$usage" >&2; exit 1 ;;
    esac
done
shift $((OPTIND - 1))
[ $# -ge 5 ] || { echo "$usage" >&2; exit 1; }
case "${sdf:+d}${arrivals:+a}" in
    ''|da) ;;
    *) echo "$usage" >&2; exit 1 ;;
esac
work=$1
threads=$2
seed=$3
stops=$4
shift 4

command -v poppy >/dev/null 2>&1 || { echo "poppy not found" >&2; exit 1; }
for source in "$@"; do
    [ -f "$source" ] || { echo "no source $source" >&2; exit 1; }
done
mkdir -p "$work"
rm -f "$work/stops.log" "$work/violations.tsv"

tools/kit_models.sh > "$work/files.f"
printf '%s\n' "$@" >> "$work/files.f"
# the bench of the design file that BENCH_DESIGN names, design.json by default
design=${BENCH_DESIGN:-design.json}
[ -f "$design" ] || { echo "no design file $design" >&2; exit 1; }
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design" >> "$work/files.f"
period=$(python3 -c 'import json, sys; print("%g" % json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# zero delay without SDF. With it, the synchronous inputs move to their clock's mean arrival,
# the forced outputs are judged once the longest reset path to them has passed, and resets
# and register requests keep 1 ns more than the latest mean arrival from the clock edges,
# because within the clock's insertion delay of an edge the cycle that takes them moves.
if [ -z "$sdf" ]; then
    timing="-nospecify"
else
    [ -f "$sdf" ] || { echo "no SDF $sdf" >&2; exit 1; }
    [ -f "$arrivals" ] || { echo "no clock arrivals $arrivals" >&2; exit 1; }
    # the kit gives the scan data checks no condition on the scan enable, so in functional
    # mode they fire on the chain's neighbour, and a copy of the file goes without them
    sed '/^ *(\(SETUP\|HOLD\) (\(posedge\|negedge\) SCD) /d' "$sdf" > "$work/functional.sdf"
    checks=$(grep -c '(\(SETUP\|HOLD\) (\(posedge\|negedge\) SCD) ' "$sdf" || true)
    echo "scan data checks taken out of the SDF: $checks"
    reset_path=$(awk '$1 == "reset_to_output" && NF == 2 { print $2 }' "$arrivals")
    [ -n "$reset_path" ] || { echo "no reset_to_output in $arrivals" >&2; exit 1; }
    settle=$(awk -v path="$reset_path" 'BEGIN { printf "%.3f", path + 0.2 }')
    [ "$(grep -c '^clk_[a-z]* [0-9.]*$' "$arrivals")" -eq 5 ] || { echo "not five clock arrivals in $arrivals" >&2; exit 1; }
    margin=$(awk '/^clk_/ && $2 > latest { latest = $2 } END { printf "%.3f", latest + 1.0 }' "$arrivals")
    timing="-sdf max:tb_manadora_cep.dut=$work/functional.sdf -tchk_report $work/violations.tsv"
    timing="$timing +settle_ns=$settle +edge_margin_ns=$margin"
    for clock in sns rxu rxd; do
        arrival=$(awk -v name="clk_$clock" '$1 == name { print $2 }' "$arrivals")
        timing="$timing +delay_${clock}_ns=$arrival"
    done
fi

commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
[ -z "$(git status --porcelain -- rtl tb eco 2>/dev/null)" ] || commit="$commit with changes to rtl, tb or eco"
echo "stop-and-restart run on $*"
echo "bench of $design"
echo "commit $commit, seed $seed, $stops stops, ${sdf:-zero delay}${undrained:+, undrained core stops}"
[ -z "$sdf" ] || echo "outputs judged $settle ns after a reset falls, resets and requests $margin ns from edges"

start=$(date +%s)
status=0
# shellcheck disable=SC2086
timeout 7200 poppy sim -f "$work/files.f" --top tb_manadora_cep --timescale 1ns/1ps --threads "$threads" --seed "$seed" \
    $timing $undrained +test=stops "+seed=$seed" "+stops=$stops" "+period_ns=$period" > "$work/stops.log" 2>&1 || status=$?
end=$(date +%s)

sed -n '/^Stop-and-restart report/,/^unaccounted for: /p' "$work/stops.log"
grep -m 20 'BENCH ERROR' "$work/stops.log" || true
echo "run time: $((end - start)) s"

# every cell of the netlist takes its delays
if [ -n "$sdf" ]; then
    annotated=$(grep -m 1 '^\[sdf\] ' "$work/stops.log" || true)
    echo "$annotated" | cut -c 1-200
    case "$annotated" in
        *"(0 not found, 0 CELLTYPE mismatch)"*"parse errors 0"*) ;;
        *) echo "stops: FAIL (the SDF was not applied whole)"; exit 1 ;;
    esac
fi

# after por_n, timing checks may fail only where a signal is asynchronous by design: the first
# stage of a synchronizer, the reset synchronizers, which take por_n and the domain resets
# straight from the pins, and the register port's flops, which sample cfg_we, cfg_addr and
# cfg_wdata every cycle and are read only after cfg_req has passed its synchronizer
late=0
if [ -n "$sdf" ]; then
    released=$(sed -n 's/^\[\([0-9]*\)\] por_n released$/\1/p' "$work/stops.log" | head -n 1)
    [ -n "$released" ] && [ -f "$work/violations.tsv" ] || { echo "stops: FAIL (no timing check report)"; exit 1; }
    awk -F '\t' -v released="$released" '
        NR == 1 { next }
        $1 < released { early++; next }
        $2 ~ /\.first_stage(\[[0-9]+\])?\$/ { crossing++; next }
        $2 ~ /\.u_rst_(core|sns|rxu|rxd|tx)\./ { resets++; next }
        $2 ~ /\.u_cfg_regs\.(we_q|addr_q\[[0-9]+\]|wdata_q\[[0-9]+\])\$/ { port++; next }
        { late++; if (late <= 10) print "timing check: " $0 }
        END {
            printf "timing checks: %d before por_n rose, %d at synchronizer first stages, ", early, crossing
            printf "%d at reset synchronizers, %d at register port flops, %d elsewhere\n", resets, port, late
        }
    ' "$work/violations.tsv" | tee "$work/violations.txt"
    late=$(sed -n 's/.*, \([0-9]*\) elsewhere$/\1/p' "$work/violations.txt")
fi

verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$work/stops.log" | tail -n 1 || true)
if [ "$status" -eq 0 ] && [ "$late" = 0 ] && [ "$verdict" = "BENCH PASS" ] \
   && grep -qx 'unaccounted for: 0' "$work/stops.log"; then
    echo "stops: pass"
    exit 0
fi
echo "stops: FAIL (exit $status; see $work/stops.log)"
exit 1
