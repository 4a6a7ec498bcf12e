# Timing and area of a stage's database

source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(STAGE_STEM)
load_design $stem.odb [file tail [lindex [find_sdc_file $stem.odb] 1]]
set stage [string index $stem 0]
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}
if {$stage >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Worst over both corners: setup binds at the slow one, hold at the fast
puts "== setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "== hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

foreach scene [sta::scenes] {
    set corner [$scene name]
    puts "== $corner"
    report_checks -path_delay max -scene $corner -group_path_count 5 -format end
    report_checks -path_delay min -scene $corner -group_path_count 5 -format end
}
report_checks -path_delay max -scene slow -fields {slew cap fanout}
report_checks -path_delay min -scene fast
report_clock_skew
