# Floorplan: scan swap, copy regions, SRAM row and pins

set flow_dir [file dirname [info script]]

# Price of speed in area
# The repairs' default price, 1.2% of cell area for 1% of the period, left
# setup about 48 ps above its 25 ps goal at sign-off (+72.9 ps at c9a565e).
# At half that price, with the delay cells for hold, the flow placed 71,569
# logic cells against 72,160 and kept +33.8 ps on its last report. The
# setting is stored in the database, so every later step keeps it.
set_opt_config -area_per_period 0.6
source $flow_dir/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_uy - $core_ly}]
set site 0.054
set row 0.27

proc snap {value grid origin} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

# Scan flops
source $flow_dir/scan_swap.tcl

# The SDC read at synthesis import saw no SI pins, so it is read again now that they exist
read_sdc $::env(FLOW_SDC_FILE)

# Copy areas
set labels [copy_labels $block]
array set copy_area {u_main 0.0 u_check 0.0 shared 0.0}
array set copy_count {u_main 0 u_check 0 shared 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set label [dict get $labels [$inst getId]]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set copy_area($label) [expr {$copy_area($label) + $area}]
  incr copy_count($label)
}
foreach label {u_main u_check shared} {
  utl::report [format "Cells %-8s %6d  %9.1f um2" $label $copy_count($label) $copy_area($label)]
}

# West to east: register and test strip, u_main, the walk-cache pair, the four
# main-TLB way pairs, the comparator and release logic, then u_check. Each
# copy region is sized for 55% cell density over the full core height, which
# leaves room for the repair buffers that later join it.
set region_density 0.55
set strip_width 20.0
set copy_margin 4.0
set ram_width 16.72
set channel_width 18.0
set pair_gap 1.08
set pair_width [expr {2 * $ram_width + $channel_width}]

set main_width [expr {$copy_area(u_main) / ($core_height * $region_density)}]
set check_width [expr {$copy_area(u_check) / ($core_height * $region_density)}]
set main_lx [snap [expr {$core_lx + $strip_width}] $site $core_lx]
set main_ux [snap [expr {$main_lx + $main_width}] $site $core_lx]
set row_lx [snap [expr {$main_ux + $copy_margin}] $site $core_lx]
set row_ux [expr {$row_lx + 5 * $pair_width + 4 * $pair_gap}]
set check_lx [snap [expr {$core_ux - $check_width}] $site $core_lx]
set compare_lx [expr {$row_ux + $copy_margin}]
set compare_width [expr {$check_lx - $compare_lx}]
utl::report [format "Spans: strip %.1f, u_main %.1f, SRAM row %.1f, comparator %.1f, u_check %.1f um" \
  [expr {$main_lx - $core_lx}] [expr {$main_ux - $main_lx}] [expr {$row_ux - $row_lx}] $compare_width [expr {$core_ux - $check_lx}]]
if {$compare_width < 20.0} {
  utl::error FLW 903 "Core is [expr {20.0 - $compare_width}] um too narrow for a 20 um comparator"
}

# SRAM row
# Five facing pairs, the west macro of each mirrored so that both pin edges
# face the channel. Way w bank b is the (2w+b)th 256x128 macro in name order.
# The pins are 24 nm squares on M4, which the router reaches only where an M4
# track (y = 0.012 + 0.048 k) and an M5 track (x = 0.012 + 0.048 k) cross them.
# Pin centres sit 0.012 um off a multiple of 0.048 um in the macro's own frame,
# so a macro origin goes on the 0.048 um grid, a mirrored one 8 nm east of it.
set track 0.048
set tlb_rams [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  $inst getName
}]]
set walk_rams [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst getName
}]]
if {[llength $tlb_rams] != 8 || [llength $walk_rams] != 2} {
  utl::error FLW 904 "Expected 8 fakeram_256x128 and 2 fakeram_256x64, found [llength $tlb_rams] and [llength $walk_rams]"
}
set pairs [list $walk_rams {*}[lmap {bank0 bank1} $tlb_rams {list $bank0 $bank1}]]

set row_ly [snap [expr {$core_ly + ($core_height - 84.0) / 2.0}] $row $core_ly]
set row_center [expr {$row_ly + 42.0}]
set pair_lx $row_lx
foreach pair $pairs {
  foreach name $pair side {west east} {
    set inst [$block findInst $name]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [snap [expr {$row_center - $height / 2.0}] $track 0.0]
    if {$side eq "west"} {
      set x [snap $pair_lx $track 0.008]
      $inst setOrient MY
    } else {
      set x [snap [expr {$pair_lx + $ram_width + $channel_width}] $track 0.0]
      $inst setOrient R0
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    utl::report [format "Macro %-50s %-2s at %8.3f %7.3f" $name [$inst getOrient] $x $y]
  }
  set pair_lx [snap [expr {$pair_lx + $pair_width + $pair_gap}] $site $core_lx]
}

# Copy regions
foreach {name lx ux} [list u_main $main_lx $main_ux u_check $check_lx $core_ux] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($core_uy * $dbu)}]
  odb::dbGroup_create $region $name
}
set members [copy_group_members $block $labels]
utl::report "Region members: $members"

# Pins
set ::floorplan_main_span [list $main_lx $main_ux]
set ::floorplan_compare_span [list $compare_lx $check_lx]
source $flow_dir/pins.tcl
