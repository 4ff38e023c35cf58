#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
sram="$kit/sg13g2_sram/verilog"
cells="$kit/sg13g2_stdcell/verilog"
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

echo "+define+FUNCTIONAL"
for file in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -f "$file" ] || { echo "missing $file" >&2; exit 1; }
    echo "$file"
done
for macro in $macros; do
    [ -f "$sram/$macro.v" ] || { echo "missing $sram/$macro.v" >&2; exit 1; }
    echo "$sram/$macro.v"
done
[ -f "$cells/sg13g2_udp.v" ] && [ -f "$cells/sg13g2_stdcell.v" ] || { echo "no cell models in $cells" >&2; exit 1; }
echo "$cells/sg13g2_udp.v"
echo "-v $cells/sg13g2_stdcell.v"
