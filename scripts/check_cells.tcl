# Threshold-voltage mix of a placed or routed layout

set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]

# Count logic cells by flavour
# Fill, taps and decaps are left out because they carry no logic and would
# dilute the share; macros are not standard cells.
set counts [dict create L 0 R 0 SL 0 SRAM 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isFiller] || [string match "TAPCELL*" [$master getName]] \
      || [string match "DECAP*" [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total 0
dict for {flavour count} $counts {
  incr total $count
}
if {$total == 0} {
  puts "FAIL slvt share: no logic cells in $layout"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d, other %d" $total [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] [expr {[dict get $counts SRAM] + [dict get $counts other]}]]
set limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 28.0}]
if {$share > $limit} {
  puts [format "FAIL slvt share: %.1f%% of cells, limit %.1f%%" $share $limit]
  exit 1
}
puts [format "PASS slvt share: %.1f%% of cells, limit %.1f%%" $share $limit]
