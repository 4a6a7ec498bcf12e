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
# about y, so that every copy's inner edge faces the centre.
set width [microns [$die dx]]
set height [microns [$die dy]]
set gap $::env(CHANNEL_BETWEEN)
set carrier [[lindex $partitions 0] getMaster]
set carrier_width [microns [$carrier getWidth]]
set carrier_y [expr {($height - [microns [$carrier getHeight]]) / 2}]
set columns [list $gap [expr {2 * $gap + $carrier_width}] \
    [expr {$width - 2 * $gap - 2 * $carrier_width}] [expr {$width - $gap - $carrier_width}]]
foreach inst $partitions x $columns orientation {R0 R0 MY MY} {
    place $inst $x $carrier_y $orientation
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
set lower [expr {$height / 2 - $sram_height}]
set upper [expr {$height / 2}]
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
