#!/usr/bin/env tclsh
# Testbench parts for the scan shift simulation, from the chain description and the netlist

lassign $argv description netlist out_dir
file mkdir $out_dir

proc lookup {dictionary key} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return {}
}

proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# Chains from the description
set chains {}
set channel [open $description]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+)$} $line -> chain]} {
    lappend chains $chain
    set stages($chain) {}
  } elseif {[regexp {^  length\s+(\d+)} $line -> length]} {
    set length_of($chain) $length
  } elseif {[regexp {^  inversion\s+([01])} $line -> inversion]} {
    set inversion_of($chain) $inversion
  } elseif {[regexp {^  scan_in\s+scan_in\[(\d+)\]} $line -> port]} {
    set in_port($chain) $port
  } elseif {[regexp {^  scan_out\s+scan_out\[(\d+)\]} $line -> port]} {
    set out_port($chain) $port
  } elseif {[regexp {^\s+(\d+) ([+-]) (\S+)\s+(\S+)$} $line -> stage polarity clock name]} {
    lappend stages($chain) [list $stage $polarity $name]
  }
}
close $channel

set chain_count [llength $chains]
if {$chain_count == 0} {
  puts stderr "gen_tb: no chains in $description"
  exit 1
}
foreach chain $chains {
  if {$in_port($chain) != $chain || $out_port($chain) != $chain} {
    puts stderr "gen_tb: chain $chain runs from scan_in\[$in_port($chain)\] to scan_out\[$out_port($chain)\]"
    exit 1
  }
  if {[llength $stages($chain)] != $length_of($chain)} {
    puts stderr "gen_tb: chain $chain lists [llength $stages($chain)] flops for length $length_of($chain)"
    exit 1
  }
  if {$inversion_of($chain) != $length_of($chain) % 2} {
    puts stderr "gen_tb: chain $chain has inversion $inversion_of($chain) for length $length_of($chain)"
    exit 1
  }
}

# Ports and cells of the netlist's top
# The netlist is read one statement at a time, since a regular expression
# over the whole text takes minutes on the full design.
set channel [open $netlist]
set text [read $channel]
close $channel
set top [string first "module chalkline_mmu" $text]
if {$top < 0} {
  puts stderr "gen_tb: no module chalkline_mmu in $netlist"
  exit 1
}
set ports {}
set loads {}
set buffer_out {}
foreach statement [split [string range $text $top end] ";"] {
  set statement [string trim $statement]
  if {[regexp {^(input|output)\s*(\[\d+:\d+\])?\s*(\w+)$} $statement -> direction range name]} {
    lappend ports [list $direction $range $name]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master inst body]} {
    continue
  }
  set inputs {}
  set output ""
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net [string trim $net]
    if {$pin eq "Y"} {
      set output $net
    } elseif {$net ne ""} {
      lappend inputs $net
      dict lappend loads $net $master
    }
  }
  if {[regexp {^(BUF|HB|INV)} $master] && $output ne ""} {
    dict lappend buffer_out [lindex $inputs 0] $output
  }
}

# scan_en buffer tree
# The repair after placement gives scan_en a tree of buffers and inverter
# pairs. More than 100 pins on one of its nets means it was never buffered.
set tree [list scan_en]
set largest 0
set buffers 0
set depth 0
while {[llength $tree] > 0} {
  set next {}
  foreach net $tree {
    set fanout [llength [lookup $loads $net]]
    set largest [expr {max($largest, $fanout)}]
    foreach child [lookup $buffer_out $net] {
      lappend next $child
      incr buffers
    }
  }
  if {[llength $next] > 0} {
    incr depth
  }
  set tree $next
}
puts "scan_en tree: $buffers buffers and inverters, depth $depth, largest fanout $largest"
if {$largest > 100} {
  puts stderr "gen_tb: a net of the scan_en tree drives $largest pins, so scan_en was not buffered"
  exit 1
}

# Parameters and the DUT
set lengths [lmap chain $chains {set length_of($chain)}]
set inversions [lmap chain $chains {set inversion_of($chain)}]
set out [open $out_dir/scan_chains.svh w]
puts $out "localparam int CHAINS = $chain_count;"
puts $out "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam bit CHAIN_INVERSION \[CHAINS\] = '{[join $inversions {, }]};"
puts $out "localparam int MAX_LENGTH = [tcl::mathfunc::max {*}$lengths];"
puts $out "localparam int FLOPS = [expr [join $lengths +]];"
puts $out "localparam int SCAN_EN_FANOUT = $largest;"
puts $out ""
puts $out "chalkline_mmu dut ("
set connections {}
foreach port $ports {
  lassign $port direction range name
  if {$direction eq "output"} {
    set value [expr {$name eq "scan_out" ? "scan_out" : ""}]
  } else {
    switch -- $name {
      clk - cfg_clk {set value test_clock}
      rst_n - cfg_rst_n {set value "1'b1"}
      test_mode - scan_en {set value "1'b1"}
      scan_in {set value scan_in}
      default {set value "'0"}
    }
  }
  lappend connections "  .$name ($value)"
}
puts $out [join $connections ",\n"]
puts $out ");"
close $out

# Flop checks
set out [open $out_dir/scan_flops.svh w]
foreach chain $chains {
  foreach item $stages($chain) {
    lassign $item stage polarity name
    set inverted [expr {$polarity eq "-"}]
    puts $out "check_flop($chain, $stage, $inverted, dut.[verilog_name $name].QN, \"$name\");"
  }
}
close $out
puts "gen_tb: $chain_count chains, [expr [join $lengths +]] flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
