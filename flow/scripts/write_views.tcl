# Partition views for the top: Liberty of one corner, and the abstract LEF

# The flow reads only this session's corner (CORNERS holds one).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set stem $::env(STAGE_STEM)
set stage [string index $stem 0]
read_db $::env(RESULTS_DIR)/$stem.odb

# The constraints without port drivers, because a view would count the
# driver's delay into every arc. Port delays count from the built tree's
# mean arrival once there is one.
set ::env(SDC_NO_DRIVERS) 1
if {$stage >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef]} {
    read_spef $::env(RESULTS_DIR)/$stem.spef
} elseif {$stage >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}

# The model carries the tree's insertion delay, not the clock's source
# latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Abstract and netlist once, with the first corner
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
    write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_DIR)/$::env(DESIGN_NAME).v
}
