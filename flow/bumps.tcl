# Row keep-out release and bump feed points

set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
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
