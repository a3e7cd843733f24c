# Four instances of the LEF abstract in a top level, every signal pin routed to a port of its own

set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  expr {double($value) / $::unit}
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(ABSTRACT_LEF)
set db [ord::get_db]
set tech [$db getTech]
set unit [$tech getDbUnitsPerMicron]
set master [$db findMaster chalkline_mmu]
if {$master eq "NULL"} {
  puts "FAIL abstract: no macro chalkline_mmu in $::env(ABSTRACT_LEF)"
  exit 1
}

set signals {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend signals $mterm
  }
}

# Clearance at the pins
# The router treats an obstruction that overlaps a pin as part of the pin, so
# it also routes to the pins of an abstract that covers them. Every
# obstruction on a pin's layer must therefore keep the kit's spacing for its
# own drawn width from the pin.
proc distance {a b} {
  set dx [expr {max(0, [$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
  set dy [expr {max(0, [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
  expr {hypot($dx, $dy)}
}

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] $box
}
set crowded {}
set spacings {}
foreach mterm $signals {
  set worst {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      set name [$layer getName]
      if {![dict exists $obstructions $name]} {
        continue
      }
      foreach box [dict get $obstructions $name] {
        set needed [$layer getSpacing [expr {min([$box getDX], [$box getDY])}] 0]
        dict set spacings $name [microns $needed]
        set gap [distance $shape $box]
        if {$gap < $needed && ($worst eq "" || $gap < [lindex $worst 1])} {
          set worst [list $name $gap $needed]
        }
      }
    }
  }
  if {$worst ne ""} {
    lappend crowded [list [$mterm getName] {*}$worst]
  }
}
set needed_text [join [lmap {name spacing} $spacings {string cat "$spacing um on $name"}] {, }]
if {[llength $crowded]} {
  lassign [lindex $crowded 0] name layer gap needed
  result "abstract clearance" 0 "[llength $crowded] of [llength $signals] signal pins lie nearer than\
    the spacing to a wide shape to an obstruction of their layer, such as $name on $layer\
    ([microns $gap] um where [microns $needed] um is needed)"
} else {
  result "abstract clearance" 1 "[llength $signals] signal pins, each clear of the obstructions of its layer by $needed_text"
}

# Netlist
# Every port of the block, bus or bit, gets a port of the top named after the
# instance and of the same width.
set ports {}
foreach mterm $signals {
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
    set high $bit
    if {[dict exists $ports $bus]} {
      set high [expr {max($bit, [lindex [dict get $ports $bus] 1])}]
    }
    dict set ports $bus [list $direction $high]
  } else {
    dict set ports [$mterm getName] [list $direction -1]
  }
}

# Instance, orientation in odb's terms, and in DEF's
set instances {u0 R0 u1 MY u2 R0 u3 MY}
set orientations {R0 N MY FN}
set names {}
set declarations {}
foreach {instance orientation} $instances {
  dict for {port info} $ports {
    lassign $info direction high
    lappend names ${instance}_$port
    set range [expr {$high >= 0 ? " \[$high:0\]" : ""}]
    lappend declarations "  $direction$range ${instance}_$port;"
  }
}
set netlist $::env(RESULTS_DIR)/abstract_top.v
set file [open $netlist w]
puts $file "module abstract_top ([join $names {, }]);"
puts $file [join $declarations \n]
foreach {instance orientation} $instances {
  set connections [lmap port [dict keys $ports] {string cat ".$port" "(${instance}_$port)"}]
  puts $file "  chalkline_mmu $instance ([join $connections {, }]);"
}
puts $file "endmodule"
close $file
read_verilog $netlist
link_design abstract_top
set block [ord::get_db_block]

# Floorplan
# One row of N, FN, N, FN. With origins on multiples of the 0.048 um pitch
# the pins fall on the top's M4 and M5 tracks in both orientations. The
# mirrored ones do too because the block is an odd number of half pitches
# wide.
set pitch [[$tech findLayer M5] getPitch]
proc snap {value} {
  expr {int(ceil(double($value) / $::pitch)) * $::pitch}
}
set margin [expr {10 * $unit}]
set gap [expr {30 * $unit}]
set y [snap $margin]
set x [snap $margin]
set origins {}
foreach {instance orientation} $instances {
  dict set origins $instance $x
  set x [snap [expr {$x + [$master getWidth] + $gap}]]
}
set die_x [snap [expr {$x - $gap + $margin}]]
set die_y [snap [expr {$y + [$master getHeight] + $margin}]]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 [microns $die_x] [microns $die_y]] \
  -core_area [list 0 0 [microns $die_x] [microns $die_y]]
source $::env(MAKE_TRACKS)

foreach {instance orientation} $instances {
  place_inst -name $instance -location [list [microns [dict get $origins $instance]] [microns $y]] \
    -orientation $orientation -status FIRM
}
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Access points
set access_error ""
if {[catch {pin_access} message]} {
  set access_error ", and pin access stopped with $message (see the log)"
}
foreach {instance orientation} $instances {
  set inst [$block findInst $instance]
  set reached 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [llength [$iterm getAccessPoints]]} {
      incr reached
    }
  }
  result "access $instance" [expr {$reached == [llength $signals] && $access_error eq ""}] \
    "[dict get $orientations $orientation], $reached of [llength $signals] signal pins with an access point$access_error"
}

# Route
set drc $::env(REPORTS_DIR)/abstract_top_drc.rpt
file delete $drc
set route_error ""
if {[catch {
  global_route
  detailed_route -output_drc $drc
} message]} {
  set route_error ", and routing stopped with $message (see the log)"
}
set violations -1
if {[file exists $drc]} {
  set file [open $drc]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
result "route violations" [expr {$violations == 0 && $route_error eq ""}] \
  "[expr {$violations < 0 ? "no report" : "$violations left"}] in $drc$route_error"

# Connection by metal
# A net is routed when its port and its instance pin fall into one group of
# wire and via shapes that touch on a shared layer.
proc touching {a b} {
  lassign $a layers_a xl_a yl_a xh_a yh_a
  lassign $b layers_b xl_b yl_b xh_b yh_b
  foreach layer $layers_a {
    if {$layer in $layers_b} {
      return [expr {$xl_a <= $xh_b && $xl_b <= $xh_a && $yl_a <= $yh_b && $yl_b <= $yh_a}]
    }
  }
  return 0
}

proc connected {net} {
  set pieces {}
  set ends {}
  foreach bterm [$net getBTerms] {
    lappend ends [llength $pieces]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pieces [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    lappend ends [llength $pieces]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      lappend pieces [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $step]} {
        set shape [odb::dbWirePathShape_shape_get $step]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [[$shape getTechLayer] getName]
        }
        lappend pieces [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set seen [lrepeat [llength $pieces] 0]
  lset seen 0 1
  set queue {0}
  while {[llength $queue]} {
    set current [lindex $pieces [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    for {set index 0} {$index < [llength $pieces]} {incr index} {
      if {![lindex $seen $index] && [touching $current [lindex $pieces $index]]} {
        lset seen $index 1
        lappend queue $index
      }
    }
  }
  foreach end $ends {
    if {![lindex $seen $end]} {
      return 0
    }
  }
  expr {[llength $ends] == 2}
}

set open {}
foreach net [$block getNets] {
  if {![connected $net]} {
    lappend open [$net getName]
  }
}
set nets [llength [$block getNets]]
result "connection" [expr {![llength $open] && $nets == 4 * [llength $signals]}] \
  "[expr {$nets - [llength $open]}] of $nets nets join their port to their instance pin by metal[expr {[llength $open] ? " ([lindex $open 0] is one that does not)" : ""}]"

write_def $::env(RESULTS_DIR)/abstract_top.def

if {$failures} {
  puts "abstract route check: $failures failed"
  exit 1
}
puts "abstract route check: passed"
