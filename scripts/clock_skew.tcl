# Clock skew and port-register window of one level, one mode, one corner

proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {[llength $args]} {
        return [lindex $args 0]
    }
    puts "FAIL $name is not set"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL missing input $path"
        exit 1
    }
    return $path
}

set level [setting CHECK_LEVEL]
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set skew_limit [setting SKEW_LIMIT]
set window_limit [setting PORT_WINDOW]
set report [setting CHECK_REPORT]

# Design
foreach lib [setting CHECK_LIBS] {
    read_liberty [need_file $lib]
}
set database [need_file [setting CHECK_DB]]
read_db $database
set block [ord::get_db_block]

# The mode's constraints, behind a built tree
set ::clock_tree_built 1
read_sdc [need_file [setting CHECK_SDC]]
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is extracted once for all modes and corners, since the
# kit has one set of rules. Before routing the wires are estimated, with the
# clock on M5 as the tree was built.
source [need_file [setting CHECK_RC_TCL]]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef [setting CHECK_SPEF]
if {$routed && ![file exists $spef]} {
    extract_parasitics -ext_model_file [need_file [setting CHECK_RCX_RULES]]
    write_spef $spef
}
if {$routed} {
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Rising arrival at a pin, midway between early and late, by clock
proc arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) [\^v]\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
            dict set found $clock [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pins
# Hardened blocks are not registers here: their clock pins take the block's
# own latency below.
set block_masters {}
foreach master [setting CHECK_BLOCKS {}] {
    dict set block_masters $master 1
}
set sinks {}
set register_insts {}
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    dict set clock_pins [$inst getName]/[[$iterm getMTerm] getName] 1
    if {[dict exists $block_masters [[$inst getMaster] getName]]} continue
    dict for {clock time} [arrivals $pin] {
        dict set sinks $clock [$inst getName] $time
        dict set register_insts [$inst getName] $clock
    }
}
if {![dict size $sinks]} {
    puts "FAIL no register has a clock arrival"
    exit 1
}

# Registers inside hardened blocks
# Each block's record holds the spread of its registers' arrival behind its
# clock pin, at this mode and corner.
set block_spans {}
set block_lines {}
foreach record [setting CHECK_BLOCK_LATENCY {}] {
    set stream [open [need_file $record]]
    foreach line [split [read $stream] "\n"] {
        if {[llength $line] == 7 && [lindex $line 1] eq $mode && [lindex $line 2] eq $corner} {
            lassign $line master - - pin earliest latest average
            dict set block_spans $master $pin [list $earliest $latest $average]
        }
    }
    close $stream
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $block_masters $master]} continue
    if {![dict exists $block_spans $master]} {
        puts "FAIL no latency of $master at $mode $corner in [setting CHECK_BLOCK_LATENCY none]"
        exit 1
    }
    dict for {pin span} [dict get $block_spans $master] {
        set at [arrivals [get_pins [$inst getName]/$pin]]
        if {![dict size $at]} {
            puts "FAIL [$inst getName]/$pin has no clock arrival"
            exit 1
        }
        lassign $span earliest latest
        dict for {clock time} $at {
            dict set sinks $clock "[$inst getName] first" [expr {$time + $earliest}]
            dict set sinks $clock "[$inst getName] last" [expr {$time + $latest}]
            lappend block_lines [format "  %-8s %s/%s at %.1f ps, its registers %.1f to %.1f ps" $clock \
                [$inst getName] $pin $time [expr {$time + $earliest}] [expr {$time + $latest}]]
        }
    }
}

# Registers on port paths
# From each data input forward, and from each output back, through logic up
# to the first register. Clock and test ports are left out.
proc sequential {inst} {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        return 1
    }
    set cell [get_property [sta::db_to_sta_inst $inst] liberty_cell]
    expr {$cell ne "" && [get_property $cell is_sequential]}
}

set skip_ports [setting PORT_SKIP {}]
set port_registers {}
foreach port [$block getBTerms] {
    set name [$port getName]
    set skipped 0
    foreach pattern $skip_ports {
        if {[string match $pattern $name]} {
            set skipped 1
        }
    }
    if {$skipped || [$port getNet] eq "NULL" || [$port getSigType] in {POWER GROUND}} continue
    set nets [list [$port getNet]]
    set visited {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$port getIoType] eq "INPUT" && [$iterm isInputSignal]} {
                if {[dict exists $clock_pins [$inst getName]/[[$iterm getMTerm] getName]]} continue
                if {[sequential $inst]} {
                    if {[dict exists $register_insts [$inst getName]]} {
                        dict set port_registers [$inst getName] $name
                    }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[$port getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {[sequential $inst]} {
                    if {[dict exists $register_insts [$inst getName]]} {
                        dict set port_registers [$inst getName] $name
                    }
                    continue
                }
                foreach in [$inst getITerms] {
                    if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                        lappend nets [$in getNet]
                    }
                }
            }
        }
    }
}

# Skew and window by clock
set out [open $report w]
set failed 0
proc say {text} {
    puts $text
    puts $::out $text
}

say "$level $mode $corner: [file tail $database], [expr {$routed ? "extracted" : "estimated"}]"
foreach line $block_lines {
    say $line
}
dict for {clock pins} $sinks {
    set times [dict values $pins]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set skew [expr {$latest - $earliest}]
    set own [llength [lsearch -all -not [dict keys $pins] "* *"]]
    set copies [expr {([dict size $pins] - $own) / 2}]
    say [format "  %-8s %6d sinks%s  latency %7.1f to %7.1f ps  skew %6.1f ps (limit %s)" \
        $clock $own [expr {$copies ? " and $copies blocks" : ""}] $earliest $latest $skew $skew_limit]
    if {$skew > $skew_limit} {
        say [format "FAIL %s skew %.1f ps is over %s ps" $clock $skew $skew_limit]
        set failed 1
    }

    set window {}
    dict for {inst port} $port_registers {
        if {[dict exists $pins $inst]} {
            dict set window $inst [dict get $pins $inst]
        }
    }
    if {![dict size $window]} continue
    set centre [mean [dict values $window]]
    set worst 0.0
    set outside 0
    foreach {inst time} $window {
        set offset [expr {$time - $centre}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        if {abs($offset) > $window_limit} {
            say [format "FAIL %s (port %s) arrives %+.1f ps from the mean" $inst \
                [dict get $port_registers $inst] $offset]
            incr outside
        }
    }
    say [format "  %-8s %6d port registers  mean %7.1f ps  worst %+6.1f ps (limit %s)" \
        $clock [dict size $window] $centre $worst $window_limit]
    if {$outside} {
        set failed 1
    }
}
if {![dict size $port_registers]} {
    say "FAIL no register on a port path"
    set failed 1
}

# Latency record for the level above
# The spread behind the clock pin, so that the top can add its own arrival
# at each copy's pin.
if {[info exists ::env(CHECK_LATENCY_OUT)] && $::env(CHECK_LATENCY_OUT) ne ""} {
    set record [open $::env(CHECK_LATENCY_OUT) w]
    dict for {clock pins} $sinks {
        foreach port [get_property [get_clocks $clock] sources] {
            set source [dict get [arrivals $port] $clock]
            set times [lmap time [dict values $pins] { expr {$time - $source} }]
            puts $record [format "%s %s %s %s %.3f %.3f %.3f" [$block getName] $mode $corner \
                [get_full_name $port] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                [mean $times]]
        }
    }
    close $record
}

say "CLOCK SKEW [expr {$failed ? "FAIL" : "PASS"}]: $level $mode $corner"
close $out
exit $failed
