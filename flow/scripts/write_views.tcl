# Hand-off views of one corner (Liberty, parasitics) or one mode (constraints)

# The flow reads only this session's corner (CORNERS holds one).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set stem $::env(STAGE_STEM)
set stage [string index $stem 0]
set design $::env(DESIGN_NAME)
read_db $::env(RESULTS_DIR)/$stem.odb

if {[info exists ::env(VIEW_MODE)]} {

    # Mode constraints
    # The mode's own SDC with its port drivers, written out as plain SDC.
    # Port delays count from the mean arrival of the extracted tree, so the
    # parasitics are read first.
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef]} {
        read_spef $::env(RESULTS_DIR)/$stem.spef
    }
    if {$stage >= 4} {
        set ::clock_tree_built 1
    }
    set mode $::env(VIEW_MODE)
    read_sdc $::env(PROJECT_DIR)/constraints/$design.$mode.sdc
    write_sdc -no_timestamp $::env(VIEW_DIR)/$design.$mode.sdc

} else {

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
    write_timing_model -corner $corner $::env(VIEW_DIR)/${design}_$corner.lib

    # Abstract and netlist once, with the first corner
    if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
        write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
        write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_DIR)/$design.v
    }

    # Parasitics of this corner
    # Extracted as the flow's final report does, after the corner's timing
    # model, which keeps to the flow's own SPEF. The kit gives one set of
    # rules for every corner unless RCX_RULES_CORNER names another.
    if {$stage >= 6} {
        if {[env_var_exists_and_non_empty PRE_FINAL_REPORT_TCL]} {
            source $::env(PRE_FINAL_REPORT_TCL)
        }
        set rules $::env(RCX_RULES)
        set corner_rules RCX_RULES_[string toupper $corner]
        if {[env_var_exists_and_non_empty $corner_rules]} {
            set rules $::env($corner_rules)
        }
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules
        write_spef $::env(VIEW_DIR)/${design}_$corner.spef
    }
}
