#!/bin/sh
# One run of the testbench (such as "flow") in Poppy on the RTL, with tb/interface_probe.sv bound
# into a copy of the testbench top. The log is WORK/RUN.log and the probe's lines WORK/RUN.probe;
# every file of a run is named by the run, so that runs share WORK side by side.
# Exits 0 when the run passes and the probe printed its end line, 1 when the run fails, and 2
# when it cannot run or the probe's lines are missing. PROBE_FILE gives another probe source,
# for the bad input.
set -eu
cd "$(dirname "$0")/.."

[ $# -eq 2 ] || { echo "usage: $0 WORK RUN" >&2; exit 2; }
work=$1
run=$2
command -v poppy >/dev/null 2>&1 || { echo "poppy not found" >&2; exit 2; }
python3 -c 'import json, sys; sys.exit("+test=" + sys.argv[1] not in json.load(open("design.json"))["bench"]["plusargs"])' "$run" \
    || { echo "no run $run in design.json" >&2; exit 2; }
mkdir -p "$work"
log="$work/$run.log"
rm -f "$log" "$work/$run.probe"

probe=${PROBE_FILE:-tb/interface_probe.sv}
[ -f "$probe" ] || { echo "no probe $probe" >&2; exit 2; }
top=tb/tb_manadora_cep.sv
grep -q '^endmodule' "$top" || { echo "no endmodule in $top" >&2; exit 2; }
sed 's/^endmodule/  interface_probe probe ();\nendmodule/' "$top" > "$work/$run.top.sv"

tools/kit_models.sh > "$work/$run.files.f" || exit 2
python3 -c '
import json
d = json.load(open("design.json"))
print("\n".join(d["files"]))
print("\n".join(f for f in d["bench"]["files"] if not f.endswith("tb_manadora_cep.sv")))
' >> "$work/$run.files.f"
printf '%s\n' "$probe" "$work/$run.top.sv" >> "$work/$run.files.f"
period=$(python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')

status=0
timeout 1800 poppy sim -f "$work/$run.files.f" --top tb_manadora_cep --timescale 1ns/1ps -nospecify \
    "+test=$run" "+period_ns=$period" > "$log" 2>&1 || status=$?
grep '^PROBE' "$log" > "$work/$run.probe" || true
if [ $status -ne 0 ] || [ "$(grep -c '^BENCH PASS' "$log")" -ne 1 ] || grep -q '^BENCH FAIL' "$log"; then
    grep -m 5 'BENCH ERROR' "$log" || true
    if grep -q '^BENCH FAIL' "$log"; then
        echo "$run: FAIL (see $log)"
        exit 1
    fi
    echo "$run: did not run to its end (see $log)"
    exit 2
fi
grep -q '^PROBE end$' "$work/$run.probe" || { echo "$run: the probe printed no end line (see $log)"; exit 2; }
grep -q '^PROBE fill: pair' "$work/$run.probe" && grep -q '^PROBE fill: coincidence' "$work/$run.probe" \
    || { echo "$run: a fill line is missing (see $log)"; exit 2; }
echo "$run: pass"
cat "$work/$run.probe"
