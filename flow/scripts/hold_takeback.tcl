# Hold buffers taken back on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NETLIST_WALK_TCL)

# Settings
foreach name {HOLD_TAKEBACK_MARGIN HOLD_TAKEBACK_GUARD HOLD_TAKEBACK_PORT_EXTRA HOLD_TAKEBACK_ROUNDS RCX_RULES FILL_CELLS CORNERS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        utl::error FLW 962 "hold take-back: $name is not set"
    }
}
foreach name {HOLD_TAKEBACK_MARGIN HOLD_TAKEBACK_GUARD HOLD_TAKEBACK_PORT_EXTRA} {
    if {![string is double -strict $::env($name)] || $::env($name) < 0} {
        utl::error FLW 962 "hold take-back: $name is '$::env($name)', not a time of 0 ps or more"
    }
}
if {![string is integer -strict $::env(HOLD_TAKEBACK_ROUNDS)] || $::env(HOLD_TAKEBACK_ROUNDS) < 1} {
    utl::error FLW 962 "hold take-back: HOLD_TAKEBACK_ROUNDS is '$::env(HOLD_TAKEBACK_ROUNDS)', not a count"
}
set margin $::env(HOLD_TAKEBACK_MARGIN)
set threshold [expr {$margin + $::env(HOLD_TAKEBACK_GUARD)}]
set started [clock seconds]

load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(DONT_USE_TCL)
if {[info exists ::env(HOLD_BUFFER_CELLS)]} {
    unset_dont_use $::env(HOLD_BUFFER_CELLS)
}
set block [ord::get_db_block]
set corners [lmap scene [sta::scenes] { $scene name }]
if {[lsort $corners] ne [lsort $::env(CORNERS)]} {
    utl::error FLW 962 "hold take-back: the timer has the corners {$corners}, the flow {$::env(CORNERS)}"
}

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    utl::error FLW 963 "hold take-back: 5_3_fillcell.odb has no detailed routes"
}

# Extracted parasitics at every corner
# The router's own extraction read hold up to 9 ps better at FF than
# sign-off's on paths between branches of the tree, and 15 ps better at SS
# on a DDC input, which the padding had hidden. So the layout goes as DEF to
# OpenRCX in openroad, as at sign-off, with the platform's rules, and the
# timer reads its SPEF. The rules have one model, which both corners take.
# Each corner reads the SPEF for itself: read once, it left hold at the
# fast corner 6 ps off sign-off.
proc extract {} {
    set def $::env(RESULTS_DIR)/5_4_takeback.def
    set spef $::env(RESULTS_DIR)/5_4_takeback.spef
    set log $::env(LOG_DIR)/5_4_takeback_rcx.log
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_CUT_OHMS) {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            lappend ::env(EXTRACT_CUT_OHMS) [$layer getName] [$layer getResistance]
        }
    }
    file delete $spef
    if {[catch {exec openroad -exit -no_init -no_splash -threads 1 \
                    $::env(PROJECT_DIR)/flow/scripts/extract_spef.tcl >& $log} failure]
        || ![file exists $spef]} {
        utl::error FLW 963 "hold take-back: extraction failed ($log): $failure"
    }
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    file delete $def $spef
    set wire 0.0
    foreach net [get_nets *] {
        set wire [expr {$wire + [get_property $net wire_capacitance]}]
    }
    if {$wire <= 0.0} {
        utl::error FLW 963 "hold take-back: the timer has no wire parasitics after extraction"
    }
}

proc worst_slack {corner delay} {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
        utl::error FLW 964 "hold take-back: no $delay path at the $corner corner"
    }
    get_property [lindex $ends 0] slack
}

proc worst_hold {} {
    tcl::mathfunc::min {*}[lmap corner $::corners { worst_slack $corner min }]
}

proc hold_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr count
        }
    }
    return $count
}

proc timing_line {label} {
    set figures {}
    foreach corner $::corners {
        lappend figures [format "%s setup %.1f hold %.1f" $corner \
            [worst_slack $corner max] [worst_slack $corner min]]
    }
    utl::info FLW 965 "$label: [join $figures {, }] ps, [hold_buffers] hold buffers"
}

# Paths from input ports
# Their budgets count from the mean clock arrival at the registers. Timed
# alone, the top takes the mean of its own registers, and flat timing takes
# the mean over the whole hierarchy, where the copies' registers come a few
# ps earlier at FF. A path from an input port keeps HOLD_TAKEBACK_PORT_EXTRA
# more.
proc from_port {end} {
    set start [get_property [lindex [get_property $end points] 0] pin]
    expr {[string first / [get_full_name $start]] < 0}
}

proc load_slack {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    set slack [get_property $pin slack_min]
    set ends [find_timing_paths -path_delay min -through $pin -sort_by_slack -group_path_count 1]
    if {[llength $ends] && [from_port [lindex $ends 0]]} {
        set slack [expr {$slack - $::env(HOLD_TAKEBACK_PORT_EXTRA)}]
    }
    return $slack
}

# Hold slack without a buffer
# The worst hold path through the buffer at each corner and edge, less the
# delay from the driver's pin to the buffer's output on that path, is what
# that path keeps once the buffer is gone. Empty where no hold check passes
# through it.
proc slack_without {inst} {
    set input [sta::db_to_sta_pin [cell_input $inst]]
    set output [sta::db_to_sta_pin [cell_output $inst]]
    set worst ""
    foreach corner $::corners {
        foreach edge {rise fall} {
            set end [find_timing_paths -path_delay min -scenes $corner -${edge}_through $output]
            if {![llength $end]} continue
            set at_driver ""
            set at_output ""
            set previous ""
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {$pin eq $input && $previous ne ""} {
                    set at_driver [get_property $previous arrival]
                } elseif {$pin eq $output} {
                    set at_output [get_property $point arrival]
                }
                set previous $point
            }
            if {$at_driver eq "" || $at_output eq ""} {
                return ""
            }
            set slack [expr {[get_property $end slack] - ($at_output - $at_driver)}]
            if {[from_port $end]} {
                set slack [expr {$slack - $::env(HOLD_TAKEBACK_PORT_EXTRA)}]
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Only the repairs' own buffers, by name, and none on a clock net. A buffer
# that drives an output port stays, since it could not be put back.
proc candidates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        if {[liberty_kind $inst] ne "is_buffer" || [$inst isDoNotTouch]} continue
        set input [cell_input $inst]
        set output [cell_output $inst]
        if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
        if {"CLOCK" in [list [[$input getNet] getSigType] [[$output getNet] getSigType]]} continue
        if {[llength [[$output getNet] getBTerms]]} continue
        lappend found $inst
    }
    return $found
}

# Loads of the net that drives a buffer, its own loads and their hold slack
proc watched {inst} {
    set slacks {}
    foreach net [list [[cell_input $inst] getNet] [[cell_output $inst] getNet]] {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
            dict set slacks $iterm [load_slack $iterm]
        }
    }
    return $slacks
}

# A buffer put back where it stood, before the loads it drove
proc put_back {master x y orient loads} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] \
        -load_pins [lmap iterm $loads { sta::db_to_sta_pin $iterm }] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name hold]
    set inst [sta::sta_to_db_inst $buffer]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst getName
}

# Nets whose wires go, routed again
proc reroute {nets} {
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set report $::env(REPORTS_DIR)/5_4_takeback_drc.rpt
    detailed_route -output_drc $report -verbose 1
    if {[repair_antennas]} {
        detailed_route -output_drc $report -verbose 1
    }
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category eq "NULL"} {
        utl::error FLW 968 "hold take-back: the detailed route left no count of violations"
    }
    set ::violations [$category getMarkerCount]
    if {$::violations > 0} {
        utl::error FLW 968 "hold take-back: the detailed route left $::violations violations ($report)"
    }
}

extract
timing_line before
set before_buffers [hold_buffers]
set before_figures [lmap corner $corners { list [worst_slack $corner max] [worst_slack $corner min] }]

# Take-back by rounds
# Every round judges the buffers on extracted parasitics and removes the
# most over-padded first. A removal changes the slack of the buffers in
# series with it, and until the next extraction the timer sees the merged
# net only as an estimate, which put one SRAM write data input 4.5 ps above
# what it kept once routed. So a buffer whose figure has moved since the
# round's extraction waits for the next round, and each round ends in a
# detailed route and a new extraction.
#
# The driver also loses the wire to the buffer. One hold buffer stood 8 um
# off the line from a scan flop to the next, and without it the flop's
# output came 3.8 ps sooner, to the next flop and to its other load. So
# once a buffer is gone, every load of the merged net is timed again on
# that estimate, and the buffer is put back where one of them falls under
# the margin and the guard.
suppress_message RSZ 26
set removed 0
set restored 0
set refused 0
set kept {}
set rounds 0
set violations ""
for {set round 1} {$round <= $::env(HOLD_TAKEBACK_ROUNDS)} {incr round} {
    set queue {}
    set untimed 0
    foreach inst [candidates] {
        if {[dict exists $kept [$inst getName]]} continue
        set slack [slack_without $inst]
        if {$slack eq ""} {
            incr untimed
        } elseif {$slack >= $threshold} {
            lappend queue [list $slack [$inst getName]]
        }
    }
    if {![llength $queue]} break

    global_route -start_incremental
    set merged {}
    set waiting 0
    set gone 0
    set back 0
    foreach entry [lsort -real -decreasing -index 0 $queue] {
        lassign $entry judged name
        set inst [$block findInst $name]
        if {abs([slack_without $inst] - $judged) > 0.05} {
            incr waiting
            continue
        }
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set loads {}
        foreach iterm [[[cell_output $inst] getNet] getITerms] {
            if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} continue
        set before [watched $inst]
        remove_buffers [get_cells $name]
        if {[$block findInst $name] ne "NULL"} {
            dict set kept $name 1
            incr refused
            continue
        }
        set net [[lindex $loads 0] getNet]
        dict set merged [$net getName] 1

        set fallen 0
        dict for {iterm slack} $before {
            set now [load_slack $iterm]
            if {$now < $threshold && $now < $slack - 0.05} {
                set fallen 1
                break
            }
        }
        if {$fallen} {
            dict set kept [put_back $master $x $y $orient $loads] 1
            incr back
        } else {
            incr gone
        }
    }
    reroute [dict keys $merged]
    extract
    incr removed $gone
    incr restored $back
    set rounds $round
    utl::info FLW 966 [format "round %d: %d of %d hold buffers that would leave %.1f ps removed, %d put back, %d wait" \
        $round $gone [llength $queue] $threshold $back $waiting]
    if {$gone == 0} break
}
unsuppress_message RSZ 26
utl::info FLW 966 [format "%d hold buffers without a timed hold path and %d that the resizer refused kept, %d put back" \
    $untimed $refused $restored]

proc fill {} {
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    extract
}

fill
timing_line "after take-back"

# Hold repair
# The router moves the wires beside those it routes again, so an end that
# no removal touched can fall too. Ends left under the margin get buffers
# again, up to the margin and the guard, and every net whose pins those
# buffers or the legalizer changed is routed again.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] eq "NULL"} continue
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places [$inst getName]/[[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]
        }
        dict set pins [$net getName] $places
    }
    return $pins
}

set added 0
if {[worst_hold] < $margin} {
    set buffers [hold_buffers]
    remove_fillers
    set before_repair [net_pins]
    global_route -start_incremental
    repair_timing -hold -hold_margin $threshold {*}[env_var_or_empty HOLD_TAKEBACK_REPAIR_ARGS]
    detailed_placement
    set after_repair [net_pins]
    set changed {}
    dict for {name places} $before_repair {
        if {![dict exists $after_repair $name] || [dict get $after_repair $name] ne $places} {
            lappend changed $name
        }
    }
    reroute $changed
    fill
    set added [expr {[hold_buffers] - $buffers}]
    timing_line "after hold repair"
    if {[worst_hold] < $margin} {
        utl::error FLW 964 [format "hold take-back: hold is %.1f ps after the repair, under the margin of %.1f ps" \
            [worst_hold] $margin]
    }
}

# Summary
set figures {}
foreach corner $corners before $before_figures {
    lassign $before setup hold
    lappend figures [format "%s setup %.1f to %.1f, hold %.1f to %.1f" $corner \
        $setup [worst_slack $corner max] $hold [worst_slack $corner min]]
}
set route [expr {$violations eq "" ? "route untouched" : "$violations route violations"}]
utl::info FLW 969 [format "hold take-back: %d of %d hold buffers removed in %d rounds, %d added by repair; %s ps; %s; %d s" \
    $removed $before_buffers $rounds $added [join $figures {; }] $route [expr {[clock seconds] - $started}]]

file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/5_route.odb
