# One module of the design alone, with the settings of the full synthesis
# Run from the project root with UNIT, UNIT_PARAMETERS, UNIT_DIR and RTL_FILES set.

set_thread_count 4

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF AO OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* FAx1_*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
# A register-by-register check cannot let an x of the reference take any value, so
# every value that the language leaves open is fixed as the text is read.
set parameters {}
foreach assignment $::env(UNIT_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $::env(UNIT) -undefined fixed {*}$parameters {*}$::env(RTL_FILES)

set out $::env(UNIT_DIR)
synthesize
report_results > $out/results.txt
write_netlist $out/net.v
