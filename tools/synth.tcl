# Synthesis of chalkline_mmu at the slow corner
# Run from the project root by tools/synth.mk, which passes SYNTH_DIR, RTL_FILES and, for trials, UTLB_ENTRIES.

set_thread_count 4

# Slow-corner cells in all three Vt flavours, SRAMs last because the first file sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF AO OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Cells kept out of the netlist
# The layout swaps every flop for its scan twin, so only flops that have one may be used:
# DFFHQx4 and DFFLQx4 have none. FAx1 is barred because synthesis builds the SEC-DED
# parity trees from it as three-input XORs, which cost 140 to 260 ps each at the slow
# corner and left the port encoders 90 ps short. The rest follows the platform's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* FAx1_*}

# Registers as written
# Synthesis would otherwise join the checker's delay lines and the hold stages that equal
# each other from reset on, which the equivalence and rtl checks cannot follow.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set parameters {}
if {[info exists ::env(UTLB_ENTRIES)] && $::env(UTLB_ENTRIES) ne ""} {
    lappend parameters -parameter UTLB_ENTRIES=$::env(UTLB_ENTRIES)
}
read_rtl -top chalkline_mmu {*}$parameters {*}$::env(RTL_FILES)

# Functional constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Build
set out $::env(SYNTH_DIR)
file mkdir $out
synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt

write_netlist $out/chalkline_mmu.v
