# Flow constraints of the top: the functional mode with the test controls free

source $::env(PROJECT_DIR)/constraints/gemshorn_src.func.sdc

# Left free, scan_en keeps the shift paths timed, so that they get hold
# repair, and the repair buffers its fanout. Sign-off holds both controls by
# case analysis in each mode.
unset_case_analysis [get_ports {test_mode scan_en}]
