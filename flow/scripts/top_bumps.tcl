# Bumps, their feed points and the wider mesh over the end columns and the copies

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch $::env(BUMP_PITCH)
set size $::env(BUMP_SIZE)

# The lattice comes from top_pdn.tcl. The bump at column i, row j is VDD
# when i + j is even.
set columns $::bump_columns
set rows $::bump_rows

# End columns
# Each end column has one bump of one rail (VSS at the west end, VDD at the
# east), and the history macros of P0 and P3 stand in it. Over the outer
# bump column at each end, out to halfway to the next, every M8 and M9
# strap is widened to MESH_END_WIDTH. pdngen draws a strap at one width
# from edge to edge, so the wider pieces are added here over the straps
# already drawn. At 2 um the gap between neighbouring straps is 1.12 um,
# above the 1 um that wide M8 and M9 need; the V7 and V8 arrays stay as
# pdngen cut them.
set reach [expr {round(([lindex $columns 0] + $pitch / 2.0) * $dbu)}]
set half [expr {round($::env(MESH_END_WIDTH) * $dbu / 2)}]
set ends [list [$die xMin] [expr {[$die xMin] + $reach}] [expr {[$die xMax] - $reach}] [$die xMax]]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set straps {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
                lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach strap $straps {
            lassign $strap layer x0 y0 x1 y1
            if {$layer eq "M8"} {
                set middle [expr {($y0 + $y1) / 2}]
                foreach {low high} $ends {
                    odb::dbSBox_create $swire [$tech findLayer M8] $low \
                        [expr {max($middle - $half, [$die yMin])}] $high \
                        [expr {min($middle + $half, [$die yMax])}] STRIPE
                }
            } else {
                set middle [expr {($x0 + $x1) / 2}]
                if {$middle < [lindex $ends 1] || $middle > [lindex $ends 2]} {
                    odb::dbSBox_create $swire [$tech findLayer M9] \
                        [expr {max($middle - $half, [$die xMin])}] $y0 \
                        [expr {min($middle + $half, [$die xMax])}] $y1 STRIPE
                }
            }
        }
    }
}

# Starved rail over the partitions
# Over each copy, the M8 straps of the rail that top_pdn.tcl found scarce
# are widened to MESH_STARVED_WIDTH (M8 takes at most 2 um), as in the end
# columns. Its M9 straps are widened to MESH_STARVED_M9_WIDTH between the
# bump rows, 1 um clear of each pad, so that the feed points below stay as
# they are. The other rail's straps stay at 1.6 um, at least 1.02 um away.
# M9 straps next to the wide end columns keep their width.
set half [expr {round($::env(MESH_STARVED_WIDTH) * $dbu / 2)}]
set half_m9 [expr {round($::env(MESH_STARVED_M9_WIDTH) * $dbu / 2)}]
set clear [expr {$reach + round(4 * $dbu)}]
dict for {name net_name} $::starved_nets {
    set outline [[$block findInst $name] getBBox]
    set spans {}
    set low [$outline yMin]
    foreach y $rows {
        set pad_low [expr {round(($y - $size / 2.0 - 1) * $dbu)}]
        if {$pad_low > $low} {
            lappend spans [list $low [expr {min($pad_low, [$outline yMax])}]]
        }
        set low [expr {max($low, round(($y + $size / 2.0 + 1) * $dbu))}]
    }
    if {$low < [$outline yMax]} {
        lappend spans [list $low [$outline yMax]]
    }
    foreach swire [[$block findNet $net_name] getSWires] {
        set rows_m8 {}
        set columns_m9 {}
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M8" && [$box getDX] > [$die dx] / 2} {
                lappend rows_m8 [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {$layer eq "M9" && [$box getDY] > [$die dy] / 2} {
                lappend columns_m9 [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        foreach middle $rows_m8 {
            if {$middle < [$outline yMin] || $middle > [$outline yMax]} continue
            odb::dbSBox_create $swire [$tech findLayer M8] [$outline xMin] [expr {$middle - $half}] \
                [$outline xMax] [expr {$middle + $half}] STRIPE
        }
        foreach middle [lsort -unique $columns_m9] {
            if {$middle < [$outline xMin] || $middle > [$outline xMax]} continue
            if {$middle < [$die xMin] + $clear || $middle > [$die xMax] - $clear} continue
            foreach span $spans {
                odb::dbSBox_create $swire [$tech findLayer M9] [expr {$middle - $half_m9}] [lindex $span 0] \
                    [expr {$middle + $half_m9}] [lindex $span 1] STRIPE
            }
        }
    }
}

# Feed points
# A pad lands on the M9 straps beneath it over its whole height, so each
# strap of its own net that lies wholly under the pad gets a row of points
# from the pad's lower edge to its upper edge, one strap width apart. Straps
# widened above are counted once, at their full width. The pieces widened
# between the bump rows are not under a pad and are left out.
set straps {}
foreach net_name {VDD VSS} {
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDY] < [$die dy] / 2} continue
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            if {![dict exists $found $middle] || [dict get $found $middle] < [$box xMax] - [$box xMin]} {
                dict set found $middle [expr {[$box xMax] - [$box xMin]}]
            }
        }
    }
    dict for {middle strap_width} $found {
        dict lappend straps $net_name [list [expr {$middle / double($dbu)}] [expr {$strap_width / double($dbu)}]]
    }
}

set feeds {}
set pad_half [expr {$size / 2.0}]
foreach x $columns i [lsearch -all $columns *] {
    foreach y $rows j [lsearch -all $rows *] {
        set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        set found 0
        foreach strap [dict get $straps $net_name] {
            lassign $strap middle strap_width
            if {$middle - $strap_width / 2 < $x - $pad_half || $middle + $strap_width / 2 > $x + $pad_half} continue
            set count [expr {int($size / $strap_width)}]
            set step [expr {($size - $strap_width) / ($count - 1)}]
            for {set k 0} {$k < $count} {incr k} {
                dict lappend feeds $net_name [list $middle [expr {$y - $pad_half + $strap_width / 2 + $k * $step}]]
            }
            incr found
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
