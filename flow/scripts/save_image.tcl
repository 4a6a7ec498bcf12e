# Picture of a stage from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE_STEM).def

# Placement density on a grid of IMAGE_GRID um, with the macros and
# blocks. Cells themselves are drawn only at a scale whose picture is too
# large to keep, and the supply straps and the routing would hide the
# placement.
gui::set_heatmap Placement GridX $::env(IMAGE_GRID)
gui::set_heatmap Placement GridY $::env(IMAGE_GRID)
set options [list -display_option [list "Heat Maps/Placement Density" true]]
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
    lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
