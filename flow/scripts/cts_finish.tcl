# Clock tree finishing

set block [ord::get_db_block]

source $::env(NETLIST_WALK_TCL)

# True when a net hangs below root through buffers and pairs of inverters
# alone, so that no clock gate lies between them.
proc below_root {net root} {
    set inversions 0
    while {$net ne $root} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        switch [liberty_kind $inst] {
            is_buffer {}
            is_inverter { incr inversions }
            default { return 0 }
        }
        set net [[cell_input $inst] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    expr {$inversions % 2 == 0}
}

proc distance {a b} {
    lassign [$a getAvgXY] ok ax ay
    lassign [$b getAvgXY] ok bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Registers that a data input reaches through buffers alone, and those that
# drive an output so
proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL"} continue
        if {[matches_any [$port getName] $::env(PORT_SKEW_SKIP)]} continue
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[$port getIoType] eq "INPUT"} {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    switch [liberty_kind $inst] {
                        is_sequential {
                            dict set found [$inst getName] $inst
                            dict set ::port_register_side [$inst getName] input
                        }
                        is_buffer - is_inverter {
                            foreach out [$inst getITerms] {
                                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                                    lappend nets [$out getNet]
                                }
                            }
                        }
                    }
                }
            } else {
                set driver [net_driver $net]
                if {$driver eq ""} continue
                set inst [$driver getInst]
                switch [liberty_kind $inst] {
                    is_sequential {
                        dict set found [$inst getName] $inst
                        dict set ::port_register_side [$inst getName] output
                    }
                    is_buffer - is_inverter { lappend nets [[cell_input $inst] getNet] }
                }
            }
        }
    }
    dict values $found
}

# The window of a port register against each reference, as {low high}.
# With PORT_SKEW_BIAS set, input registers keep to the early part of the
# window around the mean of all registers and output registers to the late
# part. Port budgets have a minimum delay of 0 from that mean, so a late
# input register or an early output register needs hold padding for the
# whole offset on top of the clock derates, which share no path with the
# register that stands for the mean.
proc port_windows {inst references aim} {
    set bias [expr {[info exists ::env(PORT_SKEW_BIAS)] ? $::env(PORT_SKEW_BIAS) : 0.0}]
    set side [dict get $::port_register_side [$inst getName]]
    lmap reference $references {
        if {[lindex $reference 2] ne "all"} {
            list [expr {-$aim}] $aim
        } elseif {$side eq "input"} {
            list [expr {-$aim}] [expr {$aim - 2 * $bias}]
        } else {
            list [expr {-$aim + 2 * $bias}] $aim
        }
    }
}

proc balance_port_registers {registers} {
    set aim [expr {$::env(PORT_SKEW_LIMIT) - 5.0}]
    set delay_cell [lindex $::env(PORT_SKEW_DELAY_CELL) 0]
    for {set round 1} {$round <= 4} {incr round} {
        set arrivals [clock_arrivals $registers]
        set register_means [register_means]
        set bias [expr {[info exists ::env(PORT_SKEW_BIAS)] ? $::env(PORT_SKEW_BIAS) : 0.0}]
        if {[port_skew_report $registers $arrivals $register_means] <= $aim - 2 * $bias} break

        # Offsets from both means at each corner
        set references {}
        dict for {corner times} $arrivals {
            set own [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
            lappend references [list $corner [dict get $register_means $corner] all] [list $corner $own own]
        }
        set delayed 0
        set raised 0
        set moved 0
        foreach inst $registers {
            set offsets [lmap reference $references {
                lassign $reference corner mean
                expr {[dict get $arrivals $corner $inst] - $mean}
            }]
            set windows [port_windows $inst $references $aim]
            set early 0
            set late 0
            foreach offset $offsets window $windows {
                lassign $window low high
                if {$offset < $low} {
                    set early 1
                }
                if {$offset > $high} {
                    set late 1
                }
            }
            set clock_pin [$inst findITerm CLK]
            if {$early} {
                insert_buffer -buffer_cell $delay_cell -load_pins [sta::db_to_sta_pin $clock_pin] \
                    -buffer_name port_clock_delay -net_name port_clock_delay
                incr delayed
            } elseif {$late} {
                set leaf [net_driver [$clock_pin getNet]]
                if {$leaf eq "" || [liberty_kind [$leaf getInst]] ne "is_buffer"} continue
                set upper_input [cell_input [$leaf getInst]]
                set fits 1
                # The upper net's driver may stand far from the register,
                # and the whole wire then hangs on the register's clock pin.
                # With PORT_SKEW_RAISE_REACH set, a register moves up only
                # where that driver lies within the reach (um).
                set upper_driver [net_driver [$upper_input getNet]]
                if {[info exists ::env(PORT_SKEW_RAISE_REACH)]
                    && ($upper_driver eq ""
                        || [distance $upper_driver $clock_pin]
                           > $::env(PORT_SKEW_RAISE_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron])} {
                    set fits 0
                }
                foreach reference $references offset $offsets window $windows {
                    set corner [lindex $reference 0]
                    set gain [expr {[pin_arrival $corner $clock_pin] - [pin_arrival $corner $upper_input]}]
                    if {$offset - $gain < [lindex $window 0]} {
                        set fits 0
                    }
                }
                if {$fits} {
                    $clock_pin disconnect
                    $clock_pin connect [$upper_input getNet]
                    incr raised
                } elseif {[earlier_leaf $clock_pin $references $offsets $windows]} {
                    incr moved
                }
            }
        }
        utl::info FLW 944 "round $round: $delayed port registers delayed, $raised moved up the tree, $moved to an earlier leaf"
        if {$delayed + $raised + $moved == 0} break
        estimate_parasitics -placement
    }
}

# The net at the top of a run of buffers and inverters
proc tree_root {net} {
    while {[set driver [net_driver $net]] ne ""
           && [liberty_kind [$driver getInst]] in {is_buffer is_inverter}} {
        set net [[cell_input [$driver getInst]] getNet]
    }
    return $net
}

# Moves a late register's clock pin to a neighbouring leaf net of the same
# ungated tree, where moving up the tree would overshoot: the one within
# 25 um whose registers' arrival leaves it closest to the middle of its
# windows, if that brings it inside them.
proc earlier_leaf {clock_pin references offsets windows} {
    set own [$clock_pin getNet]
    set root [tree_root $own]
    set middles [lmap window $windows { expr {([lindex $window 0] + [lindex $window 1]) / 2.0} }]
    set halves [lmap window $windows { expr {([lindex $window 1] - [lindex $window 0]) / 2.0} }]
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets middle $middles { expr {abs($offset - $middle)} }]]
    set best ""
    set seen {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $own || [dict exists $seen [$net getName]]} continue
        if {[distance $iterm $clock_pin] > 25000} continue
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "" || [liberty_kind [$driver getInst]] ne "is_buffer" || ![below_root $net $root]} continue
        set fits 1
        set shifted [lmap reference $references offset $offsets middle $middles half $halves {
            set corner [lindex $reference 0]
            set deviation [expr {abs($offset + [pin_arrival $corner $iterm] - [pin_arrival $corner $clock_pin] - $middle)}]
            if {$deviation > $half} {
                set fits 0
            }
            set deviation
        }]
        set shift [tcl::mathfunc::max {*}$shifted]
        if {$shift < $worst && $fits} {
            set worst $shift
            set best $net
        }
    }
    if {$best eq ""} {
        return 0
    }
    $clock_pin disconnect
    $clock_pin connect $best
    return 1
}

proc pin_arrival {corner iterm} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 [sta::db_to_sta_pin $iterm]
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc clock_arrivals {registers} {
    set arrivals {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach inst $registers {
            set time [pin_arrival $corner [$inst findITerm CLK]]
            if {$time ne ""} {
                dict set arrivals $corner $inst $time
            }
        }
    }
    return $arrivals
}

# Mean arrival at every register of the tree at each corner, as the port
# budgets count it: macros and clock gates are no sinks.
proc register_means {} {
    set sinks [lmap pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        if {[get_property [get_property [sta::db_to_sta_inst $inst] liberty_cell] is_clock_gate]} continue
        set iterm
    }]
    set means {}
    foreach scene [sta::scenes] {
        set times [lmap iterm $sinks {
            set time [pin_arrival [$scene name] $iterm]
            if {$time eq ""} continue
            set time
        }]
        dict set means [$scene name] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

# The port registers' offsets at each corner from the mean arrival at all
# registers, which the port budgets count from, and from their own mean,
# which the project's clock check counts from
proc port_skew_report {registers arrivals means} {
    set worst 0.0
    dict for {corner times} $arrivals {
        set values [dict values $times]
        set mean [dict get $means $corner]
        set own [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [expr {[tcl::mathfunc::min {*}$values] - $mean}]
        set high [expr {[tcl::mathfunc::max {*}$values] - $mean}]
        set own_low [expr {[tcl::mathfunc::min {*}$values] - $own}]
        set own_high [expr {[tcl::mathfunc::max {*}$values] - $own}]
        set worst [expr {max($worst, -$low, $high, -$own_low, $own_high)}]
        utl::info FLW 943 [format "%s: %d port registers from %+.1f to %+.1f ps of the mean arrival %.1f ps, %+.1f to %+.1f of their own %.1f ps" \
            $corner [llength $registers] $low $high $mean $own_low $own_high $own]
    }
    return $worst
}

# Macros on the register tree
# Each macro clock pin takes the place of a register in the tree: it gets a
# buffer of its own, of the same cell and fed from the same net as the leaf
# buffer of the nearest register that hangs on the pin's old net without a
# gate in between. On that leaf itself, the macro pin and its wire would
# make the leaf's registers late.
set register_clocks [lmap pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} continue
    set iterm
}]
foreach entry $::macro_clock_pins {
    lassign $entry macro iterm root
    set ranked [lsort -real -index 0 [lmap register $register_clocks {
        list [distance $iterm $register] $register
    }]]
    set leaf ""
    foreach candidate $ranked {
        set net [[lindex $candidate 1] getNet]
        set driver [net_driver $net]
        if {$driver ne "" && [liberty_kind [$driver getInst]] eq "is_buffer"
            && [below_root $net $root]} {
            set leaf [$driver getInst]
            break
        }
    }
    if {$leaf eq ""} {
        utl::error FLW 941 "no register tree below [$root getName] for [$macro getName]"
    }
    set feed [[cell_input $leaf] getNet]
    $iterm connect $feed
    insert_buffer -buffer_cell [lindex [get_lib_cells */[[$leaf getMaster] getName]] 0] \
        -load_pins [sta::db_to_sta_pin $iterm] -buffer_name macro_clock -net_name macro_clock
    utl::info FLW 942 "[$macro getName]/[[$iterm getMTerm] getName] is fed from [$feed getName] beside [$leaf getName]"
}

# Hardened blocks on their trunk
if {[llength $::trunk_clock_pins]} {
    source $::env(CLOCK_TRUNK_TCL)
}

# Constraints against the built tree
# Port delays count from the mean arrival at the registers, which only the
# built tree gives. SDC_FILE is no longer set in this step.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macros ahead of their registers
# A macro asks for 50 ps of hold on every input, more than a register's
# clock-to-output and wire give, and on the leaf level it came about 15 ps
# after the registers that drive it, so hold repair padded every input.
# With MACRO_CLOCK_LEAD set, each macro's own clock buffer becomes
# MACRO_CLOCK_CELL and moves up the tree, a level at a time, until the
# macro is clocked at least that many ps (at MACRO_CLOCK_LEAD_CORNER)
# before the mean arrival of the registers that drive its inputs. The
# macro's outputs gain the same time, and its inputs lose it at setup.
proc macro_launch_registers {macro} {
    set inputs [lmap iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
        sta::db_to_sta_pin $iterm
    }]
    set found {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getType] eq "BLOCK" || [liberty_kind $inst] ne "is_sequential"} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            dict set found [$inst getName] $clock_pin
        }
    }
    dict values $found
}

if {[info exists ::env(MACRO_CLOCK_LEAD)]} {
    set lead_corner $::env(MACRO_CLOCK_LEAD_CORNER)
    set lead_cell [lindex [get_lib_cells */$::env(MACRO_CLOCK_CELL)] 0]
    foreach entry $::macro_clock_pins {
        lassign $entry macro iterm root
        set launch_times [lmap clock_pin [macro_launch_registers $macro] {
            pin_arrival $lead_corner $clock_pin
        }]
        if {![llength $launch_times]} {
            utl::error FLW 949 "no register drives [$macro getName]"
        }
        set launch [expr {[tcl::mathop::+ {*}$launch_times] / [llength $launch_times]}]
        set buffer [[net_driver [$iterm getNet]] getInst]
        replace_cell [sta::db_to_sta_inst $buffer] $lead_cell
        estimate_parasitics -placement
        set levels 0
        while {$launch - [pin_arrival $lead_corner $iterm] < $::env(MACRO_CLOCK_LEAD)} {
            set feed [[cell_input $buffer] getNet]
            set upper [net_driver $feed]
            if {$upper eq "" || [liberty_kind [$upper getInst]] ne "is_buffer"} break
            set next [[cell_input [$upper getInst]] getNet]
            if {![below_root $next $root]} break
            [cell_input $buffer] disconnect
            [cell_input $buffer] connect $next
            estimate_parasitics -placement
            incr levels
        }
        utl::info FLW 950 [format "%s clocked %.1f ps before its %d launch registers at %s, %d levels up" \
            [$macro getName] [expr {$launch - [pin_arrival $lead_corner $iterm]}] \
            [llength $launch_times] $lead_corner $levels]
    }
}

# Port registers
# The registers beside the data ports (ingress at the outer and north
# edges, egress and pilot at the inner edge) must arrive within
# PORT_SKEW_LIMIT of the mean arrival at all registers, at every corner,
# because the port budgets count from that mean, and within it of their own
# mean, which the project's clock check takes. At the top the port
# registers' mean lay about 9 ps before the other, and ten late DDC
# registers that kept the first window missed the second by up to 1 ps
# after routing. An early register gets a buffer on its clock pin, and a
# late one moves up to the input of its leaf buffer where that does not
# overshoot. The constraints are read again against the balanced tree.
set registers [port_registers]
balance_port_registers $registers
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair on the built tree. Repair may skew registers on purpose, so
# the port registers are checked again, and hold is repaired for whatever
# moved.
if {[info exists ::env(HOLD_BUFFER_CELLS)]} {
    repair_timing_helper -setup
    unset_dont_use $::env(HOLD_BUFFER_CELLS)
    repair_timing_helper -hold
    balance_port_registers $registers
    repair_timing_helper -hold
    set_dont_use $::env(HOLD_BUFFER_CELLS)
} else {
    repair_timing_helper
    balance_port_registers $registers
    repair_timing_helper -hold
}
source $::env(VT_RECOVERY_TCL)

# Clock buffers apart
# The roots of gated branches stand in clumps beside their gates, and under
# the power virus the supply drop peaked over such a clump. Each buffer or
# inverter of the tree keeps CLOCK_BUFFER_PADDING sites free on either side
# while it is legalized, which spreads the clumps.
set clock_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [liberty_kind $inst] ni {is_buffer is_inverter}} continue
    set output [cell_output $inst]
    if {$output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend clock_buffers [sta::db_to_sta_inst $inst]
    }
}
set_placement_padding -instances $clock_buffers \
    -left $::env(CLOCK_BUFFER_PADDING) -right $::env(CLOCK_BUFFER_PADDING)
utl::info FLW 938 "[llength $clock_buffers] clock buffers padded by $::env(CLOCK_BUFFER_PADDING) sites"

# Large clock buffers on the strap pairs
# Under the virus the worst nodes were single clock buffers of x12 and up,
# whose rail current goes down the V2 to V4 stacks of the nearest M5 pair.
# Each such buffer is moved to the site that centres it on its nearest
# pair, so that the stacks of both rails lie beneath it, and is locked
# while the rest is legalized around it. A locked buffer is not moved for
# padding, so where a fixed cell or a buffer already moved lies within its
# padding it goes to the next pair.
# CLOCK_BUFFERS_ON_PAIRS turns this on for a level.
set anchored {}
if {[info exists ::env(CLOCK_BUFFERS_ON_PAIRS)] && $::env(CLOCK_BUFFERS_ON_PAIRS)} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set strap_centres {}
    foreach net_name {VSS VDD} {
        set centres {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                if {[$box getDX] >= [$box getDY]} continue
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        dict set strap_centres $net_name [lsort -integer -unique $centres]
    }
    set pair_centres {}
    foreach ground [dict get $strap_centres VSS] {
        set partner ""
        foreach power [dict get $strap_centres VDD] {
            if {$partner eq "" || abs($power - $ground) < abs($partner - $ground)} {
                set partner $power
            }
        }
        lappend pair_centres [expr {($ground + $partner) / 2}]
    }
    set pair_centres [lsort -integer -unique $pair_centres]

    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    proc site_free {taken y low high} {
        if {![dict exists $taken $y]} {
            return 1
        }
        foreach span [dict get $taken $y] {
            lassign $span left right
            if {$low < $right && $high > $left} {
                return 0
            }
        }
        return 1
    }

    foreach sta_inst $clock_buffers {
        set inst [sta::sta_to_db_inst $sta_inst]
        if {![regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> drive] || $drive < 12} continue
        set box [$inst getBBox]
        set width [$box getDX]
        set y [$box yMin]
        set row ""
        foreach entry [$block getRows] {
            if {[[$entry getBBox] yMin] == $y} {
                set row $entry
                break
            }
        }
        if {$row eq ""} continue
        set row_box [$row getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set ranked [lsort -integer -index 0 [lmap pair $pair_centres {
            list [expr {abs($pair - $centre)}] $pair
        }]]
        foreach candidate [lrange $ranked 0 3] {
            set pair [lindex $candidate 1]
            set x [expr {[$row_box xMin] + round(double($pair - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
            if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
            set padding [expr {$::env(CLOCK_BUFFER_PADDING) * $site_width}]
            if {![site_free $taken $y [expr {$x - $padding}] [expr {$x + $width + $padding}]]} continue
            utl::info FLW 947 [format "%s (%s) moved %+.3f um onto the strap pair at %.3f um" \
                [$inst getName] [[$inst getMaster] getName] [expr {double($x - [$box xMin]) / $dbu}] \
                [expr {double($pair) / $dbu}]]
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            dict lappend taken $y [list [expr {$x - $padding}] [expr {$x + $width + $padding}]]
            lappend anchored $inst
            break
        }
    }
    utl::info FLW 948 "[llength $anchored] large clock buffers placed on strap pairs"
}

# Legal places for all that was added
detailed_placement
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement
port_skew_report $registers [clock_arrivals $registers] [register_means]
