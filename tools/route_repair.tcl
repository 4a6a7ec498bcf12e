# Timing repair on the routed design

# The hold buffers that the tree step and the global route's repair put on
# the top's pilot inputs, from estimated wires, came out up to 55 ps more
# than the extracted paths need, and left those inputs up to 45 ps short of
# setup. The routed design is repaired once more on extracted parasitics.
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(HOLD_BUFFER_CELLS)]} {
    unset_dont_use $::env(HOLD_BUFFER_CELLS)
}
repair_routed_timing -hold_margin $::env(ROUTE_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
