# DEF of a stage's database
read_db $::env(RESULTS_DIR)/$::env(STAGE_STEM).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE_STEM).def
