# Barred cells for the top's repair after placement, and its port buffers

source $::env(PROJECT_DIR)/flow/scripts/place_repair.tcl

# Every port that switches needs a buffer between it and the logic. The
# later repairs took the one at apb_rst_n away to split that port's fanout,
# so the buffers that placement put at the ports are kept as they are.
set kept {}
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend kept [sta::db_to_sta_inst $inst]
        }
    }
}
set_dont_touch $kept
utl::info FLW 957 "[llength $kept] port buffers kept"
