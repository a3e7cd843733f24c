# Connections of a layout for the ECO netlist: one line a cell (name,
# master, dont-touch flag, pin=net with > on outputs) and one a port
read_db $::env(CHECK_LAYOUT)
set block [ord::get_db_block]
set channel [open $::env(ECO_CONNECTIONS) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} {
    continue
  }
  set line "I [$inst getName] [$master getName] [$inst isDoNotTouch]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    append line " [expr {[$iterm isOutputSignal] ? ">" : ""}][[$iterm getMTerm] getName]=[$net getName]"
  }
  puts $channel $line
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $channel "P [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
close $channel
