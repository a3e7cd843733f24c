# Pin placement by interface, and the pin order table

# Pins on the north and south edges sit on M5 tracks and those on the west
# edge on M4 tracks, each group spread evenly over its stretch of the edge.
# The stretches come from the floorplan: requests over the main copy,
# responses over the comparator, AXI below the comparator, clk and rst_n at
# the middle of the north edge, and the slow and test ports on the west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set term [$bterm getName]
    if {$term eq $name} {
      lappend bits $term
    } elseif {[regexp {^(.*)\[[0-9]+\]$} $term -> base] && $base eq $name} {
      lappend bits $term
    }
  }
  return [lsort -dictionary -decreasing $bits]
}

# Pin places frozen with the outline
# The groups below placed the pins of the first full pass, and chip
# integration has placed the block by them since release 1.0. Every pin now
# takes its place from that table, so that a netlist whose copy regions come
# out a little wider or narrower moves no pin.
set ::pin_frozen {}
set table [open [file join [file dirname [info script]] pin_order.csv]]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] name edge layer x y
  dict set ::pin_frozen $name [list $edge $layer $x $y]
}
close $table

proc place_pin_group {edge names from to} {
  set pins {}
  foreach name $names {
    lappend pins {*}[bus_bits $name]
  }
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set track 0.048
  set offset 0.012
  set step [expr {floor(($to - $from) / $count / $track) * $track}]
  if {$step < 2 * $track} {
    utl::error FLW 901 "Pin group $edge $names needs [expr {$count * 2 * $track}] um, has [expr {$to - $from}]"
  }
  set first [expr {$from + ($to - $from - $step * ($count - 1)) / 2.0}]
  set first [expr {$offset + round(($first - $offset) / $track) * $track}]
  set index 0
  foreach pin $pins {
    set along [expr {$first + $index * $step}]
    switch $edge {
      north {
        set layer M5
        set location [list $along $::pin_die_uy]
        set size {0.024 0.4}
      }
      south {
        set layer M5
        set location [list $along $::pin_die_ly]
        set size {0.024 0.4}
      }
      west {
        set layer M4
        set location [list $::pin_die_lx $along]
        set size {0.4 0.024}
      }
    }
    if {![dict exists $::pin_frozen $pin]} {
      utl::error FLW 907 "Pin $pin has no place in flow/pin_order.csv"
    }
    lassign [dict get $::pin_frozen $pin] frozen_edge frozen_layer frozen_x frozen_y
    if {$frozen_edge ne $edge || $frozen_layer ne $layer} {
      utl::error FLW 908 "Pin $pin is on $frozen_edge $frozen_layer in flow/pin_order.csv, not $edge $layer"
    }
    set location [list $frozen_x $frozen_y]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend ::pin_order [list $pin $edge $layer {*}$location]
    incr index
  }
}

set ::pin_die_lx $die_lx
set ::pin_die_ly $die_ly
set ::pin_die_uy $die_uy
set ::pin_order {}

# North, west to east
lassign $::floorplan_main_span main_lx main_ux
lassign $::floorplan_compare_span compare_lx compare_ux
set middle [expr {($die_lx + $die_ux) / 2.0}]
place_pin_group north {ireq_valid ireq_ready ireq_va ireq_asid ireq_vmid} $main_lx [expr {($main_lx + $main_ux) / 2.0}]
place_pin_group north {dreq_valid dreq_ready dreq_va dreq_asid dreq_vmid} [expr {($main_lx + $main_ux) / 2.0}] $main_ux
place_pin_group north {clk rst_n} [expr {$middle - 2.0}] [expr {$middle + 2.0}]
place_pin_group north {iresp_valid iresp_ready iresp_pa iresp_attr iresp_fault} $compare_lx [expr {($compare_lx + $compare_ux) / 2.0}]
place_pin_group north {dresp_valid dresp_ready dresp_pa dresp_attr dresp_fault} [expr {($compare_lx + $compare_ux) / 2.0}] $compare_ux

# South, under the comparator
place_pin_group south {axi_arvalid axi_arready axi_araddr axi_arid axi_arlen axi_arsize axi_arburst axi_arcache axi_arprot} $compare_lx [expr {($compare_lx + $compare_ux) / 2.0}]
place_pin_group south {axi_rvalid axi_rready axi_rdata axi_rid axi_rresp axi_rlast} [expr {($compare_lx + $compare_ux) / 2.0}] $compare_ux

# West, north to south in four bands
set band [expr {($die_uy - $die_ly - 4.0) / 4.0}]
set top [expr {$die_uy - 2.0}]
place_pin_group west {cfg_clk cfg_rst_n cfg_req cfg_write cfg_ack cfg_addr} [expr {$top - $band}] $top
place_pin_group west {cfg_wdata cfg_rdata} [expr {$top - 2 * $band}] [expr {$top - $band}]
place_pin_group west {tck tms tdi trst_n tdo err_pair} [expr {$top - 3 * $band}] [expr {$top - 2 * $band}]
place_pin_group west {scan_en test_mode scan_in scan_out} [expr {$top - 4 * $band}] [expr {$top - 3 * $band}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact -index 0 $::pin_order [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 902 "Ports without a pin group: $unplaced"
}

set table [open $::env(RESULTS_DIR)/pin_order.csv w]
puts $table "pin,edge,layer,x_um,y_um"
foreach row $::pin_order {
  puts $table [join [lmap value $row {expr {[string is double -strict $value] ? [format %.3f $value] : $value}}] ,]
}
close $table
