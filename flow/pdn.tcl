# Power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SRAM row outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_lx 1e12
set row_ly 1e12
set row_ux -1e12
set row_uy -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set row_lx [expr {min($row_lx, [$box xMin])}]
  set row_ly [expr {min($row_ly, [$box yMin])}]
  set row_ux [expr {max($row_ux, [$box xMax])}]
  set row_uy [expr {max($row_uy, [$box yMax])}]
}

# M6 is the only east-west signal layer over the SRAMs, so its straps stop
# 2 um short of the row. A temporary M6 obstruction keeps them off it and is
# removed once the grid is built.
set margin [expr {2 * $dbu}]
set m6_keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [expr {$row_lx - $margin}] [expr {$row_ly - $margin}] [expr {$row_ux + $margin}] [expr {$row_uy + $margin}]]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 arrays need 45 nm between cuts and V8 arrays 114 nm, more than the
# generator gives by default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
# Over the SRAM row the M5 straps reach M8 through stacked vias. Their M6
# pads stand across the M6 tracks, and the deck allows M6 only 0.64 um in y,
# so each stack gets at most four rows of cuts (0.29 um of pad).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4

# SRAM supply pins on M4
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
