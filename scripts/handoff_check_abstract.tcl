# Read the LEF and Liberty abstracts back as the top would, and check that they agree

set views $::env(HANDOFF_DIR)
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

read_lef $::env(TECH_LEF)
read_lef $views/chalkline_mmu.lef
set master [[ord::get_db] findMaster chalkline_mmu]
if {$master eq "NULL"} {
  puts "FAIL lef: no macro chalkline_mmu"
  exit 1
}
set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Outline
lassign $::env(DIE_AREA) die_lx die_ly die_ux die_uy
set width [expr {double([$master getWidth]) / $unit}]
set height [expr {double([$master getHeight]) / $unit}]
result "lef size" [expr {abs($width - ($die_ux - $die_lx)) < 1e-6 && abs($height - ($die_uy - $die_ly)) < 1e-6}] \
  "$width x $height um, die [expr {$die_ux - $die_lx}] x [expr {$die_uy - $die_ly}] um"

# Pins and their layers
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] $layers
  } else {
    dict set signals [$mterm getName] [list [string tolower [$mterm getIoType]] $layers]
  }
}
set bare [dict keys [dict filter $signals script {name pin} {expr {![llength [lindex $pin 1]]}}]]
set pin_layers [lsort -unique [concat {*}[lmap pin [dict values $signals] {lindex $pin 1}]]]
result "lef signal pins" [expr {[dict size $signals] > 0 && ![llength $bare]}] \
  "[dict size $signals] pins on [join $pin_layers {, }], [llength $bare] without a shape"
foreach net {VDD VSS} {
  set layers [expr {[dict exists $supplies $net] ? [dict get $supplies $net] : {}}]
  result "lef $net" [expr {$layers eq {M8 M9}}] "shapes on [join $layers {, }]"
}

# Obstructions
set closed {}
foreach box [$master getObstructions] {
  lappend closed [[$box getTechLayer] getName]
}
set closed [lsort -unique $closed]
result "lef obstructions" [expr {$closed eq {M1 M2 M3 M4 M5 M6 M7}}] "on [join $closed {, }]"

# Liberty of each mode and corner
foreach view {chalkline_mmu_slow chalkline_mmu_fast chalkline_mmu_mbist_slow chalkline_mmu_mbist_fast} {
  read_liberty $views/$view.lib
  set names {}
  foreach pin [get_lib_pins $view/chalkline_mmu/*] {
    dict set names [get_name $pin] [get_property $pin direction]
  }
  # Buses come with their bits, and only the bits are pins of the LEF
  foreach name [dict keys $names] {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict unset names $bus
    }
  }
  set mismatched {}
  dict for {name pin} $signals {
    if {![dict exists $names $name] || [dict get $names $name] ne [lindex $pin 0]} {
      lappend mismatched $name
    }
  }
  set extra {}
  foreach name [dict keys $names] {
    if {![dict exists $signals $name]} {
      lappend extra $name
    }
  }
  result "liberty $view pins" [expr {![llength $mismatched] && ![llength $extra]}] \
    "[dict size $names] pins, [llength $mismatched] missing or of another direction than in the LEF, [llength $extra] not in the LEF"
}

if {$failures} {
  exit 1
}
