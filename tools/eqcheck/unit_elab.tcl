# One module as text with every open value fixed, as the unit synthesis fixes them
# Run with UNIT, UNIT_PARAMETERS, UNIT_TEXT and RTL_FILES set.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

set parameters {}
foreach assignment $::env(UNIT_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $::env(UNIT) -undefined fixed {*}$parameters {*}$::env(RTL_FILES)
write_elaborated_rtl $::env(UNIT_TEXT)
