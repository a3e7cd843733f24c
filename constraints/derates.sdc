# On-chip variation

# Cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty has a typical view only, so its timing is an estimate and gets twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]
