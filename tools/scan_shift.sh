#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

[ $# -eq 4 ] || { echo "usage: $0 NETLIST CHAINS WORK THREADS" >&2; exit 1; }
netlist=$1
chains=$2
work=$3
threads=$4

command -v poppy >/dev/null 2>&1 || { echo "poppy not found" >&2; exit 1; }
[ -f "$netlist" ] || { echo "no netlist $netlist" >&2; exit 1; }
[ -f "$chains" ] || { echo "no chain listing $chains" >&2; exit 1; }
# the listing and the netlist come from one layout when every listed flop is in it
missing=$(awk 'NR == FNR { if ($1 ~ /^sg13g2_sdf/) { name = $2; sub(/^\\/, "", name); names[name] = 1 } next }
    NF == 1 { name = $1; gsub(/\\/, "", name); if (!(name in names)) count++ } END { print count + 0 }' \
    "$netlist" "$chains")
[ "$missing" -eq 0 ] || { echo "$missing flops of $chains are not in $netlist" >&2; exit 1; }
mkdir -p "$work"

# lengths from the headers, each held to the flops listed under it
awk '
    /^chain / {
        if ($2 != chains || $5 != "scan_in[" $2 "]" || $6 != "scan_out[" $2 "]" || $4 !~ /^[0-9]+$/) {
            print "unexpected header: " $0 > "/dev/stderr"
            exit 1
        }
        length_of[chains++] = $4
        next
    }
    NF == 1 && chains > 0 { listed[chains - 1]++; next }
    NF > 0 { print "unexpected line: " $0 > "/dev/stderr"; exit 1 }
    END {
        if (chains != 8) {
            print "expected 8 chains, found " chains > "/dev/stderr"
            exit 1
        }
        for (chain = 0; chain < chains; chain++) {
            if (listed[chain] != length_of[chain]) {
                print "chain " chain " lists " listed[chain] " flops for " length_of[chain] > "/dev/stderr"
                exit 1
            }
            printf "+length%d=%d\n", chain, length_of[chain]
        }
    }' "$chains" > "$work/lengths.txt"

# every scan flop of the netlist must be on a chain, but the spare flops, which hold
# their scan inputs tied
flops=$(grep -E '^ *sg13g2_sdf[a-z]+_[0-9]+ ' "$netlist" | grep -cvE '^ *sg13g2_sdf[a-z]+_[0-9]+ +spare_' || true)
listed=$(awk '/^chain / { total += $4 } END { print total + 0 }' "$chains")
[ "$flops" -eq "$listed" ] || { echo "$flops scan flops in the netlist, $listed on chains" >&2; exit 1; }

tools/kit_models.sh > "$work/files.f"
echo "$netlist" >> "$work/files.f"
echo tb/tb_scan_shift.sv >> "$work/files.f"

status=0
timeout 1800 poppy sim -f "$work/files.f" --top tb_scan_shift --timescale 1ns/1ps -nospecify \
    --threads "$threads" $(cat "$work/lengths.txt") +seed=1 +period_ns=40 > "$work/shift.log" 2>&1 || status=$?

grep -E '^chain [0-9]+: ' "$work/shift.log" || true
passed=$(grep -cE '^chain [0-9]+: [0-9]+ flops, [0-9]+ bits out after [0-9]+ cycles$' "$work/shift.log" || true)
if [ "$status" -eq 0 ] && [ "$passed" -eq 8 ] && [ "$(tail -n 1 "$work/shift.log")" = "SCAN SHIFT PASS" ]; then
    echo "scan shift: pass, $flops flops on 8 chains"
    exit 0
fi
echo "scan shift: FAIL (exit $status, $passed of 8 chains; see $work/shift.log)"
exit 1
