# Flat timing of the top with every partition copy in place, one mode, one corner

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        puts "FLAT TIMING FAIL"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL missing input $path"
        puts "FLAT TIMING FAIL"
        exit 1
    }
    return $path
}

set top [setting FLAT_TOP]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set block_name [setting FLAT_BLOCK]

# Every input is checked before any is read, so that a missing one is named.
set libs [lmap lib [setting FLAT_LIBS] { need_file $lib }]
set top_netlist [need_file [setting FLAT_TOP_NETLIST]]
set top_spef [need_file [setting FLAT_TOP_SPEF]]
set block_netlist [need_file [setting FLAT_BLOCK_NETLIST]]
set block_spef [need_file [setting FLAT_BLOCK_SPEF]]
set sdc [need_file [setting FLAT_SDC]]

# Both levels' netlists
# The partition's timing view is not read, so each copy links to the
# partition's own netlist.
foreach lib $libs {
    read_liberty $lib
}
read_verilog $block_netlist
read_verilog $top_netlist
link_design $top

set copies [get_cells -quiet -filter "ref_name == $block_name" *]
if {[llength $copies] == 0} {
    puts "FAIL $top has no instance of $block_name"
    puts "FLAT TIMING FAIL"
    exit 1
}

# Parasitics
# Each copy takes the partition's own extraction under its instance name.
foreach copy $copies {
    read_spef -path [get_full_name $copy] $block_spef
}
read_spef $top_spef

# A copy read under the wrong path leaves its nets bare, which times fast.
# Outputs that drive nothing have no wires, so they need no parasitics.
proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL no parasitic annotation report"
    puts "FLAT TIMING FAIL"
    exit 1
}
set bare {}
foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> name] && [loaded $name]} {
        lappend bare $name
    }
}
puts "$partial drivers with parasitics in part"
if {[llength $bare]} {
    puts "FAIL [llength $bare] loaded drivers without parasitics, such as [lrange $bare 0 9]"
    puts "FLAT TIMING FAIL"
    exit 1
}

# The mode's constraints, behind the built trees
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Worst paths
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap}
report_checks -path_delay min -fields {slew cap}

puts [format "FLAT %s %s %s: copies %s, setup %.1f ps, hold %.1f ps" $top $mode $corner \
    [join [lmap copy $copies { get_full_name $copy }] " "] $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "FLAT TIMING FAIL: $mode $corner"
    exit 1
}
puts "FLAT TIMING PASS: $mode $corner"
