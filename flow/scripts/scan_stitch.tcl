# Scan chains, stitched by location after global placement

source $::env(NETLIST_WALK_TCL)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 920 "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
        $pin connect $net
    }
    return $net
}

# Removes a net that drives nothing, with its driver if that is a tie cell
# or a buffer, and so on up the buffer's input.
proc remove_dangling {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} return
        set driver [$pin getInst]
    }
    set upstream ""
    if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIE|BUF|HB)} $master]} return
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            set upstream [$input getNet]
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    if {$upstream ne "" && $upstream ne "NULL"} {
        remove_dangling $upstream
    }
}

# Hands an output port, tied low in the RTL, to the net that ends a chain
proc drive_port {name net} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 923 "no port $name"
    }
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        remove_dangling $tied
    }
    $port connect $net
}

# The net ahead of a port buffer that drives this net, or NULL. The top's
# scan inputs reach the partitions through the buffers that placement puts
# at its ports.
proc buffer_input {net} {
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set input [[$pin getInst] findITerm A]
        if {[string match BUF* [[[$pin getInst] getMaster] getName]] && $input ne "NULL"} {
            return [$input getNet]
        }
    }
    return NULL
}

# Each synchronizer's first stage is followed in its chain by its own
# second stage, so that its output feeds nothing else: the crossings check
# refuses a first stage whose output also reaches another flop's scan input.
proc second_stages_after_first {order} {
    foreach inst $order {
        if {![string match $::env(SCAN_SYNC_FIRST) [$inst getName]]} continue
        set second [registers_ahead [[$inst findITerm QN] getNet] 0]
        if {[llength $second] != 1} continue
        set at [lsearch -exact $order [lindex $second 0]]
        if {$at < 0} continue
        set order [lreplace $order $at $at]
        set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] [lindex $second 0]]
    }
    return $order
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each chain runs north through the west half of its stripe and back south
# through the east half, so both of its ends lie near the south edge, where
# the test pins are.
proc order_stripe {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

# Where the flops stand in thin strips, as the top's link registers do in
# the channels, the stripe order above sorts a whole strip by y and sends
# each chain back and forth along it. With SCAN_BAND_ROWS set, a chain
# instead runs east and west in turn through bands of that many rows, from
# the south edge up, so a channel is crossed once a band.
proc band_order {items rows} {
    set block [ord::get_db_block]
    set band [expr {$rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set bands {}
    foreach item $items {
        lassign $item key x y
        dict lappend bands [expr {$y / $band}] [list $key $x]
    }
    set order {}
    set eastward 1
    foreach index [lsort -integer [dict keys $bands]] {
        set line [lsort -integer -index 1 [dict get $bands $index]]
        if {!$eastward} {
            set line [lreverse $line]
        }
        lappend order {*}[lmap entry $line { lindex $entry 0 }]
        set eastward [expr {!$eastward}]
    }
    return $order
}

# The flops behind one clock gate follow each other, and the gates' groups
# follow the bands by their centres. A chain that stepped from one gate's
# flops to another's met the skew between the gated branches at each step,
# and nearly every scan input's hold buffer at the top sat on such a step.
proc order_bands {flops rows} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres [lmap {name members} $groups {
        set xs [lmap inst $members { lindex [centre $inst] 0 }]
        set ys [lmap inst $members { lindex [centre $inst] 1 }]
        list $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }]
    set order {}
    foreach name [band_order $centres $rows] {
        set members [lmap inst [dict get $groups $name] { list $inst {*}[centre $inst] }]
        lappend order {*}[band_order $members $rows]
    }
    return $order
}

set chained {}
foreach {clock first count} $::env(SCAN_CHAINS) {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] < $count} {
        utl::error FLW 921 "clock $clock has [llength $flops] scan flops for $count chains"
    }

    # Stripes of equal flop count from west to east, one a chain
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
    set total [llength $by_x]
    for {set chain 0} {$chain < $count} {incr chain} {
        set from [expr {$chain * $total / $count}]
        set to [expr {($chain + 1) * $total / $count - 1}]
        set stripe [lmap entry [lrange $by_x $from $to] { lindex $entry 0 }]
        if {[info exists ::env(SCAN_BAND_ROWS)]} {
            set order [order_bands $stripe $::env(SCAN_BAND_ROWS)]
        } else {
            set order [order_stripe $stripe]
        }
        set order [second_stages_after_first $order]

        # A chain must not end on a synchronizer's first stage, whose output
        # would then reach a port unsynchronized.
        set last [expr {[llength $order] - 1}]
        for {set swap $last} {$swap >= 0} {incr swap -1} {
            if {![string match $::env(SCAN_SYNC_FIRST) [[lindex $order $swap] getName]]} break
        }
        if {$swap < 0} {
            utl::error FLW 922 "chain $chain holds only synchronizer first stages"
        }
        if {$swap != $last} {
            set moved [lindex $order $swap]
            set order [lreplace $order $swap $swap [lindex $order $last]]
            set order [lreplace $order $last $last $moved]
        }

        set index [expr {$first + $chain}]
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
            dict set chained [$inst getName] 1
        }

        drive_port "scan_out\[$index\]" $previous
        utl::info FLW 924 "chain $index on $clock: [llength $order] flops"
    }
}

# Partition chains
# A hardened block's chain j runs on from the top's scan_in bit that feeds
# its scan_in[j] to the top's scan_out bit of the same index.
set blocks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set inst
}]
foreach inst $blocks {
    foreach pin [$inst getITerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [[$pin getMTerm] getName] -> bit]} continue
        set index ""
        set net [$pin getNet]
        while {$net ne "NULL" && $index eq ""} {
            foreach port [$net getBTerms] {
                regexp {^scan_in\[(\d+)\]$} [$port getName] -> index
            }
            set net [buffer_input $net]
        }
        if {$index eq ""} {
            utl::error FLW 926 "[$inst getName]/scan_in\[$bit\] comes from no scan_in port"
        }
        set out [$inst findITerm "scan_out\[$bit\]"]
        if {[$out getNet] eq "NULL"} {
            $out connect [odb::dbNet_create $block "[$inst getName]_scan_out_$bit"]
        }
        drive_port "scan_out\[$index\]" [$out getNet]
    }
}

# Every scan flop is on a chain.
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        utl::error FLW 925 "[$inst getName] is on no chain"
    }
}
