set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $results/place/$design.def

save_image -width 1600 $results/place/$design.png
