# Power of each instance for the static drop, at the typical corner

# This is an estimate without a workload: every input and every register
# output toggles IR_ACTIVITY times a cycle, and the logic between them takes
# what that gives. Sign-off takes its power from the virus run instead.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stem $::env(STAGE_STEM)
read_db $::env(RESULTS_DIR)/$stem.odb

set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
    read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Sheet and via resistances for the drop, as the platform's layer values
# give them; openroad reads no Liberty there and cannot take those values
# itself.
if {[info exists ::env(IR_LAYER_RC)]} {
    source $::env(IR_LAYER_RC)
}
set out [open $::env(IR_POWER_FILE).ohms w]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
        puts $out "[$layer getName] [$layer getResistance]"
    }
}
close $out

set_power_activity -input -activity $::env(IR_ACTIVITY)
set_power_activity -global -activity $::env(IR_ACTIVITY)

# Macros and blocks
# The SRAM views carry a placeholder power, to which IR_MACRO_POWER adds
# the rest of each macro's figure at full access, in watts. A hardened
# block draws the total of its own estimate, from IR_BLOCK_POWER.
set added {}
foreach {master watts} $::env(IR_MACRO_POWER) {
    dict set added $master $watts
}
set blocks {}
foreach {master file} [expr {[info exists ::env(IR_BLOCK_POWER)] ? $::env(IR_BLOCK_POWER) : {}}] {
    set stream [open $file]
    dict set blocks $master [lindex [split [string trim [read $stream]] "\n"] end 1]
    close $stream
}

set out [open $::env(IR_POWER_FILE) w]
set total 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $blocks $master]} {
        set watts [dict get $blocks $master]
    } elseif {[[$inst getMaster] getType] ni {CORE BLOCK}} {
        set watts 0.0
    } else {
        set watts [lindex [sta::instance_power [sta::db_to_sta_inst $inst] [sta::cmd_scene]] end]
        if {[dict exists $added $master]} {
            set watts [expr {$watts + [dict get $added $master]}]
        }
    }
    puts $out "[$inst getName]\t$watts"
    set total [expr {$total + $watts}]
}
puts $out "total\t$total"
close $out
utl::info FLW 990 [format "%.1f mW at activity %s" [expr {$total * 1e3}] $::env(IR_ACTIVITY)]
