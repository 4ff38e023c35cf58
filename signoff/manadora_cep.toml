include = ["signoff/manadora_cep.limits.toml", "signoff/crossings.toml", "signoff/power.toml"]
design = "design.json"

# the stage whose DEF is judged: final, or cts for a power run before routing
[vars]
layout = "final"

[files]
synth = "build/flow/synth/manadora_cep.v"
def = "build/flow/$layout/manadora_cep.def"
gds = "build/flow/final/manadora_cep.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the kit's own views: the flow platform's copy of this Liberty limits the read data
# pins to a load of 0.064 fF, which no wire meets
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# scan shift: the tester gives every port half of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan ports in functional mode keep the same budget, since scan_en alone selects them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# the chains are stitched by location after placement; in functional mode the
# scan enable is low and the scan outputs are no function of the RTL
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, so the RTL ties scan_out low"

# the power goal (at most 60 mW) and release 2.x's die area (3.877 to 3.921 mm2) are
# the specification's, in the locked limits
