# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells
# The same rails and straps as in a partition, over the channels and the
# centre
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16

# Bump lattice
# The most whole pads that fit inside the die, centred on it. top_bumps.tcl
# writes their feed points once the grid stands.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc lattice {length pitch size} {
    set count [expr {int(floor(($length - $size) / $pitch)) + 1}]
    set first [expr {($length - ($count - 1) * $pitch) / 2.0}]
    lmap i [lsearch -all [lrepeat $count x] x] { expr {$first + $i * $pitch} }
}
set ::bump_columns [lattice [expr {[$die dx] / double($dbu)}] $::env(BUMP_PITCH) $::env(BUMP_SIZE)]
set ::bump_rows [lattice [expr {[$die dy] / double($dbu)}] $::env(BUMP_PITCH) $::env(BUMP_SIZE)]

# Meshes
# M9 (vertical) and M8 (horizontal) straps repeat eight times a bump pitch,
# in phase with the bumps: a VSS strap 1.56 um before each bump centre and
# a VDD strap 1.56 um after it, so every pad lies over two straps of each
# rail. Offsets place strap centres and count from the core's corner.
set mesh_pitch [expr {$::env(BUMP_PITCH) / 8.0}]
set mesh_width 1.6
proc mesh_offset {first origin pitch} {
    set centre [expr {$first - $pitch / 4 - $origin}]
    expr {$centre - floor($centre / $pitch) * $pitch}
}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -extend_to_boundary \
    -offset [mesh_offset [lindex $::bump_columns 0] [expr {[$core xMin] / double($dbu)}] $mesh_pitch]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -extend_to_boundary \
    -offset [mesh_offset [lindex $::bump_rows 0] [expr {[$core yMin] / double($dbu)}] $mesh_pitch]

# M7 straps run over the whole die, partitions included, and land on the
# partitions' M6 pins. Over each partition M7 has twice the straps, a
# quarter pitch from the others: the virus drop peaked at the partitions,
# and M7 with its vias down to M6 was the largest share of it below the
# mesh. Over a partition M7 carries few signals, since top wires cross a
# partition only from one channel to the other.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.7 -extend_to_boundary
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CARRIER)} continue
    set box [$inst getBBox]
    set first [expr {ceil(([$box xMin] - [$core xMin]) / double($dbu) / 5.4) * 5.4 + 1.35}]
    set count [expr {2 * int([$box dx] / double($dbu) / 5.4) - 2}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset $first \
        -number_of_straps $count -extend_to_boundary
}

# Vias
# Cut pitches keep the V6 and V8 arrays within the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
define_pdn_grid -name carrier -voltage_domains CORE -macro -cells $::env(CARRIER)
add_pdn_connect -grid carrier -layers {M6 M7} -cut_pitch 0.078

# Alignment SRAMs, whose M4 rails meet the M5 straps
define_pdn_grid -name align -voltage_domains CORE -macro -cells $::env(ALIGN_RAM) \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid align -layers {M4 M5}

# Starved rail over the partitions
# A copy lies across five bump columns, counting the one just beyond
# either edge. In the west half these run from an even column to an even
# one, which hold two VDD bumps and one VSS, so P0 and P1 sit among 8 VDD
# and 7 VSS bumps, and in the east half P2 and P3 the reverse. Under the
# virus each copy dropped most on its scarce rail, which is also the rail
# with a single bump in the end column of its half. That rail is noted
# here, and top_bumps.tcl widens its M8 and M9 straps over the copy once
# pdngen has drawn them. M8 and M9 carry no signal, so this costs no
# routing.
set ::starved_nets {}
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CARRIER)} continue
    set box [$inst getBBox]
    set column [expr {([$box xMin] + [$box xMax]) / 2 < $die_centre ? 0 : [llength $::bump_columns] - 1}]
    set vdd_bumps 0
    foreach j [lsearch -all $::bump_rows *] {
        if {($column + $j) % 2 == 0} { incr vdd_bumps }
    }
    dict set ::starved_nets [$inst getName] [expr {2 * $vdd_bumps < [llength $::bump_rows] ? "VDD" : "VSS"}]
}
