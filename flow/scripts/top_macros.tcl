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
# The two rows of a bank stand ALIGN_STACK_GAP apart: abutted, the router
# could not keep M4 spacing between a pin at the upper macro's lower corner
# and the lower macro's obstruction.
set stack_gap $::env(ALIGN_STACK_GAP)
set lower [expr {$height / 2 - $sram_height - $stack_gap / 2}]
set upper [expr {$height / 2 + $stack_gap / 2}]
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
