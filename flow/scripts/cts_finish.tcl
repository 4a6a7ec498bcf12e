# Clock tree finishing

set block [ord::get_db_block]

proc liberty_kind {inst} {
    set cell [get_property [sta::db_to_sta_inst $inst] liberty_cell]
    if {$cell eq ""} {
        return other
    }
    foreach kind {is_buffer is_inverter is_sequential} {
        if {[get_property $cell $kind]} {
            return $kind
        }
    }
    return other
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc cell_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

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
        set skip 0
        foreach pattern $::env(PORT_SKEW_SKIP) {
            if {[string match $pattern [$port getName]]} {
                set skip 1
            }
        }
        if {$skip} continue
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[$port getIoType] eq "INPUT"} {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    switch [liberty_kind $inst] {
                        is_sequential { dict set found [$inst getName] $inst }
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
                    is_sequential { dict set found [$inst getName] $inst }
                    is_buffer - is_inverter { lappend nets [[cell_input $inst] getNet] }
                }
            }
        }
    }
    dict values $found
}

proc balance_port_registers {registers} {
    set aim [expr {$::env(PORT_SKEW_LIMIT) - 5.0}]
    set delay_cell [lindex $::env(PORT_SKEW_DELAY_CELL) 0]
    for {set round 1} {$round <= 4} {incr round} {
        set arrivals [clock_arrivals $registers]
        if {[port_skew_report $registers $arrivals] <= $aim} break

        set corners [dict keys $arrivals]
        set means [lmap corner $corners {
            set times [dict values [dict get $arrivals $corner]]
            expr {[tcl::mathop::+ {*}$times] / [llength $times]}
        }]
        set delayed 0
        set raised 0
        foreach inst $registers {
            set offsets [lmap corner $corners mean $means {
                expr {[dict get $arrivals $corner $inst] - $mean}
            }]
            set clock_pin [$inst findITerm CLK]
            if {[tcl::mathfunc::min {*}$offsets] < -$aim} {
                insert_buffer -buffer_cell $delay_cell -load_pins [sta::db_to_sta_pin $clock_pin] \
                    -buffer_name port_clock_delay -net_name port_clock_delay
                incr delayed
            } elseif {[tcl::mathfunc::max {*}$offsets] > $aim} {
                set leaf [net_driver [$clock_pin getNet]]
                if {$leaf eq "" || [liberty_kind [$leaf getInst]] ne "is_buffer"} continue
                set upper_input [cell_input [$leaf getInst]]
                set fits 1
                foreach corner $corners offset $offsets {
                    set gain [expr {[pin_arrival $corner $clock_pin] - [pin_arrival $corner $upper_input]}]
                    if {$offset - $gain < -$aim} {
                        set fits 0
                    }
                }
                if {!$fits} continue
                $clock_pin disconnect
                $clock_pin connect [$upper_input getNet]
                incr raised
            }
        }
        utl::info FLW 944 "round $round: $delayed port registers delayed, $raised moved up the tree"
        if {$delayed + $raised == 0} break
        estimate_parasitics -placement
    }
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

proc port_skew_report {registers arrivals} {
    set worst 0.0
    dict for {corner times} $arrivals {
        set values [dict values $times]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [expr {[tcl::mathfunc::min {*}$values] - $mean}]
        set high [expr {[tcl::mathfunc::max {*}$values] - $mean}]
        set worst [expr {max($worst, -$low, $high)}]
        utl::info FLW 943 [format "%s: %d port registers, mean arrival %.1f, from %.1f to +%.1f" \
            $corner [llength $registers] $mean $low $high]
    }
    return $worst
}

# Macros on the register tree
# Each macro clock pin joins the leaf net of the nearest register that is
# clocked from the pin's old net without a gate in between.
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
        if {[below_root $net $root]} {
            set leaf $net
            break
        }
    }
    if {$leaf eq ""} {
        utl::error FLW 941 "no register tree below [$root getName] for [$macro getName]"
    }
    $iterm connect $leaf
    utl::info FLW 942 "[$macro getName]/[[$iterm getMTerm] getName] hangs on [$leaf getName]"
}

# Constraints against the built tree
# Port delays count from the mean arrival at the registers, which only the
# built tree gives. SDC_FILE is no longer set in this step.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair on the built tree
repair_timing_helper

# Port registers
# The registers beside the data ports (ingress at the outer and north
# edges, egress and pilot at the inner edge) must arrive within
# PORT_SKEW_LIMIT of their mean at every corner. An early register gets a
# buffer on its clock pin, and a late one moves up to the input of its leaf
# buffer where that does not overshoot. Repair may skew registers on
# purpose, so this comes after it, and hold is repaired again.
set registers [port_registers]
balance_port_registers $registers
repair_timing_helper -hold

# Legal places for all that was added
detailed_placement
check_placement -verbose
estimate_parasitics -placement
port_skew_report $registers [clock_arrivals $registers]
