#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

[ $# -ge 4 ] || { echo "usage: $0 WORK THREADS KNOWN_AFTER SOURCE..." >&2; exit 1; }
work=$1
threads=$2
known_after=$3
shift 3

command -v poppy >/dev/null 2>&1 || { echo "poppy not found" >&2; exit 1; }
for source in "$@"; do
    [ -f "$source" ] || { echo "no source $source" >&2; exit 1; }
done
mkdir -p "$work"

tools/kit_models.sh > "$work/files.f"
printf '%s\n' "$@" tb/tb_reset_known.sv >> "$work/files.f"

status=0
timeout 1800 poppy sim -f "$work/files.f" --top tb_reset_known --timescale 1ns/1ps -nospecify \
    --threads "$threads" "+known_after=$known_after" +reset_cycles=16 +run_cycles=800 > "$work/reset.log" 2>&1 || status=$?

grep -E '^(FAIL: |clk_[a-z]+: |checked from )' "$work/reset.log" | head -30 || true
domains=$(grep -cE '^clk_(core|sns|tx): [0-9]+ cycles after release' "$work/reset.log" || true)
if [ "$status" -eq 0 ] && [ "$domains" -eq 3 ] && [ "$(tail -n 1 "$work/reset.log")" = "RESET KNOWN PASS" ]; then
    echo "reset known: pass, from cycle $known_after after release"
    exit 0
fi
echo "reset known: FAIL (exit $status; see $work/reset.log)"
exit 1
