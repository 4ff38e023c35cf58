#!/bin/sh
# The sustained workload (+test=workload) in Poppy on the RTL, with a counter bound to
# every clock gate: the cycles of its clock and those in which its enable is high.
set -eu
cd "$(dirname "$0")/.."

[ $# -eq 2 ] || { echo "usage: $0 WORK SEED" >&2; exit 1; }
work=$1
seed=$2
command -v poppy >/dev/null 2>&1 || { echo "poppy not found" >&2; exit 1; }
mkdir -p "$work"
rm -f "$work/duty.tsv" "$work/workload.log"

tools/kit_models.sh > "$work/files.f"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' >> "$work/files.f"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' >> "$work/files.f"
echo tb/gate_duty.sv >> "$work/files.f"
period=$(python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')

timeout 1800 poppy sim -f "$work/files.f" --top tb_manadora_cep --timescale 1ns/1ps --seed "$seed" \
    +test=workload "+period_ns=$period" > "$work/workload.log" 2>&1
grep -q '^BENCH PASS' "$work/workload.log" || { echo "gate duty: FAIL (the workload did not pass)"; exit 1; }
printf 'gate\topen_cycles\tcycles\n' > "$work/duty.tsv"
sed -n 's/^gate duty tb_manadora_cep\.dut\.\(.*\)\.u_duty \([0-9]*\) \([0-9]*\)$/\1\t\2\t\3/p' "$work/workload.log" >> "$work/duty.tsv"
gates=$(($(wc -l < "$work/duty.tsv") - 1))
[ "$gates" -gt 0 ] || { echo "gate duty: FAIL (no gate reported)"; exit 1; }
echo "gate duty: $gates gates"
