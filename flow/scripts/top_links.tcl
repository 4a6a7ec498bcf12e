# Link stages between the centre and the partitions

source $::env(NETLIST_WALK_TCL)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc centre_of {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Inputs that a net reaches through buffers and inverters, scan inputs
# left out: a chain's next flop is timed only in shift.
proc logic_sinks {net} {
    set count 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} continue
        set inst [$load getInst]
        set output [cell_output $inst]
        if {[[$inst getMaster] getType] ne "BLOCK" && [liberty_kind $inst] in {is_buffer is_inverter}
            && $output ne "" && [$output getNet] ne "NULL"} {
            incr count [logic_sinks [$output getNet]]
        } else {
            incr count
        }
    }
    return $count
}

# Moves a cell, unless it is a buffer or inverter that also drives other
# logic, which stays where that logic wants it.
proc move {inst x y} {
    set output [cell_output $inst]
    if {[liberty_kind $inst] in {is_buffer is_inverter} && $output ne ""
        && [$output getNet] ne "NULL" && [logic_sinks [$output getNet]] > 1} {
        return
    }
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
}

set partitions [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CARRIER)} continue
    set inst
}]

# Every port of a partition other than the clock and the test controls is
# registered on both sides. The top register next to the pin (stage A)
# goes right beside the pin, in the channel for the north and south edges.
# Where the inner edge faces another partition across a gap without rows
# (P0 and P3), that is the north or south channel at the gap, whichever the
# pin is nearer. The register one stage further (stage B) goes halfway from
# stage A to the logic that it talks to, in the same channel where stage A
# stands in one. This runs after global placement; repair and detailed
# placement follow from these places.
set gap [expr {int($::env(CHANNEL_BETWEEN) * $dbu)}]
set north_channel [expr {([$die yMax] + [lindex [lsort -integer [lmap p $partitions { [$p getBBox] yMax }]] end]) / 2}]
set south_channel [expr {([$die yMin] + [lindex [lsort -integer [lmap p $partitions { [$p getBBox] yMin }]] 0]) / 2}]

# The nearest edge of a pin, and the partition across it. The test looks
# where stage A would go, two gaps out: the gaps come out of the track
# grid a few nm above or below CHANNEL_BETWEEN, and a test one gap out
# missed the neighbour of P0 and P3.
proc pin_edge {partition pin partitions gap} {
    set box [$partition getBBox]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set edges [list \
        [list north [expr {[$box yMax] - $pin_y}]] [list south [expr {$pin_y - [$box yMin]}]] \
        [list east [expr {[$box xMax] - $pin_x}]] [list west [expr {$pin_x - [$box xMin]}]]]
    set edge [lindex [lsort -integer -index 1 $edges] 0 0]
    set blocked 0
    if {$edge in {east west}} {
        set reach [expr {$edge eq "east" ? 2 * $gap : -2 * $gap}]
        foreach other $partitions {
            set other_box [$other getBBox]
            if {$other ne $partition && $pin_x + $reach > [$other_box xMin]
                && $pin_x + $reach < [$other_box xMax]} {
                set blocked 1
            }
        }
    }
    list $edge $blocked
}

# Stage A registers at a gap's mouth stand in a row along the channel's
# middle, from the gap towards the centre, the pin nearest the channel
# first. Put on one spot, the legalizer heaped them round the mouth, where
# the gap's wires come out, and the repairs' buffers overflowed it by
# hundreds of tracks.
set mouth_pitch [expr {int($::env(LINK_MOUTH_PITCH) * $dbu)}]
set mouth {}
foreach partition $partitions {
    set box [$partition getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set queues {north {} south {}}
    foreach pin [$partition getITerms] {
        set term [$pin getMTerm]
        if {[$pin getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}
            || [matches_any [$term getName] $::env(LINK_SKIP)]} continue
        lassign [$pin getAvgXY] ok pin_x pin_y
        if {!$ok || ![lindex [pin_edge $partition $pin $partitions $gap] 1]} continue
        if {$pin_y > $middle} {
            dict lappend queues north [list $pin [expr {[$box yMax] - $pin_y}]]
        } else {
            dict lappend queues south [list $pin [expr {$pin_y - [$box yMin]}]]
        }
    }
    set inward [expr {[$box xMax] < [$die xMax] / 2 ? $mouth_pitch : -$mouth_pitch}]
    foreach side {north south} channel_y [list $north_channel $south_channel] {
        set rank 0
        foreach entry [lsort -integer -index 1 [dict get $queues $side]] {
            dict set mouth [lindex $entry 0] [list $channel_y [expr {$rank * $inward}]]
            incr rank
        }
    }
}

set moved 0
set linked {}
foreach partition $partitions {
    set box [$partition getBBox]
    foreach pin [$partition getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [matches_any [[$pin getMTerm] getName] $::env(LINK_SKIP)]} continue
        lassign [$pin getAvgXY] ok pin_x pin_y
        if {!$ok} continue

        lassign [pin_edge $partition $pin $partitions $gap] edge blocked
        switch $edge {
            north { lassign [list $pin_x $north_channel] a_x a_y }
            south { lassign [list $pin_x $south_channel] a_x a_y }
            default {
                set step [expr {$edge eq "east" ? $gap : -$gap}]
                if {$blocked} {
                    lassign [dict get $mouth $pin] a_y offset
                    set a_x [expr {$pin_x + $step / 2 + $offset}]
                } else {
                    set a_x [expr {$pin_x + 2 * $step}]
                    set a_y $pin_y
                }
            }
        }

        # The cells between a stage and the next go with it: the repair
        # that follows buffers the long wires again.
        if {[$pin isInputSignal]} {
            set stage_a [registers_behind $net 1 between]
        } else {
            set stage_a [registers_ahead $net 1 between]
        }
        if {[llength $stage_a] != 1} continue
        set stage_a [lindex $stage_a 0]
        dict set linked [$stage_a getName] 1
        foreach inst [concat $stage_a $between] {
            move $inst $a_x $a_y
        }
        incr moved

        if {[$pin isInputSignal]} {
            set stage_b [registers_behind [[$stage_a findITerm D] getNet] 1 between]
        } else {
            set stage_b [registers_ahead [[cell_output $stage_a] getNet] 1 between]
        }
        if {[llength $stage_b] != 1} {
            # A top port drives stage A, or it drives one: its buffers go
            # with stage A.
            foreach inst $between {
                move $inst $a_x $a_y
            }
            continue
        }
        set stage_b [lindex $stage_b 0]
        # Stage B stays where it is when it serves other registers too, as
        # the core reset's synchronizer does.
        if {[$pin isInputSignal]} {
            set served [registers_ahead [[cell_output $stage_b] getNet] 1]
            set far [registers_behind [[$stage_b findITerm D] getNet] 1]
        } else {
            set served [registers_behind [[$stage_b findITerm D] getNet] 1]
            set far [registers_ahead [[cell_output $stage_b] getNet] 1]
        }
        if {[llength $served] != 1 || ![llength $far]} continue
        lassign [centre_of $far] far_x far_y
        set b_y [expr {$blocked || $edge in {north south} ? $a_y : ($a_y + $far_y) / 2}]
        foreach inst [concat $stage_b $between] {
            move $inst [expr {($a_x + $far_x) / 2}] $b_y
        }
        incr moved
    }
}
utl::info FLW 970 "$moved link registers moved beside their partition pins"

# Registers at the top's own ports
# The registers that take the DDC samples and the pilots and those that
# drive the FFT bus go beside their port, so that the port's budget is
# spent on the pin's own wire. A register that also serves other logic
# stays with it, and one that is a partition's link stage too (the DDC
# input registers) keeps its place beside the partition pin.
set moved 0
foreach port [$block getBTerms] {
    if {![matches_any [$port getName] $::env(PORT_REGISTER_PORTS)] || [$port getNet] eq "NULL"} continue
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    if {[$port getIoType] eq "INPUT"} {
        set registers [registers_ahead [$port getNet] 0 between]
        if {[llength $registers] != 1} continue
        set served [registers_behind [[[lindex $registers 0] findITerm D] getNet] 0]
    } else {
        set registers [registers_behind [$port getNet] 0 between]
        if {[llength $registers] != 1} continue
        set served [registers_ahead [[cell_output [lindex $registers 0]] getNet] 0]
    }
    if {[llength $served] > 1 || [dict exists $linked [[lindex $registers 0] getName]]} continue
    foreach inst [concat $registers $between] {
        move $inst $x $y
    }
    incr moved
}
utl::info FLW 971 "$moved registers moved beside their ports"

# Channel blockages
# They steer global placement only (top_macros.tcl). The placement check
# takes the taps under them for misplaced cells, and the link stages stand
# under them now, so they go before the cells are legalized.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Scan chains
# Stitched after the first global placement, as in the partition, the
# chains ran from each moved link register back to its old neighbours, and
# their long scan wires took a good part of the north channel over P1.
source $::env(SCAN_STITCH_TCL)
