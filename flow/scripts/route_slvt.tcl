# SLVT on the paths that the global route's repair leaves short

# That repair takes no SLVT cell, so that the share stays under the
# specification's 25%; allowed them, it took the partition from 22% to 35%
# SLVT. Where it leaves an endpoint short by less than ROUTE_SLVT_REACH,
# each LVT cell on the endpoint's worst path goes to its SLVT twin instead,
# a few paths at a time; the clock tree and cells held by set_dont_touch
# keep theirs. A path short by
# more is no matter of threshold voltage. The twins have the same
# footprint, so placement and global routes stand.
source $::env(NETLIST_WALK_TCL)
estimate_parasitics -global_routing
set margin $::env(SETUP_SLACK_MARGIN)
set swapped 0
for {set round 1} {$round <= 5} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 50 -slack_max $margin \
        -slack_min [expr {$margin - $::env(ROUTE_SLVT_REACH)}]]
    set changed 0
    foreach end $ends {
        foreach point [$end points] {
            set inst [sta::sta_to_db_inst [[$point pin] instance]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            set output [cell_output $inst]
            if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
            set name [[$inst getMaster] getName]
            if {[string match *x*p*_ASAP7* $name] || ![regsub {_L$} $name _SL twin]} continue
            set twin [[ord::get_db] findMaster $twin]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr changed
        }
    }
    utl::info FLW 985 "round $round: [llength $ends] short paths, $changed cells to SLVT"
    incr swapped $changed
    if {!$changed} break
}
utl::info FLW 986 [format "%d cells to SLVT, worst slack %.1f ps" $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]]]
