#!/bin/sh
# Runs the testbench of design.json in Poppy, four-state, once per plusargs entry (or only
# the runs named as arguments, such as "workload"). With -d another design file, such as
# eco/design.json, gives the sources and runs, and the logs go to a folder of its own.
# Exits 1 on any failing or missing run.
set -eu
cd "$(dirname "$0")/.."

design=design.json
work=build/bench_fourstate
while getopts d: option; do
    case $option in
        d) design=$OPTARG ;;
        *) echo "usage: $0 [-d DESIGN] [RUN...]" >&2; exit 1 ;;
    esac
done
shift $((OPTIND - 1))
[ -f "$design" ] || { echo "no design file $design" >&2; exit 1; }
[ "$design" = design.json ] || work="build/bench_fourstate_$(dirname "$design" | tr '/.' '__')"

command -v poppy >/dev/null 2>&1 || { echo "poppy not found" >&2; exit 1; }
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
[ -d "$kit/sg13g2_sram/verilog" ] || { echo "no SRAM models under $kit" >&2; exit 1; }

mkdir -p "$work"

# file list: SRAM models with their behavioural cores, the cell models, RTL and bench
python3 - "$work" "$kit" "$design" <<'EOF'
import json, sys
work, kit = sys.argv[1], sys.argv[2]
design = json.load(open(sys.argv[3]))
sram = kit + '/sg13g2_sram/verilog/'
cells = kit + '/sg13g2_stdcell/verilog/'
lines = ['+define+FUNCTIONAL',
         sram + 'RM_IHPSG13_1P_core_behavioral_bm_bist.v',
         sram + 'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v']
lines += [sram + macro + '.v' for macro in design['macros']]
lines += [cells + 'sg13g2_udp.v', '-v', cells + 'sg13g2_stdcell.v']
lines += design['files'] + design['bench']['files']
open(work + '/files.f', 'w').write('\n'.join(lines) + '\n')
open(work + '/runs.txt', 'w').write('\n'.join(design['bench']['plusargs']) + '\n')
open(work + '/top.txt', 'w').write(design['bench']['top'] + '\n')
period = design['clocks'][0]['period_ns']
open(work + '/period.txt', 'w').write('%g\n' % period)
EOF

top=$(cat "$work/top.txt")
period=$(cat "$work/period.txt")
status=0
ran=0
while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    if [ $# -gt 0 ]; then
        wanted=0
        for run in "$@"; do
            case "$name" in *"test=$run"*) wanted=1 ;; esac
        done
        [ $wanted -eq 1 ] || continue
    fi
    log="$work/$(echo "$name" | tr '=,' '__').log"
    ran=$((ran + 1))
    # shellcheck disable=SC2086
    if timeout 1800 poppy sim -f "$work/files.f" --top "$top" --timescale 1ns/1ps \
            $plusargs "+period_ns=$period" > "$log" 2>&1 \
       && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
        echo "$name: pass"
    else
        echo "$name: FAIL (see $log)"
        status=1
    fi
done < "$work/runs.txt"

[ $ran -gt 0 ] || { echo "no run matched" >&2; exit 1; }
exit $status
