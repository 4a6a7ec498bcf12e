# Clock trunk to the partitions

# The partitions' clock pins came off the net before the tree was built, so
# the tree builder has clocked only the top's own registers, from the port.
# A trunk of placed buffers along the north channel now feeds the four pins
# through equal wire and equal stages: one root buffer beside the port, a
# run to a split between each pair of partitions, and a leaf above each
# pin. Delay stages at the trunk's root or at the centre tree's root then
# line a partition's registers up with the top's.
set block [ord::get_db_block]
set core [$block getCoreArea]
set ::trunk_insts {}

proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc pin_x {iterm} {
    lassign [$iterm getAvgXY] ok x y
    microns $x
}

# One trunk buffer ahead of the given pins, at x y in microns
proc trunk_buffer {pins x y name} {
    set inst [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_CELL) -load_pins [lmap pin $pins { sta::db_to_sta_pin $pin }] \
        -location [list [format %.3f $x] [format %.3f $y]] -buffer_name $name -net_name $name]
    set inst [sta::sta_to_db_inst $inst]
    lappend ::trunk_insts $inst
    return $inst
}

# Repeaters ahead of a trunk buffer, evenly spaced back to source_x. Returns
# the input pin that the source must drive.
proc repeaters {inst source_x y} {
    set input [cell_input $inst]
    set load_x [microns [lindex [$inst getLocation] 0]]
    set count [expr {int(ceil(abs($source_x - $load_x) / $::env(CLOCK_TRUNK_SPACING))) - 1}]
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$load_x + ($source_x - $load_x) * $step / ($count + 1.0)}]
        set input [cell_input [trunk_buffer [list $input] $x $y clock_trunk_run]]
    }
    return $input
}

if {[llength $::trunk_clock_pins] != 4} {
    utl::error FLW 930 "the trunk expects four block clock pins, found [llength $::trunk_clock_pins]"
}
set root [lindex $::trunk_clock_pins 0 2]
set port [$root getBTerms]
if {[llength $port] != 1} {
    utl::error FLW 931 "the trunk's net [$root getName] is not driven by one port"
}
set port_box [[lindex $port 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# Channel
# Halfway between the partitions' north edges and the core's
set block_top 0
foreach entry $::trunk_clock_pins {
    set block_top [expr {max($block_top, [[[lindex $entry 0] getBBox] yMax])}]
}
set channel_y [microns [expr {($block_top + [$core yMax]) / 2}]]

# Leaves and splits
set pins [lsort -real -index 0 [lmap entry $::trunk_clock_pins {
    set iterm [lindex $entry 1]
    $iterm connect $root
    list [pin_x $iterm] $iterm
}]]
set branches {}
foreach {west east} $pins {
    lassign $west west_x west_pin
    lassign $east east_x east_pin
    set split_x [expr {($west_x + $east_x) / 2}]
    set inputs {}
    foreach x [list $west_x $east_x] pin [list $west_pin $east_pin] {
        set leaf [trunk_buffer [list $pin] $x $channel_y clock_trunk_leaf]
        lappend inputs [repeaters $leaf $split_x $channel_y]
    }
    set split [trunk_buffer $inputs $split_x $channel_y clock_trunk_split]
    lappend branches [repeaters $split $port_x $channel_y]
}
set trunk_root [trunk_buffer $branches $port_x $channel_y clock_trunk_root]
utl::info FLW 932 [format "trunk of %d buffers along y %.2f um, root at x %.2f um" \
    [llength $::trunk_insts] $channel_y $port_x]

# Insertion delay of a partition
# Midway between the earliest and latest register behind the clock pin, from
# the clock tree paths of the partition's timing view at this corner, at the
# slew that reaches the pin.
proc table_value {index values x} {
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $index $i+1]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc block_insertion {corner iterm} {
    set master [[$iterm getInst] getMaster]
    set view ""
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        if {[file tail $lib] eq "[$master getName]_$corner.lib"} {
            set view $lib
        }
    }
    if {$view eq ""} {
        utl::error FLW 933 "no $corner timing view of [$master getName]"
    }
    set stream [open $view]
    set text [read $stream]
    close $stream
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    set ends {}
    foreach kind {min max} {
        set path [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
        if {![regexp $path $text -> template values]} {
            utl::error FLW 934 "$view has no $kind clock tree path"
        }
        regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
        lappend ends [table_value [split $index ,] [split $values ,] $slew]
    }
    expr {([lindex $ends 0] + [lindex $ends 1]) / 2}
}

# Mean arrival at the partitions' registers against the top's registers, at
# each corner
proc trunk_gaps {} {
    set gaps {}
    set top_means [register_means]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set arrivals [lmap entry $::trunk_clock_pins { pin_arrival $corner [lindex $entry 1] }]
        set times [lmap entry $::trunk_clock_pins time $arrivals {
            expr {$time + [block_insertion $corner [lindex $entry 1]]}
        }]
        set block_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set gaps $corner [expr {[dict get $top_means $corner] - $block_mean}]
        utl::info FLW 935 [format "%s: partition pins %.1f to %.1f ps, their registers %.1f ps, the top's %.1f ps" \
            $corner [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            $block_mean [dict get $top_means $corner]]
    }
    return $gaps
}

# Delay stages
# Stages go in one at a time beside the port, ahead of the trunk's root when
# the partitions' registers come early and ahead of the centre tree when
# they come late, for as long as one more stage of the last one's delay
# would shrink the gap at the worse corner. A gap under 10 ps, about half a
# stage, takes none.
#
# The stages are cells and the trunk is mostly wire, so the gap differs
# between corners by about 10 ps. With CLOCK_TRUNK_ALIGN_CORNER set, the
# stages go in until the top's registers come no earlier than the
# partitions' at that corner. At the fast corner hold is decided, and
# timing of the whole hierarchy counts the port budgets from a mean arrival
# that is mostly the partitions': top registers that come early there cost
# the output ports their hold margin, while input ports have hold
# buffers sized at the top. At the slow corner the top's registers then
# come later than the partitions', which costs setup only on paths into the
# partitions, where the margin is larger.
proc worst_gap {gaps} {
    tcl::mathfunc::max {*}[lmap gap [dict values $gaps] { expr {abs($gap)} }]
}

proc aligned {gaps delays stages ahead_of_trunk} {
    set corner $::env(CLOCK_TRUNK_ALIGN_CORNER)
    if {![dict exists $gaps $corner]} {
        utl::error FLW 946 "CLOCK_TRUNK_ALIGN_CORNER names $corner, which is not loaded"
    }
    set gap [dict get $gaps $corner]
    if {$ahead_of_trunk} {
        expr {$stages > 0 && $gap - [dict get $delays $corner] < 0}
    } else {
        expr {$gap >= 0}
    }
}

estimate_parasitics -placement
set gaps [trunk_gaps]
set ahead_of_trunk [expr {[tcl::mathop::+ {*}[dict values $gaps]] > 0}]
if {$ahead_of_trunk} {
    set loads [list [cell_input $trunk_root]]
} else {
    set loads [lmap iterm [$root getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $trunk_root} continue
        set iterm
    }]
}
set stages 0
set delays {}
while {$stages < 40} {
    if {[info exists ::env(CLOCK_TRUNK_ALIGN_CORNER)]} {
        if {[aligned $gaps $delays $stages $ahead_of_trunk]} break
    } elseif {$stages == 0 && [worst_gap $gaps] < 10} {
        break
    } elseif {$stages > 0} {
        set sign [expr {$ahead_of_trunk ? -1 : 1}]
        set next [dict map {corner gap} $gaps { expr {$gap + $sign * [dict get $delays $corner]} }]
        if {[worst_gap $next] >= [worst_gap $gaps]} break
    }
    set stage [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_DELAY_CELL) \
        -load_pins [lmap pin $loads { sta::db_to_sta_pin $pin }] \
        -location [list [format %.3f $port_x] [format %.3f $channel_y]] \
        -buffer_name clock_trunk_delay -net_name clock_trunk_delay]
    set stage [sta::sta_to_db_inst $stage]
    lappend ::trunk_insts $stage
    set loads [list [cell_input $stage]]
    incr stages
    estimate_parasitics -placement
    set gaps [trunk_gaps]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        dict set delays $corner [expr {[pin_arrival $corner [cell_output $stage]]
            - [pin_arrival $corner [cell_input $stage]]}]
    }
}
utl::info FLW 936 [format "%d delay stages ahead of the %s" $stages \
    [expr {$ahead_of_trunk ? "trunk" : "centre tree"}]]
dict for {corner gap} $gaps {
    utl::info FLW 937 [format "%s: the top's registers %+.1f ps from the partitions'" $corner $gap]
}

# Repair and sizing keep their hands off the trunk.
set_dont_touch [lmap inst $::trunk_insts { sta::db_to_sta_inst $inst }]
set_dont_touch [lmap inst $::trunk_insts { sta::db_to_sta_net [[cell_output $inst] getNet] }]
