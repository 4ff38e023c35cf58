#!/bin/sh
# One run of the testbench (such as "review2") in Poppy on the RTL files given, which may be a
# changed copy. RUN:CASE runs one case of a run that chooses its cases by +case (such as
# "review22:sensor_stop"). The log is WORK/RUN.log, or WORK/RUN_CASE.log. Exits 0 when the
# run passes, 1 when it fails, and 2 when it cannot run.
set -eu
cd "$(dirname "$0")/.."

[ $# -ge 3 ] || { echo "usage: $0 WORK RUN SOURCE..." >&2; exit 2; }
work=$1
run=${2%%:*}
case_name=""
name=$run
case "$2" in
    *:*) case_name=${2#*:}; name="${run}_$case_name" ;;
esac
shift 2

command -v poppy >/dev/null 2>&1 || { echo "poppy not found" >&2; exit 2; }
for source in "$@"; do
    [ -f "$source" ] || { echo "no source $source" >&2; exit 2; }
done
if [ -n "$case_name" ]; then
    grep -q "^ *\"$run\": " tb/manadora_tests.sv || { echo "no run $run in the testbench" >&2; exit 2; }
    grep -q "review22_selected(\"$case_name\")" tb/manadora_tests.sv || { echo "no case $case_name in the testbench" >&2; exit 2; }
else
    python3 -c 'import json, sys; sys.exit("+test=" + sys.argv[1] not in json.load(open("design.json"))["bench"]["plusargs"])' "$run" \
        || { echo "no run $run in design.json" >&2; exit 2; }
fi
mkdir -p "$work"
log="$work/$name.log"
rm -f "$log"

tools/kit_models.sh > "$work/files.f" || exit 2
printf '%s\n' "$@" >> "$work/files.f"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' >> "$work/files.f"
period=$(python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')

status=0
timeout 1800 poppy sim -f "$work/files.f" --top tb_manadora_cep --timescale 1ns/1ps -nospecify \
    "+test=$run" ${case_name:+"+case=$case_name"} "+period_ns=$period" > "$log" 2>&1 || status=$?
if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    echo "$name: pass"
    exit 0
fi
grep -m 5 'BENCH ERROR' "$log" || true
if grep -q '^BENCH FAIL' "$log"; then
    echo "$name: FAIL (see $log)"
    exit 1
fi
echo "$name: did not run to its end (see $log)"
exit 2
