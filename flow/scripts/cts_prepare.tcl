# Clock tree preparation

# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked well
# before the registers. Their clock pins wait unconnected, and cts_finish.tcl
# hangs them on the register tree.
set ::macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend ::macro_clock_pins [list $inst $iterm [$iterm getNet]]
    $iterm disconnect
}
utl::info FLW 940 "[llength $::macro_clock_pins] macro clock pins are off the tree"
