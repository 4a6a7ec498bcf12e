# Bumps and their feed points

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set pitch $::env(BUMP_PITCH)
set size $::env(BUMP_SIZE)

# The lattice comes from top_pdn.tcl. The bump at column i, row j is VDD
# when i + j is even.
set columns $::bump_columns
set rows $::bump_rows

# Each pad lands on the M9 straps beneath it, and those of its own net are
# its feed points.
set straps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net_name [list \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
}

set feeds {}
set half [expr {$size / 2.0}]
foreach x $columns i [lsearch -all $columns *] {
    foreach y $rows j [lsearch -all $rows *] {
        set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        set found 0
        foreach strap [dict get $straps $net_name] {
            lassign $strap low high
            if {$low >= $x - $half && $high <= $x + $half} {
                dict lappend feeds $net_name [list [expr {($low + $high) / 2}] $y]
                incr found
            }
        }
        if {$found < 2} {
            utl::error FLW 960 [format "bump at %.1f %.1f lies over %d %s straps" $x $y $found $net_name]
        }
    }
}

# Feed points for sign-off, as its power sources
set out [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $out "# [llength $columns] x [llength $rows] bumps of $size um at $pitch um pitch"
puts $out "\[power\]"
foreach net_name {VDD VSS} {
    set points [lmap point [dict get $feeds $net_name] {
        format {["M9", %.3f, %.3f]} {*}$point
    }]
    puts $out "sources.$net_name = \[[join $points {, }]\]"
}
close $out
utl::info FLW 961 [format "%d x %d bumps, %d VDD and %d VSS feed points" \
    [llength $columns] [llength $rows] [llength [dict get $feeds VDD]] [llength [dict get $feeds VSS]]]
