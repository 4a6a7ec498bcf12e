# History macros

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set inst
    }]]
if {[llength $macros] != 2} {
    utl::error FLW 901 "expected the two history macros, found [llength $macros]"
}

# Both stand against the outer (west) edge of the core, one flush with its
# south edge and one with its north edge, so that no short row is left
# beside them without a tap. Mirrored about y, their pin edge faces the
# logic. The placer moves each by less than a track so that its pins lie
# on the tracks of M4.
lassign $macros south north
set macro_height [[$north getMaster] getHeight]
if {2 * $macro_height > [$core dy]} {
    utl::error FLW 902 "the core is [expr {[$core dy] / double($dbu)}] um high, less than two history macros"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set north_y [expr {[$core yMax] - $macro_height}]
set north_y [expr {[$core yMin] + ($north_y - [$core yMin]) / $row_height * $row_height}]

foreach {inst y} [list $south [$core yMin] $north $north_y] {
    place_macro -macro_name [$inst getName] -orientation MY \
        -location [list [expr {[$core xMin] / double($dbu)}] [expr {$y / double($dbu)}]]
    $inst setPlacementStatus FIRM
}
