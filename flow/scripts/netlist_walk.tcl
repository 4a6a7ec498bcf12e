# Walks through the netlist shared by the hook scripts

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

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Registers that drive a net through buffers, inverters and at most depth
# other cells. The cells passed on the way go to the list named by path.
proc registers_behind {net depth {path ""}} {
    if {$path ne ""} {
        upvar $path passed
    }
    set passed {}
    set found {}
    set todo [list [list $net $depth]]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo entry]
        lassign $entry net budget
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        set kind [liberty_kind $inst]
        if {$kind eq "is_sequential"} {
            dict set found [$inst getName] $inst
            continue
        }
        if {$kind ni {is_buffer is_inverter}} {
            incr budget -1
        }
        if {$budget < 0} continue
        lappend passed $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend todo [list [$input getNet] $budget]
            }
        }
    }
    dict values $found
}

# Registers whose data input a net reaches through buffers, inverters and
# at most depth other cells; scan and clock pins do not count. The cells
# passed on the way go to the list named by path.
proc registers_ahead {net depth {path ""}} {
    if {$path ne ""} {
        upvar $path passed
    }
    set passed {}
    set found {}
    set todo [list [list $net $depth]]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo entry]
        lassign $entry net budget
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] getType] eq "BLOCK"} continue
            set kind [liberty_kind $inst]
            if {$kind eq "is_sequential"} {
                if {[[$load getMTerm] getName] eq "D"} {
                    dict set found [$inst getName] $inst
                }
                continue
            }
            set left [expr {$kind in {is_buffer is_inverter} ? $budget : $budget - 1}]
            set output [cell_output $inst]
            if {$left >= 0 && $output ne "" && [$output getNet] ne "NULL"} {
                lappend passed $inst
                lappend todo [list [$output getNet] $left]
            }
        }
    }
    dict values $found
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
