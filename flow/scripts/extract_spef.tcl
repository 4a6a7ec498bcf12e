# Parasitics of a routed DEF, for a session whose own extraction differs from sign-off's

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The cut layers take the resistance that the session gives them, since the
# LEF has none.
foreach {layer ohms} $::env(EXTRACT_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
