# Partitions and alignment SRAMs

set block [ord::get_db_block]
set die [$block getDieArea]
proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}
proc by_name {insts} {
    lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}
proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set partitions {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $::env(CARRIER) { lappend partitions $inst } \
        $::env(ALIGN_RAM) { lappend srams $inst }
}
set partitions [by_name $partitions]
set srams [by_name $srams]
if {[llength $partitions] != 4 || [llength $srams] != 8} {
    utl::error FLW 952 "expected 4 partitions and 8 SRAMs, found [llength $partitions] and [llength $srams]"
}

# Partitions
# West to east: P0, P1, the centre, P2, P3. Copies 2 and 3 are mirrored
# about y, so that every copy's inner edge faces the centre. Each copy
# stands where its pins meet the top's M4 and M5 tracks, which repeat at
# the partition's own pitch. In y that is the track position nearest the
# middle that leaves neither channel over its width.
set width [microns [$die dx]]
set height [microns [$die dy]]
set gap $::env(CHANNEL_BETWEEN)
set channel $::env(CHANNEL_NORTH_SOUTH)
set carrier [[lindex $partitions 0] getMaster]
set carrier_width [microns [$carrier getWidth]]
set carrier_height [microns [$carrier getHeight]]
# The first two tracks of a layer's grid, in x or y
proc track_pattern {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [lrange [$grid getGrid$axis] 0 1]
    list [microns [lindex $tracks 0]] [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}
proc on_track {value pitch shift} {
    expr {round(($value - $shift) / $pitch) * $pitch + $shift}
}
lassign [track_pattern M4 Y] y_first y_pitch
lassign [track_pattern M5 X] x_first x_pitch
set carrier_y [on_track [expr {($height - $carrier_height) / 2}] $y_pitch 0]
if {$carrier_y > $channel || $height - $carrier_height - $carrier_y > $channel} {
    utl::error FLW 953 [format "no track position leaves both channels within %.1f um (y %.3f)" $channel $carrier_y]
}
# A mirrored copy's pin at x_l lands at x + width - x_l.
set mirrored_shift [expr {2 * $x_first - $carrier_width}]
set columns [list \
    [on_track $gap $x_pitch 0] \
    [on_track [expr {2 * $gap + $carrier_width}] $x_pitch 0] \
    [on_track [expr {$width - 2 * $gap - 2 * $carrier_width}] $x_pitch $mirrored_shift] \
    [on_track [expr {$width - $gap - $carrier_width}] $x_pitch $mirrored_shift]]
foreach inst $partitions x $columns orientation {R0 R0 MY MY} {
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $carrier_y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Gap slivers
# Where a gap between neighbouring partitions ends less than half a
# global routing tile (ROUTE_TILE) past a partition's edge, that tile lies
# mostly over the partition, and the router counted the sliver's few M3
# and M5 tracks as the tile's own. The links' repair buffers, legalized
# into the channel straight above the pins, sent their wires down that
# column, and the corner tile overflowed. The sliver is blocked on those
# layers, so the router takes the gap's first whole column.
set tile $::env(ROUTE_TILE)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ordered [lsort -real -index 0 [lmap inst $partitions { list [microns [[$inst getBBox] xMin]] $inst }]]
foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
    set left_box [[lindex $left 1] getBBox]
    set right_box [[lindex $right 1] getBBox]
    set gap_left [microns [$left_box xMax]]
    set gap_right [microns [$right_box xMin]]
    if {$gap_right - $gap_left > 2 * $gap} continue
    set slivers {}
    set boundary [expr {ceil($gap_left / $tile) * $tile}]
    if {$boundary - $gap_left > 0 && $boundary - $gap_left < $tile / 2} {
        lappend slivers [list $gap_left $boundary]
    }
    set boundary [expr {floor($gap_right / $tile) * $tile}]
    if {$gap_right - $boundary > 0 && $gap_right - $boundary < $tile / 2} {
        lappend slivers [list $boundary $gap_right]
    }
    foreach sliver $slivers {
        lassign $sliver x0 x1
        foreach layer {M3 M5} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [expr {round($x0 * $dbu)}] [$left_box yMin] [expr {round($x1 * $dbu)}] [$left_box yMax]
        }
        utl::info FLW 954 [format "gap sliver %.3f to %.3f um blocked on M3 and M5" $x0 $x1]
    }
}

set centre_left [expr {[lindex $columns 1] + $carrier_width + $gap}]
set centre_right [expr {[lindex $columns 2] - $gap}]

# Alignment SRAMs
# Two banks of four, the west one for carriers 0 and 1 and the east one
# for 2 and 3, each in two columns whose pin edges face a shared channel.
# A carrier's two streams share a row: the carrier that arrives along the
# south channel takes the lower row. The spine between the banks holds
# the merge, the register file, the APB bridge and the BIST control.
set sram [[lindex $srams 0] getMaster]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set channel $::env(ALIGN_BANK_CHANNEL)
set bank [expr {2 * $sram_width + $channel}]
# The two rows of a bank stand ALIGN_STACK_GAP apart. Abutted, the router
# could not keep M4 spacing between a pin at the upper macro's lower corner
# and the lower macro's obstruction. At 0.54 um the gap was narrower than
# a global routing tile (ROUTE_TILE) and shared two tiles with the macros,
# whose few M2 and M4 tracks in it the router threaded wires through, and
# those tiles overflowed beside the pin edges. The gap now covers whole
# tiles about the die's middle, with the macros on the M4 grid outside
# them.
set stack_gap $::env(ALIGN_STACK_GAP)
set stack_middle [expr {round($height / 2 / $tile) * $tile}]
set lower [expr {floor(($stack_middle - $stack_gap / 2 - $sram_height) / $y_pitch) * $y_pitch}]
set upper [expr {ceil(($stack_middle + $stack_gap / 2) / $y_pitch) * $y_pitch}]
set west [expr {$centre_left + $channel}]
set east [expr {$centre_right - $channel - $bank}]
set rows [list $lower $lower $upper $upper $upper $upper $lower $lower]
set xs [list $west [expr {$west + $sram_width + $channel}] \
    $west [expr {$west + $sram_width + $channel}] \
    $east [expr {$east + $sram_width + $channel}] \
    $east [expr {$east + $sram_width + $channel}]]
foreach inst $srams x $xs y $rows orientation {MY R0 MY R0 MY R0 MY R0} {
    place $inst [format %.3f $x] [format %.3f $y] $orientation
}

# Channel blockages
# The channels beside the partitions carry the links of P0 and P3 and the
# west edge's APB and test ports to the centre, on M2, M4 and M6 alone. With
# cells allowed up to 30% there, global placement still spread centre logic
# (85 valid-delay entries of u_align0 among it) into the north channel over
# P1, and global routing overflowed there by up to 40%. So global placement
# keeps out of these channels altogether. The link stages and port
# registers go there after it (top_links.tcl, which also lifts these
# blockages), and the repairs' buffers may use them.
foreach inst $partitions {
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    create_blockage -region [list $left [microns [$die yMin]] $right [microns [$box yMin]]]
    create_blockage -region [list $left [microns [$box yMax]] $right [microns [$die yMax]]]
}
