# Scan targets on a layout (CHECK_LAYOUT, .odb or .def), tracing each chain back from scan_out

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
set chain_count 20
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV|BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return none
}

set lengths {}
set crossing {}
set unlatched {}
set sync_ends {}
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$out_term eq "NULL" ? "NULL" : [$out_term getNet]}]

  # Walk back to an input port through repair buffers and latches
  set elements {}
  set inversions 0
  set start ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set start [$bterm getName]
      }
    }
    if {$start ne ""} {
      break
    }
    set inst [driver_of $net]
    if {$inst eq "NULL"} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      lappend elements [list flop $inst]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(DLL|DHL)} $master]} {
      lappend elements [list latch $inst]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$start ne "scan_in\[$chain\]"} {
    lappend broken [expr {$start eq "" ? "$chain (open)" : "$chain (from $start)"}]
  }
  if {$start eq ""} {
    continue
  }
  set elements [lreverse $elements]

  set flops 0
  set copies {}
  set previous_clock ""
  set latch_since 0
  set last ""
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "latch"} {
      set latch_since 1
      continue
    }
    incr flops
    set name [$inst getName]
    if {[regexp {^(u_main|u_check)[./\\]} $name -> copy] && $copy ni $copies} {
      lappend copies $copy
    }
    set clock [clock_port $inst]
    if {$previous_clock ne "" && $clock ne $previous_clock && !$latch_since} {
      lappend unlatched "$chain:[string map {\\ ""} $name]"
    }
    set previous_clock $clock
    set latch_since 0
    set last $name
  }
  lappend lengths $flops
  if {[llength $copies] > 1} {
    lappend crossing $chain
  }
  if {[regexp {u_sync\w*\.stage1} $last]} {
    lappend sync_ends $chain
  }
  puts [format "chain %2d: %5d flops, %d inversions, copies %s" $chain $flops $inversions \
    [expr {[llength $copies] ? [join $copies ,] : "none"}]]
}

result "chain ports" [expr {[llength $broken] == 0}] \
  "[expr {$chain_count - [llength $broken]}] of $chain_count run from scan_in\[i\] to scan_out\[i\][expr {[llength $broken] ? ", not: [join $broken {, }]" : ""}]"
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  result "chain lengths" [expr {$longest - $shortest <= 1}] "$shortest to $longest flops, [expr [join $lengths +]] in all"
}
result "chains within one copy" [expr {[llength $crossing] == 0}] \
  [expr {[llength $crossing] ? "chains $crossing hold flops of both copies" : "no chain holds flops of both u_main and u_check"}]
result "lockup latches" [expr {[llength $unlatched] == 0}] \
  [expr {[llength $unlatched] ? "clock changes without a latch before [lrange $unlatched 0 4]" : "a latch at every change of clock"}]
result "chain ends" [expr {[llength $sync_ends] == 0}] \
  [expr {[llength $sync_ends] ? "chains $sync_ends end on a synchronizer's first stage" : "no chain ends on a synchronizer's first stage"}]

puts "check_chains: $failures failed"
exit [expr {$failures > 0}]
