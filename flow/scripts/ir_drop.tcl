# Static drop on each supply net, from the powers of ir_power.tcl

# This runs in openroad, which spreads a hardened block's current over the
# vias that reach its supply pins; the router's own solver feeds a block at
# one point and read an 11% drop at the top for it.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE_STEM).def

set stream [open $::env(IR_POWER_FILE).ohms]
foreach {layer ohms} [read $stream] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
close $stream

set block [ord::get_db_block]
set powered {}
set stream [open $::env(IR_POWER_FILE)]
foreach line [split [string trim [read $stream]] "\n"] {
    lassign [split $line \t] name watts
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        psm::set_inst_power $inst [sta::cmd_scene] $watts
        if {$watts > 0} {
            dict set powered [string map {\\ {}} $name] [[$inst getMaster] getType]
        }
    }
}
close $stream

# Sources
# At the top, the bumps' feed points on M9, each a square of strap width.
# A partition is fed over its supply pins, the straps of its top layer.
set supply $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
if {[info exists ::env(IR_SOURCES)]} {
    set stream [open $::env(IR_SOURCES)]
    set text [read $stream]
    close $stream
}

set report [open $::env(IR_REPORT) w]
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set args [list -source_type STRAPS]
    if {[info exists text]} {
        regexp "sources.$net = \\\[(\[^\n\]*)\\\]" $text -> points
        set vsrc $::env(REPORTS_DIR)/ir_sources_$net.txt
        set out [open $vsrc w]
        foreach {- x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $points] {
            puts $out "$x, $y, $::env(IR_SOURCE_SIZE), $volts"
        }
        close $out
        set args [list -vsrc $vsrc]
    }
    set csv $::env(REPORTS_DIR)/ir_$net.csv
    analyze_power_grid -net $net {*}$args -voltage_file $csv

    # Worst instance that draws current, the worst cell, and each block
    set stream [open $csv]
    gets $stream
    set worst {0 {}}
    set worst_cell {0 {}}
    set blocks {}
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] name pin layer x y voltage
        set name [string map {\\ {}} $name]
        if {![dict exists $powered $name]} continue
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop $name $x $y]
        }
        if {[dict get $powered $name] eq "BLOCK"} {
            lappend blocks [format "%s %.2f mV" $name [expr {$drop * 1e3}]]
        } elseif {$drop > [lindex $worst_cell 0]} {
            set worst_cell [list $drop $name $x $y]
        }
    }
    close $stream
    foreach {kind entry} [list worst $worst cell $worst_cell] {
        lassign $entry drop name x y
        set line [format "%s %s %.2f mV %.2f%% at %s (%.1f, %.1f)" $net $kind [expr {$drop * 1e3}] \
            [expr {100 * $drop / $supply}] $name $x $y]
        puts $report $line
        puts $line
    }
    if {[llength $blocks]} {
        puts $report "$net blocks: [join $blocks {, }]"
    }
}
close $report
