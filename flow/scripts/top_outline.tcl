# Top outline from the partitions and the centre

# Scan flops first, so that the centre is sized for the netlist that is
# placed
source $::env(SCAN_SWAP_TCL)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Partitions and the top's own cells and SRAMs
set partitions {}
set centre_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::env(CARRIER)} {
        lappend partitions $inst
    } else {
        set centre_area [expr {$centre_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
if {[llength $partitions] != 4} {
    utl::error FLW 950 "expected four $::env(CARRIER) partitions, found [llength $partitions]"
}
set carrier [[lindex $partitions 0] getMaster]
set carrier_width [microns [$carrier getWidth]]
set carrier_height [microns [$carrier getHeight]]
set sram [[ord::get_db] findMaster $::env(ALIGN_RAM)]
set sram_width [microns [$sram getWidth]]

# Height: the partitions with a channel north and south. The die is a whole
# number of 0.27 um rows, and each partition stands on a 0.048 um track, so
# the height leaves two tracks' play and the channels come out a little
# under their width, never over.
set row 0.27
set play 0.096
set margin $::env(CORE_MARGIN)
set core_height [expr {floor(($carrier_height + 2 * $::env(CHANNEL_NORTH_SOUTH) - $play - 2 * $margin) / $row) * $row}]
set height [expr {$core_height + 2 * $margin}]

# Width: four partitions, the centre and six gaps (both ends and between
# blocks). The centre takes what the aspect ratio leaves, but at least its
# cells and SRAMs at CENTRE_UTILIZATION, and at least the two SRAM banks
# with room for rows between them and beside them.
set gap $::env(CHANNEL_BETWEEN)
set bank [expr {2 * $sram_width + $::env(ALIGN_BANK_CHANNEL)}]
set centre_by_ratio [expr {$::env(OUTLINE_ASPECT) * $height - 4 * $carrier_width - 6 * $gap}]
set centre_by_area [expr {$centre_area / ($::env(CENTRE_UTILIZATION) / 100.0) / $core_height}]
set centre_by_banks [expr {2 * $bank + 3 * $::env(ALIGN_BANK_CHANNEL)}]
set centre [tcl::mathfunc::max $centre_by_ratio $centre_by_area $centre_by_banks]
set site 0.054
set width [expr {ceil((4 * $carrier_width + 6 * $gap + $centre) / $site) * $site}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$width - $margin}] [expr {$height - $margin}]]
utl::info FLW 951 [format "die %.2f x %.2f um (%.2f : 1), centre %.2f um wide (ratio %.1f, area %.1f, banks %.1f)" \
    $width $height [expr {$width / $height}] $centre $centre_by_ratio $centre_by_area $centre_by_banks]
