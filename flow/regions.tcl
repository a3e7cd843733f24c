# Copy membership and exclusive regions for u_main and u_check

proc copy_sequential {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    return 1
  }
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)} [$master getName]]
}

# The last stage of the checker's input delay line joins the checker, so that
# the wire across the block lies between the two stages with a full cycle.
proc copy_by_name {name} {
  if {[regexp {^(u_main|u_check)[./\\]} $name -> copy]} {
    return $copy
  }
  if {[regexp {^u_(input|reset)_delay[./\\]stage2} $name]} {
    return u_check
  }
  return shared
}

# Flat synthesis names only registers by hierarchy, so every unnamed gate gets
# the label of the registers it feeds. A gate that feeds one copy alone joins
# that copy, and a gate that feeds both copies or the shell stays shared.
proc copy_labels {block} {
  array set seen {}
  foreach label {u_main u_check shared} {
    set queue($label) {}
  }
  foreach inst [$block getInsts] {
    if {[copy_sequential $inst]} {
      lappend queue([copy_by_name [$inst getName]]) $inst
    } elseif {[copy_by_name [$inst getName]] ne "shared"} {
      set label [copy_by_name [$inst getName]]
      set seen($label,[$inst getId]) 1
      lappend queue($label) $inst
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {![copy_sequential $driver]} {
          set seen(shared,[$driver getId]) 1
          lappend queue(shared) $driver
        }
      }
    }
  }

  foreach label {u_main u_check shared} {
    set work $queue($label)
    while {[llength $work] > 0} {
      set next {}
      foreach inst $work {
        # Clock pins count as inputs here, so tree buffers join the copy they clock
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            continue
          }
          foreach other [$net getITerms] {
            if {![$other isOutputSignal]} {
              continue
            }
            set driver [$other getInst]
            set key $label,[$driver getId]
            if {[info exists seen($key)] || [copy_sequential $driver]} {
              continue
            }
            set seen($key) 1
            lappend next $driver
          }
        }
      }
      set work $next
    }
  }

  set labels {}
  array unset ::copy_side
  foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[copy_sequential $inst]} {
      set label [copy_by_name [$inst getName]]
    } elseif {[info exists seen(shared,$id)]} {
      set label shared
      if {[info exists seen(u_main,$id)] != [info exists seen(u_check,$id)]} {
        set ::copy_side($id) [expr {[info exists seen(u_main,$id)] ? "u_main" : "u_check"}]
      }
    } elseif {[info exists seen(u_main,$id)] && ![info exists seen(u_check,$id)]} {
      set label u_main
    } elseif {[info exists seen(u_check,$id)] && ![info exists seen(u_main,$id)]} {
      set label u_check
    } else {
      set label shared
    }
    dict set labels $id $label
  }
  return $labels
}

# Cells are labelled by what they feed, but a placed logic cell joins a copy's
# group only where it lies inside that copy's region. Repairs rebuild cones of
# logic and reuse names, and they put repeaters halfway across the block on
# wires into one copy. Such cells leave their group and stay where they are,
# since pulling them into the region would undo the repair. A shared cell that
# feeds one copy and the shell, but never the other copy, may likewise stay
# inside that copy's region. Registers keep the group of their name.
proc copy_group_members {block labels} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set group [$inst getGroup]
    if {[copy_sequential $inst] && $group ne "NULL"} {
      continue
    }
    set id [$inst getId]
    set label [dict get $labels $id]
    set placed [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
    if {$placed && $label eq "shared" && [info exists ::copy_side($id)]} {
      set label $::copy_side($id)
    }
    if {$placed && $label ne "shared"} {
      set box [lindex [[$block findRegion $label] getBoundaries] 0]
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
        set label shared
      }
    }
    set current [expr {$group eq "NULL" ? "shared" : [$group getName]}]
    if {$label eq $current} {
      continue
    }
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    if {$label ne "shared"} {
      [$block findGroup $label] addInst $inst
      incr count
    }
  }
  return $count
}
