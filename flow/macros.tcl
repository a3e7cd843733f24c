# Macros keep the places that the floorplan gave them
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 905 "Macro [$inst getName] was not placed by the floorplan"
  }
}
