# Floorplan and scan targets on a placed layout

set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

# Utilization
# The outline is sized for 53% of the core, macros included. A layout more
# than five points away from that means the outline must be redone.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
result utilization [expr {abs($utilization - 53.0) <= 5.0}] [format "%.1f%% of %.0f um2 (53 +/- 5)" $utilization $core_area]

# Copy regions
set boxes {}
foreach name {u_main u_check} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    result "region $name" 0 "missing"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  result "region $name type" [expr {[$region getRegionType] eq "EXCLUSIVE"}] [$region getRegionType]
  set group [$block findGroup $name]
  set outside 0
  set members 0
  if {$group ne "NULL"} {
    foreach inst [$group getInsts] {
      incr members
      if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  result "region $name members" [expr {$members > 0 && $outside == 0}] "$members cells, $outside outside"
}
if {[dict size $boxes] == 2} {
  lassign [dict get $boxes u_main] main_lx main_ly main_ux main_uy
  lassign [dict get $boxes u_check] check_lx check_ly check_ux check_uy
  set gap [um [expr {max($check_lx - $main_ux, $main_lx - $check_ux)}]]
  result "region gap" [expr {$gap >= 10.0}] [format "%.1f um (10 minimum)" $gap]

  set strangers 0
  set named_astray 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set group [$inst getGroup]
    set group_name [expr {$group eq "NULL" ? "" : [$group getName]}]
    lassign [$inst getLocation] x y
    # Taps and fill carry no logic of either copy
    dict for {name box} $boxes {
      lassign $box lx ly ux uy
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy && $group_name ne $name && [[$inst getMaster] getType] ne "CORE_WELLTAP" && ![[$inst getMaster] isFiller]} {
        incr strangers
      }
    }
    if {[regexp {^(u_main|u_check)[./\\]} [$inst getName] -> copy] && $group_name ne $copy} {
      incr named_astray
    }
  }
  result "regions exclusive" [expr {$strangers == 0}] "$strangers cells of other groups inside"
  result "copy cells grouped" [expr {$named_astray == 0}] "$named_astray cells named for a copy outside its group"
}

# SRAM row
set macro_ok [expr {[llength $macros] == 10}]
set detail "[llength $macros] macros"
foreach inst $macros {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED COVER}} {
    set macro_ok 0
    append detail ", [$inst getName] $status"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    set macro_ok 0
    append detail ", [$inst getName] outside the core"
  }
  if {[$box dy] <= [$box dx]} {
    set macro_ok 0
    append detail ", [$inst getName] not upright"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      set macro_ok 0
      append detail ", [$inst getName] overlaps [$other getName]"
    }
  }
}
result "macros legal" $macro_ok $detail

set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set pair_ok [expr {[llength $ordered] == 10}]
set detail ""
set centers {}
foreach {west east} $ordered {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  lappend centers [expr {([$west_box yMin] + [$west_box yMax]) / 2}] [expr {([$east_box yMin] + [$east_box yMax]) / 2}]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || $channel < 14.0} {
    set pair_ok 0
  }
  append detail [format "%s/%s %.1f um; " [$west getOrient] [$east getOrient] $channel]
}
if {[llength $ordered] == 10} {
  if {[[lindex $ordered 0] getMaster] ne [[lindex $ordered 1] getMaster] || [[[lindex $ordered 0] getMaster] getName] ne "fakeram_256x64"} {
    set pair_ok 0
    append detail "walk-cache pair not westmost; "
  }
}
# Half-height macros sit on the nearest row, within 0.27 um of the row centre.
if {[llength $centers] > 0 && [tcl::mathfunc::max {*}$centers] - [tcl::mathfunc::min {*}$centers] > 0.3 * $dbu} {
  set pair_ok 0
  append detail "centres differ"
}
result "macro pairs face their channels" $pair_ok $detail

# Keep-out around macros
set halo [expr {round(2.0 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] && [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
      incr intruders
    }
  }
}
result "macro keep-out" [expr {$intruders == 0}] "$intruders cells within 2 um of a macro"

# Pin sides
set row_ux [tcl::mathfunc::max 0 {*}[lmap macro $macros {[$macro getBBox] xMax}]]
set sides {
  {^(ireq|dreq)_} north main
  {^(iresp|dresp)_} north compare
  {^(clk|rst_n)$} north any
  {^axi_} south compare
  {^(cfg_|tck$|tms$|tdi$|tdo$|trst_n$|err_pair|scan_|test_mode$)} west any
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$die yMax] - $dbu} {
    set side north
  } elseif {$y <= [$die yMin] + $dbu} {
    set side south
  } elseif {$x <= [$die xMin] + $dbu} {
    set side west
  } else {
    set side east
  }
  set expected ""
  foreach {pattern edge span} $sides {
    if {[regexp $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$expected eq "" || $side ne $expected} {
    lappend misplaced "$name on $side"
    continue
  }
  if {$span eq "main" && [dict exists $boxes u_main]} {
    lassign [dict get $boxes u_main] lx ly ux uy
    if {$x < $lx || $x > $ux} {
      lappend misplaced "$name not over u_main"
    }
  }
  if {$span eq "compare" && [dict exists $boxes u_check]} {
    lassign [dict get $boxes u_check] lx ly ux uy
    if {$x < $row_ux || $x > $lx} {
      lappend misplaced "$name not over the comparator"
    }
  }
}
result "pin sides" [expr {[llength $misplaced] == 0}] "$signal_pins pins[expr {[llength $misplaced] ? ", [lrange $misplaced 0 9]" : ""}]"

# Layers
set routing_ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}]
result "signal layers" $routing_ok "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (M7 top)"
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        incr high_signal
      }
    }
  }
}
result "no signal above M7" [expr {$high_signal == 0}] "$high_signal shapes"

set row_lx [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]]
set row_ly [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]]
set row_uy [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMax}]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  array unset layers
  set m6_over_row 0
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set layers($layer) 1
        if {$layer eq "M6" && [$box xMax] > $row_lx && [$box xMin] < $row_ux && [$box yMax] > $row_ly && [$box yMin] < $row_uy && [$box dx] > 3 * $dbu} {
          incr m6_over_row
        }
      }
    }
  }
  set found [lsort [array names layers]]
  result "$net_name grid layers" [expr {[llength [lsearch -all -inline -regexp $found {^M[89]$}]] == 2 && "M5" in $found && "M7" in $found}] $found
  result "$net_name no M6 strap over the SRAM row" [expr {$m6_over_row == 0}] "$m6_over_row straps"
}

# Scan flops
set plain 0
set scan 0
set loose 0
set scan_enable_depth 0
set scan_enable_deepest none
set scan_enable_depth_limit [expr {[info exists ::env(SCAN_ENABLE_DEPTH_LIMIT)] ? $::env(SCAN_ENABLE_DEPTH_LIMIT) : 12}]
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QNx} $master]} {
    incr plain
  } elseif {[regexp {^SDF[HL]x} $master]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    # scan_en reaches SE through its buffer tree, which repair may lengthen
    # with repeaters and inverter pairs. The trace follows up to 200 cells, so
    # that a chain of repair buffers is counted rather than lost.
    set inversions 0
    set hops 0
    while {$net ne "NULL" && $net ne $scan_enable_net && $hops < 200} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] kind]} {
        set net NULL
        break
      }
      if {$kind eq "INV"} {
        incr inversions
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      incr hops
    }
    if {$inversions % 2} {
      set net NULL
    }
    if {$net ne $scan_enable_net} {
      incr loose
    } elseif {$hops > $scan_enable_depth} {
      set scan_enable_depth $hops
      set scan_enable_deepest [$inst getName]
    }
  }
}
result "scan flops" [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops left"
result "scan enable" [expr {$loose == 0}] "$loose scan flops whose SE does not reach scan_en"
result "scan enable tree" [expr {$scan_enable_depth <= $scan_enable_depth_limit}] \
  "at most $scan_enable_depth cells from scan_en to SE (at $scan_enable_deepest), limit $scan_enable_depth_limit"

# test_mode tree
# test_mode is a constant in every mode, so repair never sees its slew. It
# reaches its pins through a placed tree whose depth and fanout are bounded
# here: the breadth-first walk goes through buffers and inverters from the
# port and counts the cells on the way to each pin.
set test_mode_depth_limit [expr {[info exists ::env(TEST_MODE_DEPTH_LIMIT)] ? $::env(TEST_MODE_DEPTH_LIMIT) : 6}]
set test_mode_fanout_limit [expr {[info exists ::env(TEST_MODE_FANOUT_LIMIT)] ? $::env(TEST_MODE_FANOUT_LIMIT) : 40}]
set work [list [[$block findBTerm test_mode] getNet]]
set depth 0
set test_mode_pins 0
set test_mode_depth 0
set test_mode_fanout 0
while {[llength $work] > 0 && $depth <= 200} {
  set next {}
  foreach net $work {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr test_mode_pins
        set test_mode_depth [expr {max($test_mode_depth, $depth)}]
      }
    }
    set test_mode_fanout [expr {max($test_mode_fanout, $loads)}]
  }
  set work $next
  incr depth
}
result "test mode tree" [expr {$test_mode_depth <= $test_mode_depth_limit && $test_mode_fanout <= $test_mode_fanout_limit}] \
  "$test_mode_pins pins at most $test_mode_depth cells from test_mode (limit $test_mode_depth_limit), at most $test_mode_fanout pins on one net (limit $test_mode_fanout_limit)"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
