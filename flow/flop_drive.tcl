# Scan flops on long nets
# Every flop comes from synthesis as the smallest scan cell, whose QN reaches
# Liberty's 320 ps slew at SS near 22 fF, about 100 um of wire. Repair would
# buffer each such net, and across the SRAM row that is one or two cells for
# every bit that crosses. The larger sizes of the same cell drive two to four
# times the load and take most of those nets alone. Each flop whose farthest
# load sees more than 240 ps gets the smallest size that brings it under that,
# or the largest, and repair buffers what is left.
estimate_parasitics -placement
set flop_slew_aim 240.0

proc worst_load_slew {flop} {
  set net [get_nets -of_objects [get_pins $flop/QN]]
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set sized {}
foreach inst [get_cells -filter "ref_name =~ SDFHx1_*"] {
  set flop [get_full_name $inst]
  if {[worst_load_slew $flop] <= $flop_slew_aim} {
    continue
  }
  set cell [get_property $inst ref_name]
  foreach size {x2 x3 x4} {
    replace_cell $inst [string map [list x1_ ${size}_] $cell]
    if {[worst_load_slew $flop] <= $flop_slew_aim} {
      break
    }
  }
  lappend sized [get_property $inst ref_name]
}
set counts {}
foreach cell [lsort $sized] {
  dict incr counts [regsub {_ASAP7.*} $cell ""]
}
utl::report "Scan flops sized for their loads: [llength $sized] ($counts)"
