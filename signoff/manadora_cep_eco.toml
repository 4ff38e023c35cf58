# release 1.1: the stop-field change as a functional ECO on the routed database of release 1.0
include = ["signoff/manadora_cep.limits.toml", "signoff/crossings_eco.toml", "signoff/power.toml", "signoff/frozen_eco.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/manadora_cep.v"
def = "build/eco/final/manadora_cep.def"
gds = "build/eco/final/manadora_cep.gds"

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

# the ECO's own targets, fixed from the patched synthesis before the ECO's layout was
# built. Against the release synthesis the patch changes 173 register, port and SRAM
# pin cones, which the patched synthesis builds from 635 gates and 78 new registers
# (713 cells). The layout may add 20 % to that for repair buffers, tree leaf buffers
# and tie cells. Each added cell's output net is new and its inputs join release nets,
# and the router moves neighbours around them: run r15, on an earlier form of the patch,
# rerouted 2.9 nets for each cell added, so 3.6 for each of the 713 are allowed
[[goal]]
figure = "cells_added"
max = 860

[[goal]]
figure = "nets_rerouted"
max = 2600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
