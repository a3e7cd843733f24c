# Row keep-out release and bump feed points

set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    set row_box [$obstruction getBBox]
    set row [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

# Stacked vias over the SRAM row
# The keep-out that held the M6 straps off the row also kept the generator
# from stacking M5 onto M8 there, which left the M5 straps over the row, and
# the SRAMs' M4 pins under them, fed only from the strips above and below.
# Each crossing of an M5 and an M8 strap of one net inside the row gets the
# same stack as the crossings outside it.
proc pdn_stripes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc pdn_via_cut_layer {box} {
  set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [list $via [$layer getName]]
    }
  }
  return [list $via ""]
}

lassign $row row_lx row_ly row_ux row_uy
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m5 [pdn_stripes $net M5]
  set m8 [pdn_stripes $net M8]

  # The stack at one crossing outside the row, by cut layer
  set vias_at {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict lappend vias_at "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" $box
      }
    }
  }
  set stack {}
  foreach strap5 $m5 {
    lassign $strap5 x5l y5l x5u y5u
    set x [expr {($x5l + $x5u) / 2}]
    foreach strap8 $m8 {
      lassign $strap8 x8l y8l x8u y8u
      set y [expr {($y8l + $y8u) / 2}]
      if {$x < $x8l || $x > $x8u || $y < $y5l || $y > $y5u || ($x > $row_lx && $x < $row_ux && $y > $row_ly && $y < $row_uy)} {
        continue
      }
      set found {}
      dict for {key boxes} $vias_at {
        lassign $key lx ly ux uy
        if {$lx <= $x && $ux >= $x && $ly <= $y && $uy >= $y} {
          foreach box $boxes {
            lassign [pdn_via_cut_layer $box] via cut
            lassign [$box getViaXY] via_x via_y
            dict set found $cut [list $via [expr {$via_x - $x}] [expr {$via_y - $y}]]
          }
        }
      }
      if {[dict exists $found V5] && [dict exists $found V6] && [dict exists $found V7]} {
        set stack [list [dict get $found V5] [dict get $found V6] [dict get $found V7]]
        break
      }
    }
    if {[llength $stack] > 0} {
      break
    }
  }
  if {[llength $stack] == 0} {
    utl::error FLW 950 "$net_name: no M5 to M8 stack outside the SRAM row to copy"
  }

  # The vias' own M6 and M7 pads differ in size, and a pad that is not one
  # rectangle breaks the rules where no strap covers it, so each stack also
  # gets one rectangle on each of those layers around its pads.
  array unset stack_pad
  foreach item $stack {
    lassign $item via dx dy
    foreach shape [$via getBoxes] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M6 M7}} {
        continue
      }
      set box [list [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}]]
      set name [$layer getName]
      if {[info exists stack_pad($name)]} {
        lassign $stack_pad($name) lx ly ux uy
        set box [list [expr {min($lx, [lindex $box 0])}] [expr {min($ly, [lindex $box 1])}] \
          [expr {max($ux, [lindex $box 2])}] [expr {max($uy, [lindex $box 3])}]]
      }
      set stack_pad($name) $box
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set added 0
  foreach strap5 $m5 {
    lassign $strap5 x5l y5l x5u y5u
    set x [expr {($x5l + $x5u) / 2}]
    if {$x <= $row_lx || $x >= $row_ux} {
      continue
    }
    foreach strap8 $m8 {
      lassign $strap8 x8l y8l x8u y8u
      set y [expr {($y8l + $y8u) / 2}]
      if {$y <= $row_ly || $y >= $row_uy || $x < $x8l || $x > $x8u || $y < $y5l || $y > $y5u} {
        continue
      }
      foreach item $stack {
        lassign $item via dx dy
        odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
      }
      foreach name [array names stack_pad] {
        lassign $stack_pad($name) lx ly ux uy
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $name] [expr {$x + $lx}] [expr {$y + $ly}] \
          [expr {$x + $ux}] [expr {$y + $uy}] STRIPE
      }
      incr added
    }
  }
  utl::report "$net_name: $added M5 to M8 stacks over the SRAM row"
}

# Bumps sit at 50 um pitch for each rail, VSS offset by 25 um in x from VDD,
# in rows 50 um apart about the middle of the block. Each bump is a 16 um pad,
# fed to sign-off as points on every M9 strap of its net under the pad.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set pitch 50.0
set pad 16.0
set middle_y [expr {$die_uy / 2.0}]
set bump_rows {}
for {set y [expr {$middle_y - floor(($middle_y - $pad / 2.0) / $pitch) * $pitch}]} {$y <= $die_uy - $pad / 2.0} {set y [expr {$y + $pitch}]} {
  lappend bump_rows $y
}

set table [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $table "# Generated by flow/bumps.tcl: bump feed points at 50 um pitch on the M9 straps"
puts $table "\[power\]"
foreach net {VDD VSS} start {25.0 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set points {}
  for {set x $start} {$x < $die_ux} {set x [expr {$x + $pitch}]} {
    foreach y $bump_rows {
      foreach strap $straps {
        lassign $strap strap_x strap_ly strap_uy
        if {abs($strap_x - $x) > $pad / 2.0} {
          continue
        }
        foreach dy [list [expr {-$pad / 2.0}] 0.0 [expr {$pad / 2.0}]] {
          set point_y [expr {min(max($y + $dy, $strap_ly + 0.5), $strap_uy - 0.5)}]
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 906 "No M9 strap of $net lies under a bump"
  }
  puts $table "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  utl::report "Bump feed points on $net: [llength $points]"
}
close $table
