#!/usr/bin/env tclsh
# Copy of a netlist with the SI nets of two chain flops swapped, to show that the shift simulation fails

lassign $argv description netlist output chain first second

set channel [open $description]
set in_chain 0
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+)$} $line -> number]} {
    set in_chain [expr {$number == $chain}]
  } elseif {$in_chain && [regexp {^\s+(\d+) [+-] \S+\s+(\S+)$} $line -> stage name]} {
    set flop($stage) $name
  }
}
close $channel

set channel [open $netlist]
set text [read $channel]
close $channel

# SI connection of each instance, found in its statement
proc si_span {text name} {
  set escaped "\\$name "
  set start [string first " $escaped" $text]
  if {$start < 0} {
    set start [string first " $name " $text]
  }
  set end [string first ";" $text $start]
  set body [string range $text $start $end]
  if {![regexp -indices {\.SI\(([^()]*)\)} $body -> span]} {
    error "no SI pin on $name"
  }
  return [list [expr {$start + [lindex $span 0]}] [expr {$start + [lindex $span 1]}]]
}

set first_span [si_span $text $flop($first)]
set second_span [si_span $text $flop($second)]
set first_net [string range $text {*}$first_span]
set second_net [string range $text {*}$second_span]

# Replace the later span first so the earlier offsets stay valid
set spans [lsort -integer -index 0 -decreasing [list [list {*}$first_span $second_net] [list {*}$second_span $first_net]]]
foreach span $spans {
  lassign $span from to net
  set text [string replace $text $from $to $net]
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "swap_si: chain $chain, SI of stage $first ($first_net) and stage $second ($second_net) swapped"
