set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set stage   $::env(PICTURE_STAGE)
read_def $results/$stage/$design.def

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
