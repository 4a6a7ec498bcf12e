# Flow constraints of the top: the functional mode with scan_en free

source $::env(PROJECT_DIR)/constraints/gemshorn_src.func.sdc

# Left free, scan_en keeps the shift paths timed, so that they get hold
# repair, and the repair buffers its fanout. Sign-off holds both controls by
# case analysis in each mode. test_mode stays at 0: free, it opened the
# reset bypass from apb_rst_n to the APB outputs, where the asynchronous
# inputs' bound against the outputs' 5 ns budget left -4.6 ns, and the
# repairs spent themselves on that path.
unset_case_analysis [get_ports scan_en]
