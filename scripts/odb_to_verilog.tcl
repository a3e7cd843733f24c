# Verilog netlist of a stage's database, for the equivalence check
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
write_verilog $::env(RESULTS_DIR)/$::env(CHECK_STAGE).v
