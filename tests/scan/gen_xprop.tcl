#!/usr/bin/env tclsh
# Testbench parts for the capture run, from the netlist and the parts that gen_tb.tcl wrote

lassign $argv netlist out_dir

# DUT with the test pins and resets driven by the testbench
set channel [open $out_dir/scan_chains.svh]
set text [read $channel]
close $channel
set rewires {
  scan_en   {1'b1} scan_en
  test_mode {1'b1} test_mode
  rst_n     {1'b1} rst_n
  cfg_rst_n {1'b1} cfg_rst_n
  trst_n    {'0}   trst_n
}
set lines [split $text "\n"]
foreach {port old new} $rewires {
  set found 0
  set index 0
  foreach line $lines {
    if {[string trimright $line ","] eq "  .$port ($old)"} {
      lset lines $index [string map [list "($old)" "($new)"] $line]
      incr found
    }
    incr index
  }
  if {$found != 1} {
    puts stderr "gen_xprop: port $port tied to $old $found times in $out_dir/scan_chains.svh"
    exit 1
  }
}
set text [join $lines "\n"]
set out [open $out_dir/scan_xprop.svh w]
puts -nonewline $out $text
close $out

# SRAM instances
set channel [open $netlist]
set text [read $channel]
close $channel
set macros {}
foreach {match master name} [regexp -all -inline {\n\s*(fakeram_\w+)\s+(\\\S+|\w+)\s*\(} $text] {
  lappend macros [list $master $name]
}
if {[llength $macros] == 0} {
  puts stderr "gen_xprop: no SRAM instance in $netlist"
  exit 1
}

set out [open $out_dir/scan_macros.svh w]
foreach macro $macros {
  lassign $macro master name
  set path "dut.$name"
  if {[string index $name 0] eq "\\"} {
    append path " "
  }
  puts $out "fill_words = 0;"
  puts $out "foreach (${path}.memory\[word\]) begin"
  puts $out "  ${path}.memory\[word\] = fill_unknown ? 'x : '0;"
  puts $out "  fill_words++;"
  puts $out "end"
  puts $out "${path}.rd_out = fill_unknown ? 'x : '0;"
  puts $out "\$display(\"$master [string trimleft $name \\]: %0d words and rd_out set to %s\", fill_words, fill_unknown ? \"X\" : \"0\");"
}
close $out
puts "gen_xprop: [llength $macros] SRAM instances"
