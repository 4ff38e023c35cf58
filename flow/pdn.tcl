set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $results/scan/$design.odb
read_sdc $::env(SDC_FILE)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails joined to the block's supply pins on TopMetal1, where the
# chip's TopMetal2 straps feed it. Metal5 runs along the rails, so stripes of it
# here would only stand in the way of the rails' via stacks (PDN-0179)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their VDD!, VDDARRAY! and VSS! run upright on Metal4, so Metal5
# stripes cross them and climb to the core grid's TopMetal1
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {RM_IHPSG13_.*} -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $results/pdn/$design.odb
write_def $results/pdn/$design.def
