# SLVT back to LVT

# Repair reaches for SLVT freely after placement, and the later repairs do
# not take back all that they could. Every SLVT cell whose output keeps at
# least VT_RECOVERY_SLACK of setup slack goes back to its LVT twin, in
# batches from the largest slack down. A batch is undone when it leaves the
# worst slack more than 1 ps lower than the margin, or than it was, or adds
# more than 1 ps to the total negative slack; the input capacitance of the
# twins differs a little, so a batch can touch paths that it does not lie
# on. The global route's repair follows and mends what is left. The twins
# have the same footprint, so placement and global routes stand.
proc worst_setup {} {
    sta::worst_slack_cmd max
}

proc total_negative {} {
    sta::total_negative_slack_cmd max
}

set margin [sta::time_ui_sta $::env(VT_RECOVERY_MARGIN)]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_SL$} $name _L twin]} continue
    set twin [[ord::get_db] findMaster $twin]
    if {$twin eq "NULL"} continue
    set output [cell_output $inst]
    if {$output eq ""} continue
    set slack [get_property [sta::db_to_sta_pin $output] slack_max]
    if {$slack eq "" || $slack < $::env(VT_RECOVERY_SLACK)} continue

    # The twin loads its drivers a little differently, so they need some
    # slack too.
    set drivers_slack $slack
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set driver [net_driver [$input getNet]]
        if {$driver eq ""} continue
        set driver_slack [get_property [sta::db_to_sta_pin $driver] slack_max]
        if {$driver_slack ne "" && $driver_slack < $drivers_slack} {
            set drivers_slack $driver_slack
        }
    }
    if {$drivers_slack < $::env(VT_RECOVERY_SLACK) / 3.0} continue
    lappend candidates [list $slack $inst [$inst getMaster] $twin]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

set floor [expr {min([worst_setup], $margin) - [sta::time_ui_sta 1]}]
set total [total_negative]
set swapped 0
for {set first 0} {$first < [llength $candidates]} {incr first $::env(VT_RECOVERY_BATCH)} {
    set batch [lrange $candidates $first [expr {$first + $::env(VT_RECOVERY_BATCH) - 1}]]
    foreach entry $batch {
        lassign $entry slack inst slvt lvt
        $inst swapMaster $lvt
    }
    if {[worst_setup] < $floor || [total_negative] < $total - [sta::time_ui_sta 1]} {
        foreach entry $batch {
            lassign $entry slack inst slvt lvt
            $inst swapMaster $slvt
        }
        continue
    }
    set total [total_negative]
    incr swapped [llength $batch]
}
utl::info FLW 980 [format "%d of %d SLVT cells with %s ps of slack or more went back to LVT" \
    $swapped [llength $candidates] $::env(VT_RECOVERY_SLACK)]
