# Clock tree preparation

# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked well
# before the registers. Their clock pins wait unconnected, and cts_finish.tcl
# hangs them on the register tree. Hardened blocks named in
# CLOCK_TRUNK_BLOCKS wait for the trunk instead (top_clock_trunk.tcl).
set trunk_masters [expr {[info exists ::env(CLOCK_TRUNK_BLOCKS)] ? $::env(CLOCK_TRUNK_BLOCKS) : {}}]
set ::macro_clock_pins {}
set ::trunk_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {[[$inst getMaster] getName] in $trunk_masters} {
        lappend ::trunk_clock_pins [list $inst $iterm [$iterm getNet]]
    } else {
        lappend ::macro_clock_pins [list $inst $iterm [$iterm getNet]]
    }
    $iterm disconnect
}
utl::info FLW 940 "[llength $::macro_clock_pins] macro clock pins are off the tree"
if {[llength $::trunk_clock_pins]} {
    utl::info FLW 939 "[llength $::trunk_clock_pins] block clock pins wait for the trunk"
}
