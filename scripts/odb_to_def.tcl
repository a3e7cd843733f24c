# DEF copy of a stage's database, for readers of the open tools
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(CHECK_STAGE).def
