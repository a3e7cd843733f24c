# Copy of a placed layout with one fault put in, for the floorplan check to catch

read_db $::env(CHECK_LAYOUT_GOOD)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(BREAK)

# Macros are FIRM after the floorplan, and odb refuses to move a FIRM
# instance, so each one is freed for the change and fixed again after it.
proc move_macro {name orient dx dy} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "break_layout: no macro $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x [expr {[$box xMin] + round($dx * $dbu)}]
  set y [expr {[$box yMin] + round($dy * $dbu)}]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  return "$name [$inst getOrient] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
}

# The scan enable tree is dont-touch, and odb will not disconnect its pins
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}

switch $fault {
  utilization {
    # The checker copy as synthesis would leave it if it saw the copy as
    # redundant. Taps stay, since they belong to the rows.
    set group [$block findGroup u_check]
    set removed 0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && ![$master isFiller]} {
        release $inst
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    set detail "$removed cells of u_check removed"
  }

  region_gap {
    # u_check drawn from the east edge of u_main instead of the comparator.
    # odb cannot resize a region, so it is made again with its group.
    set main [lindex [[$block findRegion u_main] getBoundaries] 0]
    set region [$block findRegion u_check]
    set box [lindex [$region getBoundaries] 0]
    set west [expr {[$main xMax] + round(5.0 * $dbu)}]
    set corners [list $west [$box yMin] [$box xMax] [$box yMax]]
    set type [$region getRegionType]
    set groups [$region getGroups]
    odb::dbRegion_destroy $region
    set region [odb::dbRegion_create $block u_check]
    $region setRegionType $type
    odb::dbBox_create $region {*}$corners
    foreach group $groups {
      $region addGroup $group
    }
    set detail "u_check from [expr {$west / double($dbu)}] um"
  }

  macro_orientation {
    # The west macro of the first way pair left unmirrored, so its pins face
    # away from the channel
    set detail [move_macro {u_tlb.g_way\[0\].g_bank\[0\].u_sram.u_macro} R0 0 0]
  }

  macro_overlap {
    # The east macro of the first way pair 26 um too far west, across the
    # channel and onto its partner
    set detail [move_macro {u_tlb.g_way\[0\].g_bank\[1\].u_sram.u_macro} R0 -26 0]
  }

  macro_keepout {
    # The west walk-cache macro 20 um off the row, onto the logic above it
    set detail [move_macro {u_wcache.g_way\[0\].u_sram.u_macro} MY 0 20]
  }

  signal_layer {
    # A 10 um M8 segment on a leaf net of the scan enable tree, as a router
    # allowed to M8 would leave it
    set net [$block findNet se_tree_0_5_out]
    set driver [[$block findInst se_tree_0_5] getBBox]
    set x [$driver xMin]
    set y [expr {([$driver yMin] + [$driver yMax]) / 2}]
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + round(10.0 * $dbu)}] $y
    $encoder end
    odb::delete_dbWireEncoder $encoder
    set detail "M8 wire on [$net getName]"
  }

  scan_enable_chain {
    # 15 repeaters in front of one leaf of the tree, as a repair that cannot
    # see the scan enable's timing would put them
    set leaf [$block findInst se_tree_0_5]
    set input [$leaf findITerm A]
    set net [$input getNet]
    set master [$db findMaster BUFx4f_ASAP7_75t_L]
    lassign [$leaf getLocation] x y
    set group [$leaf getGroup]
    release $leaf
    $input disconnect
    for {set index 0} {$index < 15} {incr index} {
      set buffer [odb::dbInst_create $block $master se_repeater_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $buffer
      }
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block se_repeater_${index}_out]
      [$buffer findITerm Y] connect $net
    }
    $input connect $net
    set detail "15 buffers ahead of [$leaf getName]"
  }
  test_mode_chain {
    # 8 repeaters between test_mode's port and the rest of its tree
    set net [[$block findBTerm test_mode] getNet]
    set master [$db findMaster BUFx4f_ASAP7_75t_L]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
    foreach iterm $loads {
      $iterm disconnect
    }
    for {set index 0} {$index < 8} {incr index} {
      set buffer [odb::dbInst_create $block $master test_mode_repeater_$index]
      $buffer setLocation 2000 2000
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block test_mode_repeater_${index}_out]
      [$buffer findITerm Y] connect $net
    }
    foreach iterm $loads {
      $iterm connect $net
    }
    set detail "8 buffers between test_mode and its tree"
  }

  default {
    error "break_layout: unknown fault $fault"
  }
}

write_db $::env(CHECK_LAYOUT)
puts "break_layout: $fault, $detail"
