# Grid additions after the clock tree

# The placer's routing estimate reads the grid, so straps added in the
# floorplan move the whole placement and the clock tree with it. Local
# straps therefore go in here, once the tree is built.

# History macros
# Each macro draws 9 mW through the V4 cuts between its M4 supply rails and
# the core grid's M5 pairs. An M5 pair midway between each two of those
# pairs, joined down to the rails and up to M6, nearly doubles the cuts.
define_pdn_grid -existing
define_pdn_grid -name history_straps -voltage_domains CORE -macro -cells $::env(HISTORY_RAM) \
    -halo "0 0"
add_pdn_stripe -grid history_straps -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 \
    -offset 2.16 -starts_with GROUND
add_pdn_connect -grid history_straps -layers {M4 M5}
add_pdn_connect -grid history_straps -layers {M5 M6}
pdngen

# Large clock buffers
# The worst nodes under the virus were single clock buffers of x12 and up
# between two M5 pairs, whose rail current reaches M5 through the V2 to V4
# stacks of those pairs alone. Where such a buffer stands clear of a pair,
# a short M5 pair is centred on it, from the M6 pair below its row to the
# one above, with a stack on every rail of its net and V5 cuts to both M6
# pairs. Buffers with another large clock buffer within 3 um get none,
# because over such a clump the pairs took the M5 tracks that the clock
# nets rise on, and global routing overflowed. The vias are those that pdngen made for the core grid. The M3
# ends of the V2 and V3 arrays differ in size, and M3 takes rectangles
# only, so each stack gets the M3 patch that pdngen gives its own stacks.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m3 [[ord::get_db_tech] findLayer M3]
set m5 [[ord::get_db_tech] findLayer M5]
set stack_vias [lmap name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} { $block findVia $name }]
set m6_via [$block findVia via5_6_120_288_1_2_58_322]
if {"NULL" in [concat $stack_vias [list $m6_via]]} {
    utl::error FLW 934 "the core grid's stack vias are missing"
}
set strap_width [expr {round(0.12 * $dbu)}]
set pair_offset [expr {round(0.096 * $dbu)}]
set track [expr {round(0.048 * $dbu)}]
set clearance [expr {round(0.192 * $dbu)}]
set m3_half_width [expr {round(0.045 * $dbu)}]
set m3_half_height [expr {round(0.017 * $dbu)}]

# Grid shapes by net: M5 strap centres, M6 strap centres and M2 rails
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swires($net_name) [lindex [$net getSWires] 0]
    set m5_x($net_name) {}
    set m6_y($net_name) {}
    set rails($net_name) {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M5" && [$box getDY] > [$box getDX]} {
                lappend m5_x($net_name) [expr {([$box xMin] + [$box xMax]) / 2}]
            } elseif {$layer eq "M6" && [$box getDX] > [$box getDY]} {
                lappend m6_y($net_name) [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {$layer eq "M2" && [$box getDX] > [$box getDY]} {
                lappend rails($net_name) [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
            }
        }
    }
}
set straps [lsort -integer -unique [concat $m5_x(VDD) $m5_x(VSS)]]
set m6_all [lsort -integer -unique [concat $m6_y(VDD) $m6_y(VSS)]]

proc near_any {values x limit} {
    foreach value $values {
        if {abs($value - $x) < $limit} {
            return 1
        }
    }
    return 0
}

set large_buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> drive] || $drive < 12} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend large_buffers $inst
        }
    }
}
set clump_radius [expr {3 * $dbu}]

set added 0
set stub_centres {}
foreach inst $large_buffers {
    set crowded 0
    foreach other $large_buffers {
        if {$other eq $inst} continue
        set box [$other getBBox]
        if {hypot([$box xMin] - [[$inst getBBox] xMin], [$box yMin] - [[$inst getBBox] yMin]) < $clump_radius} {
            set crowded 1
            break
        }
    }
    if {$crowded} continue

    # The pair's centre on the buffer, on the M5 tracks
    set box [$inst getBBox]
    set centre [expr {round((([$box xMin] + [$box xMax]) / 2.0) / $track) * $track}]
    set ground_x [expr {$centre - $pair_offset}]
    set power_x [expr {$centre + $pair_offset}]
    if {[near_any $straps $ground_x $clearance] || [near_any $straps $power_x $clearance]} continue

    # From the M6 pair below the row to the one above
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set below [lindex [lmap y $m6_all { if {$y > $row_y} continue; set y }] end-1]
    set above [lindex [lmap y $m6_all { if {$y < $row_y} continue; set y }] 1]
    if {$below eq "" || $above eq ""} continue
    set band_centres [lmap stub $stub_centres {
        lassign $stub stub_x stub_below stub_above
        if {$stub_below >= $above || $stub_above <= $below} continue
        set stub_x
    }]
    if {[near_any $band_centres $centre [expr {2 * $clearance}]]} continue

    foreach net_name {VSS VDD} x [list $ground_x $power_x] {
        set swire $swires($net_name)
        odb::dbSBox_create $swire $m5 [expr {$x - $strap_width / 2}] $below \
            [expr {$x + $strap_width / 2}] $above STRIPE
        foreach y $m6_y($net_name) {
            if {$y >= $below && $y <= $above} {
                odb::dbSBox_create $swire $m6_via $x $y STRIPE
            }
        }
        foreach rail $rails($net_name) {
            lassign $rail y left right
            if {$y <= $below || $y >= $above || $x < $left || $x > $right} continue
            foreach via $stack_vias {
                odb::dbSBox_create $swire $via $x $y STRIPE
            }
            odb::dbSBox_create $swire $m3 [expr {$x - $m3_half_width}] [expr {$y - $m3_half_height}] \
                [expr {$x + $m3_half_width}] [expr {$y + $m3_half_height}] DRCFILL
        }
    }
    lappend stub_centres [list $centre $below $above]
    incr added
}
utl::info FLW 935 "M5 pairs with their stacks added under $added large clock buffers"
